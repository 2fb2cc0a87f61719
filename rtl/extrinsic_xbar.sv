// Switch between the four engines and the four extrinsic banks, registered at both ends.
module extrinsic_xbar (
  input  logic         clk,
  input  logic         rst_n,

  // Reads from the address generator
  input  logic         rd_en,
  input  logic [8:0]   rd_word,
  input  logic [7:0]   rd_bank,           // bank of engine e in 2*e+1:2*e
  input  logic [1:0]   rd_lane,

  // Read data to the engines, 6 cycles after the address
  output logic [95:0]  la_word,           // engine e in 24*e+23:24*e
  output logic [1:0]   la_lane,

  // Writes from the address generator and the engines
  input  logic         wr_en,
  input  logic [8:0]   wr_word,
  input  logic [7:0]   wr_bank,
  input  logic [3:0]   wr_lanes,
  input  logic [1:0]   wr_hard,
  input  logic [47:0]  extrinsic,         // engine e in 12*e+11:12*e, one cycle ahead of wr_en
  input  logic [3:0]   hard_bit,

  // Output formatter, while the decoder is idle
  input  logic         fmt_rd_en,
  input  logic [1:0]   fmt_rd_bank,
  input  logic [8:0]   fmt_rd_addr,
  output logic [31:0]  fmt_rd_data,

  // Banks
  output logic [3:0]   ex_rd_en,
  output logic [35:0]  ex_rd_addr,
  input  logic [127:0] ex_rd_data,
  output logic [3:0]   ex_wr_en,
  output logic [35:0]  ex_wr_addr,
  output logic [127:0] ex_wr_data,
  output logic [127:0] ex_wr_mask
);

  // READ REQUEST
  // The address generator's register is the engine side. The switch stage
  // finds the banks in use, and the bank stage drives each bank.

  logic [3:0]      bank_read;
  logic [3:0]      switch_rd_en_q;
  logic [8:0]      switch_rd_addr_q;
  logic [3:0][8:0] bank_rd_addr_q;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b] = fmt_rd_en ? (fmt_rd_bank == 2'(b))
                               : (rd_en && ((rd_bank[1:0] == 2'(b)) || (rd_bank[3:2] == 2'(b))
                                            || (rd_bank[5:4] == 2'(b)) || (rd_bank[7:6] == 2'(b))));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_rd_en_q <= '0;
      ex_rd_en <= '0;
    end else begin
      switch_rd_en_q <= bank_read;
      ex_rd_en <= switch_rd_en_q;
    end
  end

  always_ff @(posedge clk) begin
    switch_rd_addr_q <= fmt_rd_en ? fmt_rd_addr : rd_word;
    for (int b = 0; b < 4; b++) begin
      bank_rd_addr_q[b] <= switch_rd_addr_q;
    end
  end

  assign ex_rd_addr = bank_rd_addr_q;

  // READ DATA
  // Each engine's bank index follows its read to the data, which passes the
  // switch stage and the engine stage. The lane goes along for the inner pass.

  logic [3:0][7:0]  bank_tag_q;
  logic [5:0][1:0]  lane_tag_q;
  logic [3:0][23:0] switch_data_q;
  logic [3:0][23:0] engine_data_q;

  always_ff @(posedge clk) begin
    bank_tag_q <= {bank_tag_q[2:0], rd_bank};
    lane_tag_q <= {lane_tag_q[4:0], rd_lane};
  end

  for (genvar e = 0; e < 4; e++) begin : g_read_data
    logic [1:0] bank;

    assign bank = bank_tag_q[3][2 * e +: 2];

    always_ff @(posedge clk) begin
      case (bank)
        2'd0: switch_data_q[e] <= ex_rd_data[23:0];
        2'd1: switch_data_q[e] <= ex_rd_data[55:32];
        2'd2: switch_data_q[e] <= ex_rd_data[87:64];
        default: switch_data_q[e] <= ex_rd_data[119:96];
      endcase
      engine_data_q[e] <= switch_data_q[e];
    end
  end

  assign la_word = engine_data_q;
  assign la_lane = lane_tag_q[5];

  // FORMATTER READ DATA
  // Valid 4 cycles after fmt_rd_en, straight from the bank register.

  logic [3:0][1:0] fmt_tag_q;

  always_ff @(posedge clk) begin
    fmt_tag_q <= {fmt_tag_q[2:0], fmt_rd_bank};
  end

  always_comb begin
    case (fmt_tag_q[3])
      2'd0: fmt_rd_data = ex_rd_data[31:0];
      2'd1: fmt_rd_data = ex_rd_data[63:32];
      2'd2: fmt_rd_data = ex_rd_data[95:64];
      default: fmt_rd_data = ex_rd_data[127:96];
    endcase
  end

  // WRITE PATH
  // Engine stage, switch stage selecting each bank's engine, bank stage. A
  // value goes to every lane of the word and the mask picks the lanes: one for
  // an inner step, two for an outer step, or one hard-decision bit. Bits 31 to
  // 26 are written as zero with every write.

  logic [3:0][11:0] engine_value_q;
  logic [3:0]       engine_hard_q;
  logic [3:0]       switch_wr_en_q;
  logic [3:0][11:0] switch_value_q;
  logic [3:0]       switch_hard_q;
  logic [8:0]       switch_wr_addr_q;
  logic [3:0]       switch_lanes_q;
  logic [1:0]       switch_hard_mask_q;
  logic [3:0][11:0] bank_value_q;
  logic [3:0]       bank_hard_q;
  logic [3:0][8:0]  bank_wr_addr_q;
  logic [3:0][3:0]  bank_lanes_q;
  logic [3:0][1:0]  bank_hard_mask_q;

  always_ff @(posedge clk) begin
    engine_value_q <= extrinsic;
    engine_hard_q <= hard_bit;
  end

  for (genvar b = 0; b < 4; b++) begin : g_write
    logic [3:0] select;

    for (genvar e = 0; e < 4; e++) begin : g_select
      assign select[e] = (wr_bank[2 * e +: 2] == 2'(b));
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        switch_wr_en_q[b] <= 1'b0;
        ex_wr_en[b] <= 1'b0;
      end else begin
        switch_wr_en_q[b] <= wr_en && (select != 4'd0);
        ex_wr_en[b] <= switch_wr_en_q[b];
      end
    end

    always_ff @(posedge clk) begin
      case (select)
        4'b0001: begin
          switch_value_q[b] <= engine_value_q[0];
          switch_hard_q[b] <= engine_hard_q[0];
        end
        4'b0010: begin
          switch_value_q[b] <= engine_value_q[1];
          switch_hard_q[b] <= engine_hard_q[1];
        end
        4'b0100: begin
          switch_value_q[b] <= engine_value_q[2];
          switch_hard_q[b] <= engine_hard_q[2];
        end
        default: begin
          switch_value_q[b] <= engine_value_q[3];
          switch_hard_q[b] <= engine_hard_q[3];
        end
      endcase
      bank_value_q[b] <= switch_value_q[b];
      bank_hard_q[b] <= switch_hard_q[b];
      bank_wr_addr_q[b] <= switch_wr_addr_q;
      bank_lanes_q[b] <= switch_lanes_q;
      bank_hard_mask_q[b] <= switch_hard_mask_q;
    end

    assign ex_wr_addr[9 * b +: 9] = bank_wr_addr_q[b];
    assign ex_wr_data[32 * b +: 32] = {6'd0, {2{bank_hard_q[b]}}, {2{bank_value_q[b]}}};
    assign ex_wr_mask[32 * b +: 32] = {6'b111111, bank_hard_mask_q[b],
                                       {6{bank_lanes_q[b][3]}}, {6{bank_lanes_q[b][2]}},
                                       {6{bank_lanes_q[b][1]}}, {6{bank_lanes_q[b][0]}}};
  end

  always_ff @(posedge clk) begin
    switch_wr_addr_q <= wr_word;
    switch_lanes_q <= wr_lanes;
    switch_hard_mask_q <= wr_hard;
  end

  // ASSERTIONS

  // The four engines of a step use four different banks.
  assert property (@(posedge clk) disable iff (!rst_n)
    !rd_en || ((rd_bank[1:0] != rd_bank[3:2]) && (rd_bank[1:0] != rd_bank[5:4]) && (rd_bank[1:0] != rd_bank[7:6])
               && (rd_bank[3:2] != rd_bank[5:4]) && (rd_bank[3:2] != rd_bank[7:6]) && (rd_bank[5:4] != rd_bank[7:6])));

  assert property (@(posedge clk) disable iff (!rst_n)
    !wr_en || ((wr_bank[1:0] != wr_bank[3:2]) && (wr_bank[1:0] != wr_bank[5:4]) && (wr_bank[1:0] != wr_bank[7:6])
               && (wr_bank[3:2] != wr_bank[5:4]) && (wr_bank[3:2] != wr_bank[7:6]) && (wr_bank[5:4] != wr_bank[7:6])));

  // A bank's read and write never touch one word in one cycle.
  for (genvar b = 0; b < 4; b++) begin : g_collision
    assert property (@(posedge clk) disable iff (!rst_n)
      !(ex_rd_en[b] && ex_wr_en[b] && (bank_rd_addr_q[b] == bank_wr_addr_q[b])));
  end

  // The formatter reads only while the decoder is idle.
  assert property (@(posedge clk) disable iff (!rst_n) !(fmt_rd_en && rd_en));

endmodule
