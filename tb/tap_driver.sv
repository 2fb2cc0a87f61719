// IEEE 1149.1 host with a model of the TAP controller that checks TDO edges and release.
module tap_driver (
  input  wire  tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  wire  tdo,
  output logic tdo_probe
);

  import bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic PROBE_REST = 1'b1;

  real tck_period_ns = 50.0;
  real tdo_strobe_ns = 23.0;    // after the falling edge, past the 22.5 ns valid time

  tap_state_t state = TEST_LOGIC_RESET;
  bit         state_known;
  bit         probing;
  real        rise_time = -1000.0;
  real        trst_fall_time = -1000.0;
  real        update_dr_time = -1000.0;
  real        capture_dr_time = -1000.0;
  event       capture_dr_entered;
  event       update_dr_falling;

  // The integration notes require trst_n low at power-up. It falls at
  // 0.5 ns so that the TAP's asynchronous reset sees an edge.
  initial begin
    trst_n = 1'b1;
    tms = 1'b1;
    tdi = 1'b0;
    tdo_probe = PROBE_REST;
    #0.5;
    trst_n = 1'b0;
  end

  // CONTROLLER MODEL
  function automatic tap_state_t next_state(input tap_state_t current, input logic mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      default:          return TEST_LOGIC_RESET;
    endcase
  endfunction

  always @(posedge tck) begin
    rise_time = $realtime;
    if (trst_n) begin
      state = next_state(state, tms);
      if (state == CAPTURE_DR) begin
        capture_dr_time = $realtime;
        -> capture_dr_entered;
      end
      if (state == UPDATE_DR) begin
        update_dr_time = $realtime;
      end
    end
  end

  always @(negedge tck) begin
    if (trst_n && state == UPDATE_DR) begin
      -> update_dr_falling;
    end
  end

  always @(negedge trst_n) begin
    state = TEST_LOGIC_RESET;
    state_known = 1'b1;
    trst_fall_time = $realtime;
  end

  // TDO RELEASE
  task automatic probe(output bit driven, output logic level);
    logic high_read;
    logic low_read;

    probing = 1'b1;
    tdo_probe = 1'b1;
    #0.001;
    high_read = tdo;
    tdo_probe = 1'b0;
    #0.001;
    low_read = tdo;
    tdo_probe = PROBE_REST;
    #0.001;
    probing = 1'b0;

    driven = (high_read == low_read);
    level = low_read;
  endtask

  // TDO is driven exactly in the states Shift-IR and Shift-DR, as seen from
  // the falling edge that launched it.
  always @(negedge tck) begin
    tap_state_t launch_state;
    real        fall_time;
    bit         driven;
    logic       level;

    launch_state = state;
    fall_time = $realtime;
    #(tdo_strobe_ns);
    if (state_known && trst_n && trst_fall_time < fall_time) begin
      probe(driven, level);
      if (driven != (launch_state == SHIFT_IR || launch_state == SHIFT_DR)) begin
        fail($sformatf("tdo %s in TAP state %s", driven ? "driven" : "high impedance", launch_state.name()));
      end
    end
  end

  // TDO changes only at a falling edge of TCK, or when trst_n resets the TAP.
  always @(tdo) begin
    if (!probing && state_known && trst_n && $realtime != trst_fall_time) begin
      if (tck !== 1'b0
          || $realtime - rise_time > tck_period_ns / 2.0 + 0.002
          || $realtime - rise_time < tck_period_ns / 2.0 - 0.002) begin
        fail($sformatf("tdo changed to %b %0.3f ns after a rising edge of tck", tdo, $realtime - rise_time));
      end
    end
  end

  // HOST OPERATIONS
  // One TCK cycle: TMS and TDI change at the falling edge, and TDO is read at
  // the rising edge that shifts in TDI. The return waits 1 ns so that the
  // model has taken that edge.
  task automatic cycle(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
    #1;
  endtask

  task automatic move(input logic mode);
    logic ignored;
    cycle(mode, 1'b0, ignored);
  endtask

  task automatic reset_by_tms();
    repeat (5) begin
      move(1'b1);
    end
    move(1'b0);
  endtask

  task automatic expect_state(input tap_state_t wanted, input string what);
    if (state != wanted) begin
      fail($sformatf("%s: TAP model in %s, expected %s", what, state.name(), wanted.name()));
    end
  endtask

  // Shift-IR from Run-Test/Idle, or from Test-Logic-Reset, and back to
  // Run-Test/Idle.
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic bit_out;

    if (state == TEST_LOGIC_RESET) begin
      move(1'b0);
    end
    expect_state(RUN_TEST_IDLE, "IR scan");
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int index = 0; index < 4; index++) begin
      cycle(index == 3, code[index], bit_out);
      captured[index] = bit_out;
    end
    move(1'b1);
    move(1'b0);
  endtask

  // Shift-DR from Run-Test/Idle and back, LSB first. With pause_at above 0,
  // the scan goes through Pause-DR after that many bits and resumes.
  task automatic shift_dr(input int length, input logic [63:0] data_in, input int pause_at,
                          output logic [63:0] data_out);
    logic bit_out;

    if (state == TEST_LOGIC_RESET) begin
      move(1'b0);
    end
    expect_state(RUN_TEST_IDLE, "DR scan");
    data_out = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int index = 0; index < length; index++) begin
      cycle(index == length - 1 || index + 1 == pause_at, data_in[index], bit_out);
      data_out[index] = bit_out;
      if (index + 1 == pause_at && index != length - 1) begin
        move(1'b0);
        move(1'b0);
        move(1'b0);
        move(1'b1);
        move(1'b0);
      end
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;

    shift_ir(code, captured);
    if (captured !== IR_CAPTURE) begin
      fail($sformatf("IR captured %b, expected %b", captured, IR_CAPTURE));
    end
  endtask

  task automatic read_idcode(input bit load, input string what);
    logic [63:0] value;

    if (load) begin
      load_ir(IR_IDCODE);
    end
    shift_dr(32, 64'd0, 0, value);
    if (value[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE %08h, expected %08h", what, value[31:0], IDCODE_VALUE));
    end
  endtask

  task automatic request_bist(input bit load);
    logic [63:0] value;

    if (load) begin
      load_ir(IR_BIST_START);
    end
    shift_dr(1, 64'd1, 0, value);
    if (value[0] !== 1'b0) begin
      fail($sformatf("BIST_START captured %b, expected 0", value[0]));
    end
  endtask

  task automatic read_bist_status(input bit load, output logic [15:0] result);
    logic [63:0] value;

    if (load) begin
      load_ir(IR_BIST_STATUS);
    end
    shift_dr(16, 64'd0, 0, value);
    result = value[15:0];
  endtask

  // Back-to-back BIST_STATUS reads. Update-DR goes straight on to Select-DR
  // unless the read is the last, so reads repeat every STATUS_READ_PERIODS
  // TCK periods. The capture time is the rising edge that leaves Capture-DR,
  // at which the data register takes the status word.
  task automatic read_status_chained(input bit last, output logic [15:0] value, output real capture_time);
    logic bit_out;

    if (state == RUN_TEST_IDLE) begin
      move(1'b1);
    end
    expect_state(SELECT_DR, "chained BIST_STATUS read");
    move(1'b0);
    move(1'b0);
    capture_time = rise_time;
    for (int index = 0; index < 16; index++) begin
      cycle(index == 15, 1'b0, bit_out);
      value[index] = bit_out;
    end
    move(1'b1);
    move(last ? 1'b0 : 1'b1);
  endtask

  // TRST_N
  // The pulse ends 10 ns before a rising edge of TCK with TMS high, so the
  // controller must act on that first edge (it stays in Test-Logic-Reset).
  task automatic trst_pulse();
    @(posedge tck);
    #(tck_period_ns - 10.0);
    tms = 1'b1;
    trst_n = 1'b0;
    #50.0;
    trst_n = 1'b1;
  endtask

  task automatic set_trst(input logic level);
    tms = 1'b1;
    trst_n = level;
  endtask

  // Read IDCODE from the first edge after release: the first rising edge
  // keeps Test-Logic-Reset with TMS high, the second enters Run-Test/Idle.
  task automatic access_after_trst(input string what);
    @(posedge tck);
    move(1'b0);
    read_idcode(1'b0, what);
  endtask

  // Random TMS and TDI at falling edges, leaving TMS high.
  task automatic random_activity(input int cycles);
    repeat (cycles) begin
      @(negedge tck);
      tms = 1'($urandom);
      tdi = 1'($urandom);
    end
    tms = 1'b1;
  endtask

endmodule
