// Register map, TAP codes and error reporting shared by the chip testbench.
package bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTERS
  localparam logic [6:0] REG_ID             = 7'h00;
  localparam logic [6:0] REG_CTRL           = 7'h01;
  localparam logic [6:0] REG_STATUS         = 7'h02;
  localparam logic [6:0] REG_IRQ_STATUS     = 7'h03;
  localparam logic [6:0] REG_IRQ_ENABLE     = 7'h04;
  localparam logic [6:0] REG_FRAMES         = 7'h05;
  localparam logic [6:0] REG_CRC_ERRORS     = 7'h06;
  localparam logic [6:0] REG_LOST_FRAMES    = 7'h07;
  localparam logic [6:0] REG_DECODE_CYCLES  = 7'h08;
  localparam logic [6:0] REG_LATENCY_CYCLES = 7'h09;
  localparam logic [6:0] REG_BIST_RESULT    = 7'h0A;
  localparam logic [6:0] REG_REVISION       = 7'h0B;
  localparam int         REGISTER_COUNT     = 12;

  localparam logic [15:0] PRODUCT_CODE = 16'h5CCC;
  localparam logic [15:0] REVISION     = 16'h0003;
  localparam logic [15:0] CTRL_RESET   = 16'h000C;

  // CTRL values: ENABLE in bit 0, ITERATIONS in bits 3:1
  localparam logic [15:0] CTRL_ON_SIX   = 16'h000D;
  localparam logic [15:0] CTRL_OFF_SIX  = 16'h000C;
  localparam logic [15:0] CTRL_ON_ONE   = 16'h0003;
  localparam logic [15:0] CTRL_ON_THREE = 16'h0007;

  localparam int STATUS_CAPTURE = 0;
  localparam int STATUS_WAITING = 1;
  localparam int STATUS_DECODE  = 2;
  localparam int STATUS_OUTPUT  = 3;
  localparam int STATUS_BIST    = 4;

  localparam int IRQ_FRAME_DONE  = 0;
  localparam int IRQ_CRC_ERROR   = 1;
  localparam int IRQ_LOST        = 2;
  localparam int IRQ_SHORT_FRAME = 3;
  localparam int IRQ_BIST_DONE   = 4;

  localparam int BIST_DONE    = 10;
  localparam int BIST_REFUSED = 11;
  localparam int BIST_ABORTED = 12;
  localparam int BIST_RUNNING = 13;

  // BIST timing in rising edges of clk. A request is accepted at the third
  // edge after the falling edge of TCK in Update-DR, done rises 10,262 edges
  // later and IRQ_STATUS.BIST_DONE one edge after that.
  localparam int BIST_ACCEPT_EDGE = 3;
  localparam int BIST_RUN_CYCLES  = 10262;
  localparam int BIST_DONE_TAKEN  = 4;    // TCK edges from done to the first capture that shows it

  // Collar timing at every macro, in the same count. BIST_EN changes just
  // after the edges given here, so the macro first samples it one edge later.
  localparam int BIST_EN_RISE_EDGE      = 5;
  localparam int BIST_FIRST_ACCESS_EDGE = 11;
  localparam int BIST_EN_FALL_EDGE      = 10259;

  // Edges at which every macro samples all its enables at 0, around the
  // BIST_EN rise and fall
  localparam int BIST_HOLD_ENTRY_FIRST = 3;
  localparam int BIST_HOLD_ENTRY_LAST  = 7;
  localparam int BIST_HOLD_EXIT_FIRST  = 10257;
  localparam int BIST_HOLD_EXIT_LAST   = 10261;
  localparam int BIST_MACROS            = 10;

  // BIST_RESULT fail bits by macro type
  localparam logic [9:0] SURVIVOR_MACROS  = 10'h00F;
  localparam logic [9:0] EXTRINSIC_MACROS = 10'h0F0;
  localparam logic [9:0] CHANNEL_MACROS   = 10'h300;

  // TAP
  localparam logic [3:0]  IR_CAPTURE     = 4'b0101;
  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_START  = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS      = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE   = 32'h35CCC001;
  localparam int          STATUS_READ_PERIODS = 20;    // TCK periods of one chained BIST_STATUS read

  // FRAMES
  localparam int FRAME_SYMBOLS    = 8192;
  localparam int FRAME_BYTES      = 512;
  localparam int FRAME_FILES      = 7;
  localparam int SIX_ITERATIONS   = 0;    // expected-output variants
  localparam int ONE_ITERATION    = 1;
  localparam int THREE_ITERATIONS = 2;
  localparam int VARIANTS         = 3;

  // LIMITS
  localparam int DECODE_LIMIT_CYCLES  = 24000;
  localparam int LATENCY_LIMIT_CYCLES = 26500;

  // ERRORS
  int error_count;

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("NOTE  at %0.3f ns: %s", $realtime, message);
  endfunction

endpackage
