// Output formatter: hard decisions from the banks to the byte bus, with the CRC-16 check.
module output_formatter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        decode_done,
  input  logic [19:0] done_stamp,
  input  logic [19:0] timestamp,
  output logic        output_busy,

  output logic        fmt_rd_en,
  output logic [1:0]  fmt_rd_bank,
  output logic [8:0]  fmt_rd_addr,
  input  logic [31:0] fmt_rd_data,

  output logic        out_clk,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic        out_last,
  output logic        out_crc_ok,

  output logic        frame_sent,
  output logic        crc_error,
  output logic [15:0] latency_cycles,
  output logic        latency_valid
);

  localparam logic [15:0] CRC_POLYNOMIAL = 16'h1021;
  localparam logic [10:0] LAST_READ = 11'd2047;

  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic bit_in);
    logic feedback;
    feedback = crc[15] ^ bit_in;
    return {crc[14:0], 1'b0} ^ (feedback ? CRC_POLYNOMIAL : 16'h0000);
  endfunction

  // OUT_CLK DIVIDER
  logic [1:0] clock_divider;
  logic       read_slot;
  logic       load_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_divider <= '0;
    end else begin
      clock_divider <= clock_divider + 1'b1;
    end
  end

  assign out_clk = clock_divider[1];

  // The bus loads in the cycle after out_clk rises (multicycle path to the
  // board). Reads start one cycle earlier so that each byte completes just
  // before its load slot.
  assign read_slot = (clock_divider == 2'b01);
  assign load_slot = (clock_divider == 2'b10);

  // BANK READS
  logic        active;
  logic        read_pending;
  logic [10:0] read_index;
  logic [4:0]  data_pipe;
  logic        data_valid;
  logic        byte_ready;
  logic        last_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      fmt_rd_en <= 1'b0;
      read_index <= '0;
    end else begin
      if (decode_done) begin
        read_pending <= 1'b1;
      end else if (read_slot) begin
        read_pending <= 1'b0;
      end

      if (read_pending && read_slot) begin
        fmt_rd_en <= 1'b1;
      end else if (read_index == LAST_READ) begin
        fmt_rd_en <= 1'b0;
      end

      if (fmt_rd_en) begin
        read_index <= read_index + 1'b1;
      end
    end
  end

  // Bit u[k] is in bank k/1024, word (k mod 1024)/2, so read n holds u[2n]
  // and u[2n+1].
  assign fmt_rd_bank = read_index[10:9];
  assign fmt_rd_addr = read_index[8:0];

  // Stage 3 marks read data. In a load slot, stage 4 shows that the cycle
  // before finished a byte, and a low stage 3 that it was the last one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_pipe <= '0;
    end else begin
      data_pipe <= {data_pipe[3:0], fmt_rd_en};
    end
  end

  assign data_valid = data_pipe[3];
  assign byte_ready = data_pipe[4];
  assign last_byte = data_pipe[4] & ~data_pipe[3];

  // BYTE PACKING AND CRC
  logic [7:0]  assembler;
  logic [15:0] crc;
  logic        crc_zero;

  always_ff @(posedge clk) begin
    if (data_valid) begin
      assembler <= {assembler[5:0], fmt_rd_data[24], fmt_rd_data[25]};
    end
  end

  always_ff @(posedge clk) begin
    if (decode_done) begin
      crc <= 16'hFFFF;
    end else if (data_valid) begin
      crc <= crc_step(crc_step(crc, fmt_rd_data[24]), fmt_rd_data[25]);
    end
  end

  assign crc_zero = (crc == 16'h0000);

  // OUTPUT BUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_crc_ok <= 1'b0;
    end else if (load_slot) begin
      out_data <= byte_ready ? assembler : 8'h00;
      out_valid <= byte_ready;
      out_last <= last_byte;
      out_crc_ok <= last_byte & crc_zero;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (decode_done) begin
      active <= 1'b1;
    end else if (load_slot && last_byte) begin
      active <= 1'b0;
    end
  end

  // The decoder must not start in the cycle of its own decode_done.
  assign output_busy = active | decode_done;

  // FRAME EVENTS AND LATENCY
  logic [19:0] last_symbol_stamp;
  logic [19:0] elapsed;
  logic        finishing;

  always_ff @(posedge clk) begin
    if (decode_done) begin
      last_symbol_stamp <= done_stamp;
    end
  end

  always_ff @(posedge clk) begin
    if (load_slot && last_byte) begin
      elapsed <= timestamp - last_symbol_stamp;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      frame_sent <= 1'b0;
      crc_error <= 1'b0;
      latency_valid <= 1'b0;
    end else begin
      finishing <= load_slot & last_byte;
      frame_sent <= finishing;
      crc_error <= finishing & ~out_crc_ok;
      latency_valid <= finishing;
    end
  end

  always_ff @(posedge clk) begin
    if (finishing) begin
      latency_cycles <= (|elapsed[19:16]) ? 16'hFFFF : elapsed[15:0];
    end
  end

  // ASSERTIONS
  no_overlapping_frames: assert property (@(posedge clk) disable iff (!rst_n) !decode_done || !active);
  bus_holds_between_loads: assert property (@(posedge clk) disable iff (!rst_n)
    $past(load_slot) || ({out_data, out_valid, out_last, out_crc_ok} == $past({out_data, out_valid, out_last, out_crc_ok})));
  first_data_in_load_slot: assert property (@(posedge clk) disable iff (!rst_n)
    !data_valid || byte_ready || load_slot);

endmodule
