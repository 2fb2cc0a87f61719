// Channel symbol capture into the two ping-pong channel buffers.
module channel_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_raw_n,        // pad reset, for the ch_clk synchronizer
  input  logic        test_mode,

  input  logic        ch_clk,
  input  logic [3:0]  ch_soft,
  input  logic        ch_valid,
  input  logic        ch_sof,

  input  logic        enable,
  input  logic        bist_running,

  output logic        ch0_en,
  output logic        ch0_we,
  output logic [8:0]  ch0_addr,
  output logic [63:0] ch0_wdata,
  output logic [63:0] ch0_wmask,
  input  logic [63:0] ch0_rdata,

  output logic        ch1_en,
  output logic        ch1_we,
  output logic [8:0]  ch1_addr,
  output logic [63:0] ch1_wdata,
  output logic [63:0] ch1_wmask,
  input  logic [63:0] ch1_rdata,

  input  logic        ch_rd_en,
  input  logic [8:0]  ch_rd_addr,
  output logic [63:0] ch_rd_data,

  output logic        frame_ready,
  input  logic        decode_start,
  input  logic        decode_done,
  output logic [19:0] timestamp,
  output logic [19:0] frame_stamp,

  output logic        frame_lost,
  output logic        short_frame,
  output logic        capture_busy,
  output logic        frame_waiting,
  output logic        idle
);

  localparam logic [12:0] LAST_SYMBOL = 13'd8191;

  // CHANNEL CLOCK SIDE
  logic       ch_rst_n;
  logic       pad_valid;
  logic       pad_sof;
  logic [3:0] pad_soft;

  reset_sync u_ch_reset_sync (
    .clk       (ch_clk),
    .rst_in_n  (rst_raw_n),
    .test_mode (test_mode),
    .rst_out_n (ch_rst_n)
  );

  // Only the valid flag is reset, so that nothing sampled during reset is
  // written once the domain is released.
  always_ff @(posedge ch_clk or negedge ch_rst_n) begin
    if (!ch_rst_n) begin
      pad_valid <= 1'b0;
    end else begin
      pad_valid <= ch_valid;
    end
  end

  always_ff @(posedge ch_clk) begin
    pad_sof <= ch_sof;
    pad_soft <= ch_soft;
  end

  // CROSSING TO CLK
  logic       fifo_empty;
  logic [4:0] fifo_data;

  // One symbol per word. The read side drains a word every clk cycle, four
  // times the symbol rate, so eight entries cover the pointer synchronizers
  // with room to spare and no frame logic is needed in ch_clk.
  async_fifo #(
    .WIDTH     (5),
    .ADDR_BITS (3)
  ) u_symbol_fifo (
    .wr_clk   (ch_clk),
    .wr_rst_n (ch_rst_n),
    .wr_en    (pad_valid),
    .wr_data  ({pad_sof, pad_soft}),
    .wr_full  (),
    .rd_clk   (clk),
    .rd_rst_n (rst_n),
    .rd_en    (1'b1),
    .rd_data  (fifo_data),
    .rd_empty (fifo_empty)
  );

  logic       symbol_valid;
  logic       symbol_sof;
  logic [3:0] symbol_soft;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= ~fifo_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (!fifo_empty) begin
      symbol_sof <= fifo_data[4];
      symbol_soft <= fifo_data[3:0];
    end
  end

  // TIMESTAMP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timestamp <= '0;
    end else begin
      timestamp <= timestamp + 1'b1;
    end
  end

  // FRAME ACCEPTANCE
  // Enable and bist_running are clk levels, so a frame is accepted or dropped
  // here, when its first symbol leaves the FIFO. BIST starts only when
  // capture is idle, so no frame is in progress while it runs.
  logic        receiving;
  logic        fill_buffer;
  logic [12:0] symbol_count;
  logic [1:0]  buffer_full;
  logic [1:0]  buffer_decoding;
  logic [1:0]  buffer_free;
  logic        next_decode;
  logic        decode_buffer;

  logic        sof_active;
  logic        frame_start;
  logic        frame_restart;
  logic        frame_drop;
  logic        symbol_store;
  logic [12:0] symbol_index;
  logic        frame_complete;
  logic        quarter_complete;

  assign buffer_free = ~buffer_full & ~buffer_decoding;

  assign sof_active = symbol_valid & symbol_sof & (enable | bist_running);
  assign frame_restart = sof_active & receiving;
  assign frame_start = sof_active & ~receiving & ~bist_running & (|buffer_free);
  assign frame_drop = sof_active & ~receiving & (bist_running | ~(|buffer_free));

  assign symbol_store = frame_start | frame_restart | (symbol_valid & receiving & ~sof_active);
  assign symbol_index = (frame_start | frame_restart) ? '0 : symbol_count;
  assign frame_complete = symbol_store & (symbol_index == LAST_SYMBOL);
  assign quarter_complete = symbol_store & (symbol_index[1:0] == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      fill_buffer <= 1'b0;
      symbol_count <= '0;
    end else begin
      if (frame_start) begin
        receiving <= 1'b1;
        fill_buffer <= ~buffer_free[0];
      end else if (frame_complete) begin
        receiving <= 1'b0;
      end

      if (symbol_store) begin
        symbol_count <= symbol_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_lost <= 1'b0;
      short_frame <= 1'b0;
    end else begin
      frame_lost <= frame_drop;
      short_frame <= frame_restart;
    end
  end

  // QUARTER-WORD PACKING
  logic [11:0] packed_symbols;
  logic        write_request;
  logic        write_buffer;
  logic [8:0]  write_address;
  logic [15:0] write_quarter;
  logic [3:0]  write_segment;

  always_ff @(posedge clk) begin
    if (symbol_store) begin
      packed_symbols <= {symbol_soft, packed_symbols[11:4]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request <= 1'b0;
    end else begin
      write_request <= quarter_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (quarter_complete) begin
      write_buffer <= fill_buffer;
      write_address <= symbol_index[10:2];
      write_quarter <= {symbol_soft, packed_symbols};
      write_segment <= 4'b0001 << symbol_index[12:11];
    end
  end

  // PING-PONG CONTROL
  logic [19:0] buffer_stamp [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= '0;
      buffer_decoding <= '0;
      next_decode <= 1'b0;
      decode_buffer <= 1'b0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (frame_complete && fill_buffer == buffer[0]) begin
          buffer_full[buffer] <= 1'b1;
        end else if (decode_start && next_decode == buffer[0]) begin
          buffer_full[buffer] <= 1'b0;
        end

        if (decode_start && next_decode == buffer[0]) begin
          buffer_decoding[buffer] <= 1'b1;
        end else if (decode_done && decode_buffer == buffer[0]) begin
          buffer_decoding[buffer] <= 1'b0;
        end
      end

      // The older of two waiting frames is decoded first.
      if (decode_start) begin
        next_decode <= ~next_decode;
        decode_buffer <= next_decode;
      end else if (frame_complete && !buffer_full[~fill_buffer]) begin
        next_decode <= fill_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_complete) begin
      buffer_stamp[fill_buffer] <= timestamp;
    end
  end

  assign frame_ready = |buffer_full;
  assign frame_stamp = buffer_stamp[next_decode];

  // BUFFER PORTS
  logic read_buffer;
  logic write0;
  logic write1;

  // A read in the cycle of decode_start already goes to the frame handed over.
  assign read_buffer = decode_start ? next_decode : decode_buffer;
  assign write0 = write_request & ~write_buffer;
  assign write1 = write_request & write_buffer;

  assign ch0_en = write0 | (ch_rd_en & ~read_buffer);
  assign ch0_we = write0;
  assign ch0_addr = write0 ? write_address : ch_rd_addr;
  assign ch0_wdata = {4{write_quarter}};
  assign ch0_wmask = {{16{write_segment[3]}}, {16{write_segment[2]}}, {16{write_segment[1]}}, {16{write_segment[0]}}};

  assign ch1_en = write1 | (ch_rd_en & read_buffer);
  assign ch1_we = write1;
  assign ch1_addr = write1 ? write_address : ch_rd_addr;
  assign ch1_wdata = {4{write_quarter}};
  assign ch1_wmask = {{16{write_segment[3]}}, {16{write_segment[2]}}, {16{write_segment[1]}}, {16{write_segment[0]}}};

  assign ch_rd_data = decode_buffer ? ch1_rdata : ch0_rdata;

  // STATUS
  assign capture_busy = receiving;
  assign frame_waiting = |buffer_full;
  assign idle = ~receiving & ~(|buffer_full) & ~(|buffer_decoding);

  // ASSERTIONS
  no_read_into_filled_buffer: assert property (@(posedge clk) disable iff (!rst_n)
    !(ch_rd_en && write_request && read_buffer == write_buffer));
  start_needs_frame: assert property (@(posedge clk) disable iff (!rst_n) !decode_start || frame_ready);
  done_needs_decode: assert property (@(posedge clk) disable iff (!rst_n) !decode_done || (|buffer_decoding));
  one_decode_at_a_time: assert property (@(posedge clk) disable iff (!rst_n)
    !decode_start || decode_done || !(|buffer_decoding));

endmodule
