// Configuration and status registers behind the SPI target.
module csr (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [6:0]  reg_addr,
  input  logic        reg_wr,
  input  logic [15:0] reg_wdata,
  input  logic        reg_rd,
  output logic [15:0] reg_rdata,

  output logic        enable,
  output logic [2:0]  iterations,
  output logic        irq,

  input  logic        capture_busy,
  input  logic        frame_waiting,
  input  logic        decoding,
  input  logic        output_busy,
  input  logic        bist_running,

  input  logic        frame_lost,
  input  logic        short_frame,
  input  logic        frame_sent,
  input  logic        crc_error,
  input  logic [15:0] decode_cycles,
  input  logic        decode_cycles_valid,
  input  logic [15:0] latency_cycles,
  input  logic        latency_valid,
  input  logic [13:0] bist_result
);

  localparam logic [6:0] ADDR_ID             = 7'h00;
  localparam logic [6:0] ADDR_CTRL           = 7'h01;
  localparam logic [6:0] ADDR_STATUS         = 7'h02;
  localparam logic [6:0] ADDR_IRQ_STATUS     = 7'h03;
  localparam logic [6:0] ADDR_IRQ_ENABLE     = 7'h04;
  localparam logic [6:0] ADDR_FRAMES         = 7'h05;
  localparam logic [6:0] ADDR_CRC_ERRORS     = 7'h06;
  localparam logic [6:0] ADDR_LOST_FRAMES    = 7'h07;
  localparam logic [6:0] ADDR_DECODE_CYCLES  = 7'h08;
  localparam logic [6:0] ADDR_LATENCY_CYCLES = 7'h09;
  localparam logic [6:0] ADDR_BIST_RESULT    = 7'h0A;
  localparam logic [6:0] ADDR_REVISION       = 7'h0B;

  localparam logic [15:0] PRODUCT_CODE = 16'h5CCC;
  localparam logic [15:0] REVISION     = 16'h0003;  // steps with every silicon revision

  localparam int BIST_DONE_BIT = 10;

  logic write_ctrl;
  logic write_irq_status;
  logic write_irq_enable;

  assign write_ctrl = reg_wr & (reg_addr == ADDR_CTRL);
  assign write_irq_status = reg_wr & (reg_addr == ADDR_IRQ_STATUS);
  assign write_irq_enable = reg_wr & (reg_addr == ADDR_IRQ_ENABLE);

  // CTRL
  // ITERATIONS keeps its value on a write of 0 or 7.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      iterations <= 3'd6;
    end else if (write_ctrl) begin
      enable <= reg_wdata[0];
      if (reg_wdata[3:1] != 3'd0 && reg_wdata[3:1] != 3'd7) begin
        iterations <= reg_wdata[3:1];
      end
    end
  end

  // INTERRUPTS
  logic       bist_done_previous;
  logic [4:0] events;
  logic [4:0] irq_status;
  logic [4:0] irq_status_next;
  logic [4:0] irq_enable;
  logic [4:0] irq_enable_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done_previous <= 1'b0;
    end else begin
      bist_done_previous <= bist_result[BIST_DONE_BIT];
    end
  end

  assign events = {bist_result[BIST_DONE_BIT] & ~bist_done_previous, short_frame, frame_lost, crc_error, frame_sent};

  // An event in the cycle of a clearing write leaves its bit set.
  assign irq_status_next = (irq_status & ~({5{write_irq_status}} & reg_wdata[4:0])) | events;
  assign irq_enable_next = write_irq_enable ? reg_wdata[4:0] : irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // COUNTERS AND MEASUREMENTS
  logic [15:0] frames;
  logic [15:0] crc_errors;
  logic [15:0] lost_frames;
  logic [15:0] decode_cycles_held;
  logic [15:0] latency_cycles_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= '0;
      crc_errors <= '0;
      lost_frames <= '0;
      decode_cycles_held <= '0;
      latency_cycles_held <= '0;
    end else begin
      if (frame_sent) begin
        frames <= frames + 1'b1;
      end

      if (crc_error) begin
        crc_errors <= crc_errors + 1'b1;
      end

      if (frame_lost || short_frame) begin
        lost_frames <= lost_frames + 1'b1;
      end

      if (decode_cycles_valid) begin
        decode_cycles_held <= decode_cycles;
      end

      if (latency_valid) begin
        latency_cycles_held <= latency_cycles;
      end
    end
  end

  // READ MUX
  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      ADDR_ID:             reg_rdata = PRODUCT_CODE;
      ADDR_CTRL:           reg_rdata = {12'd0, iterations, enable};
      ADDR_STATUS:         reg_rdata = {11'd0, bist_running, output_busy, decoding, frame_waiting, capture_busy};
      ADDR_IRQ_STATUS:     reg_rdata = {11'd0, irq_status};
      ADDR_IRQ_ENABLE:     reg_rdata = {11'd0, irq_enable};
      ADDR_FRAMES:         reg_rdata = frames;
      ADDR_CRC_ERRORS:     reg_rdata = crc_errors;
      ADDR_LOST_FRAMES:    reg_rdata = lost_frames;
      ADDR_DECODE_CYCLES:  reg_rdata = decode_cycles_held;
      ADDR_LATENCY_CYCLES: reg_rdata = latency_cycles_held;
      ADDR_BIST_RESULT:    reg_rdata = {2'd0, bist_result};
      ADDR_REVISION:       reg_rdata = REVISION;
      default:             reg_rdata = '0;
    endcase
  end

  // ASSERTIONS
  read_and_write_apart: assert property (@(posedge clk) disable iff (!rst_n) !(reg_rd && reg_wr));
  lost_events_apart: assert property (@(posedge clk) disable iff (!rst_n) !(frame_lost && short_frame));

endmodule
