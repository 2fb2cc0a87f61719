// IEEE 1149.1 TAP with BYPASS, IDCODE and the memory BIST instructions.
module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_oe,
  input  logic        test_mode,

  // BIST
  output logic        bist_req,
  input  logic        bist_ack,
  input  logic        core_reset_n,  // raw rst_n pin
  input  logic [13:0] bist_result    // clk domain
);

  localparam logic [3:0]  IR_CAPTURE  = 4'b0101;
  localparam logic [3:0]  IDCODE      = 4'b0001;
  localparam logic [3:0]  BIST_START  = 4'b1000;
  localparam logic [3:0]  BIST_STATUS = 4'b1001;
  localparam logic [31:0] ID_VALUE    = 32'h35CC_C001;

  // Controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR        = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR        = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  // FALLING EDGE
  // The update stages and TDO hang on tck_clock, which inverts TCK in
  // operation and passes it straight in scan test.

  logic tck_falling;

  tck_clock u_tck_clock (
    .tck         (tck),
    .test_mode   (test_mode),
    .tck_falling (tck_falling)
  );

  // CONTROLLER
  // trst_n acts directly, without a synchronizer, so that the first rising
  // edge of TCK after its release already moves the controller.

  logic [3:0] state;
  logic [3:0] next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // INSTRUCTION REGISTER
  // The update stage loads on the falling edge of TCK in Update-IR and
  // Test-Logic-Reset. The data registers first use a new instruction at the
  // rising edge that leaves Capture-DR, two periods later.

  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck_falling or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // BIST HANDSHAKE AND STATUS

  logic [31:0] dr_shift;
  logic        start;
  logic [13:0] status;

  assign start = (state == UPDATE_DR) && (instruction == BIST_START) && dr_shift[0];

  bist_request u_request (
    .tck          (tck),
    .tck_falling  (tck_falling),
    .trst_n       (trst_n),
    .test_mode    (test_mode),
    .core_reset_n (core_reset_n),
    .start        (start),
    .bist_ack     (bist_ack),
    .bist_req     (bist_req),
    .bist_result  (bist_result),
    .status       (status)
  );

  // DATA REGISTERS
  // IDCODE uses all 32 bits, BIST_STATUS the low 16, and BYPASS and
  // BIST_START bit 0 alone.

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:      dr_shift       <= ID_VALUE;
        BIST_STATUS: dr_shift[15:0] <= {2'b00, status};
        default:     dr_shift[0]    <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:      dr_shift       <= {tdi, dr_shift[31:1]};
        BIST_STATUS: dr_shift[15:0] <= {tdi, dr_shift[15:1]};
        default:     dr_shift[0]    <= tdi;
      endcase
    end
  end

  // TDO
  // Launched on the falling edge of TCK, and driven only in the two shift
  // states.

  always_ff @(posedge tck_falling or negedge trst_n) begin
    if (!trst_n) begin
      tdo_oe <= 1'b0;
    end else begin
      tdo_oe <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

  always_ff @(posedge tck_falling) begin
    tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
  end

endmodule
