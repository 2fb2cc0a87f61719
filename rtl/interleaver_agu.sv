// Bank addresses of the four engines for the reads and writes of a pass.
module interleaver_agu #(
  parameter int F1 = 127,
  parameter int F2 = 256,
  parameter int ACQ = 32
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pass_outer,
  input  logic       last_outer,

  // Read of step r, or an outer re-read. read_step marks every step of the
  // read range and read_start its first, r = -ACQ.
  input  logic       read_start,
  input  logic       read_step,
  input  logic       read_acquire,      // r < 0
  input  logic       read_even,         // r even
  input  logic       reread,
  output logic       rd_en,
  output logic [8:0] rd_word,
  output logic [7:0] rd_bank,           // bank of engine e in 2*e+1:2*e
  output logic [1:0] rd_lane,

  // Write of step r, with write_start alone at r = 0
  input  logic       write_start,
  input  logic       write_step,
  output logic       wr_en,
  output logic [8:0] wr_word,
  output logic [7:0] wr_bank,
  output logic [3:0] wr_lanes,
  output logic [1:0] wr_hard
);

  // QPP positions of engine 1 run from x = 2048 - ACQ, and those of engine e
  // differ from them by 2048 * (e - 1) * F1 (mod 8192): the word and lane are
  // shared and only the bank moves. pi(x + 1) = pi(x) + g(x) and
  // g(x + 1) = g(x) + 2 * F2, so two adders replace the multiplier.

  function automatic logic [12:0] qpp(input longint x);
    return 13'((longint'(F1) * x + longint'(F2) * x * x) % 8192);
  endfunction

  function automatic int low_zeros(input logic [12:0] value);
    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      if (value[bit_index]) begin
        return bit_index;
      end
    end
    return 12;
  endfunction

  function automatic logic [12:0] gap(input longint x);
    return 13'((longint'(F1) + longint'(F2) * (2 * x + 1)) % 8192);
  endfunction

  localparam logic [12:0] READ_POSITION = qpp(2048 - ACQ);
  localparam logic [12:0] READ_GAP      = gap(2048 - ACQ);
  localparam logic [12:0] WRITE_POSITION = qpp(2048);
  localparam logic [12:0] WRITE_GAP      = gap(2048);
  localparam logic [12:0] GAP_STEP       = 13'((2 * F2) % 8192);
  localparam logic [12:0] GAP_START      = WRITE_GAP + GAP_STEP;
  localparam logic [1:0]  SHIFT2         = 2'(F1);
  localparam logic [1:0]  SHIFT3         = 2'(2 * F1);
  localparam logic [1:0]  SHIFT0         = 2'(3 * F1);

  // BANKS OF THE FOUR ENGINES

  function automatic logic [7:0] spread(input logic [1:0] bank1);
    return {bank1 + SHIFT3, bank1 + SHIFT2, bank1, bank1 + SHIFT0};
  endfunction

  // READ RECURSION
  // In the outer pass the same registers count words: position holds the word
  // of the next step read, and gap the word of the next re-read.

  logic [12:0] read_position_q;
  logic [12:0] read_gap_q;
  logic [12:0] position;

  assign position = read_start ? READ_POSITION : read_position_q;

  always_ff @(posedge clk) begin
    if (pass_outer) begin
      if (read_start) begin
        read_position_q <= 13'(512 - ACQ / 2 + 1);
        read_gap_q <= '0;
      end else begin
        if (read_step && read_even) begin
          read_position_q <= read_position_q + 13'd1;
        end
        if (reread) begin
          read_gap_q <= read_gap_q + 13'd1;
        end
      end
    end else if (read_start) begin
      read_position_q <= READ_POSITION + READ_GAP;
      read_gap_q <= READ_GAP + GAP_STEP;
    end else if (read_step) begin
      read_position_q <= read_position_q + read_gap_q;
      read_gap_q <= read_gap_q + GAP_STEP;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= pass_outer ? ((read_step && read_even) || reread) : read_step;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_outer) begin
      if (read_start) begin
        rd_word <= 9'(512 - ACQ / 2);
      end else begin
        rd_word <= reread ? read_gap_q[8:0] : read_position_q[8:0];
      end
      rd_bank <= (read_acquire && !reread) ? 8'b10_01_00_11 : 8'b11_10_01_00;
      rd_lane <= '0;
    end else begin
      rd_word <= position[10:2];
      rd_bank <= spread(position[12:11]);
      rd_lane <= position[1:0];
    end
  end

  // WRITE RECURSION

  // The step leaves the gap's low bits at their start value, so only the
  // bits above them are registered. Registers that only ever load a constant
  // would be removed by synthesis and would then differ from the RTL before
  // the first pass.
  localparam int GAP_FIXED = low_zeros(GAP_STEP);

  logic [12:0]          write_position_q;
  logic [12:GAP_FIXED]  write_gap_q;
  logic [12:0]          write_gap;
  logic [12:0]          write_position;
  logic                 write_odd_q;

  assign write_gap = {write_gap_q, WRITE_GAP[GAP_FIXED-1:0]};
  assign write_position = write_start ? WRITE_POSITION : write_position_q;

  always_ff @(posedge clk) begin
    if (pass_outer) begin
      if (write_start) begin
        write_position_q <= '0;
        write_odd_q <= 1'b1;
      end else if (write_step) begin
        write_position_q <= write_position_q + {12'd0, write_odd_q};
        write_odd_q <= !write_odd_q;
      end
    end else if (write_start) begin
      write_position_q <= WRITE_POSITION + WRITE_GAP;
      write_gap_q <= GAP_START[12:GAP_FIXED];
    end else if (write_step) begin
      write_position_q <= write_position_q + write_gap;
      write_gap_q <= write_gap_q + GAP_STEP[12:GAP_FIXED];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= write_start || write_step;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_outer) begin
      wr_word <= write_start ? 9'd0 : write_position_q[8:0];
      wr_bank <= 8'b11_10_01_00;
      if (last_outer) begin
        wr_lanes <= 4'b0000;
        wr_hard <= (write_start || !write_odd_q) ? 2'b01 : 2'b10;
      end else begin
        wr_lanes <= (write_start || !write_odd_q) ? 4'b0011 : 4'b1100;
        wr_hard <= 2'b00;
      end
    end else begin
      wr_word <= write_position[10:2];
      wr_bank <= spread(write_position[12:11]);
      wr_lanes <= 4'b0001 << write_position[1:0];
      wr_hard <= 2'b00;
    end
  end

endmodule
