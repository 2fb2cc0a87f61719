`timescale 1ns/1ps

module tb_jtag_tap;

  logic        tck    = 1'b0;
  logic        trst_n = 1'b1;
  logic        tms    = 1'b1;
  logic        tdi    = 1'b0;
  logic        tdo;
  logic        tdo_oe;
  logic        test_mode = 1'b0;
  logic        bist_req;
  logic        bist_ack = 1'b0;
  logic        core_reset_n = 1'b1;
  logic [13:0] bist_result = 14'h0000;
  wire         tdo_pin;
  int          errors = 0;

  jtag_tap dut (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_oe       (tdo_oe),
    .test_mode    (test_mode),
    .bist_req     (bist_req),
    .bist_ack     (bist_ack),
    .core_reset_n (core_reset_n),
    .bist_result  (bist_result)
  );

  // The pad is only modelled where the simulator has a Z state.
`ifdef FOUR_STATE
  localparam bit CHECK_PIN = 1'b1;
  sg13g2_IOPadTriOut16mA u_pad_tdo (
    .pad    (tdo_pin),
    .c2p    (tdo),
    .c2p_en (tdo_oe)
  );
`else
  localparam bit CHECK_PIN = 1'b0;
  assign tdo_pin = tdo;
`endif

  `include "jtag_tasks.svh"

  localparam logic [3:0]  IDCODE      = 4'b0001;
  localparam logic [3:0]  BIST_START  = 4'b1000;
  localparam logic [3:0]  BIST_STATUS = 4'b1001;
  localparam logic [3:0]  BYPASS      = 4'b1111;
  localparam logic [31:0] ID_VALUE    = 32'h35CC_C001;

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      $display("ERROR %0t: %s: got %h, expected %h", $time, what, got, want);
      errors++;
    end else begin
      $display("ok    %s: %h", what, got);
    end
  endtask

  // Releases trst_n in the low phase of TCK with TMS at the given level.
  task automatic release_trst(input logic tms_level);
    tms = tms_level;
    trst_n = 1'b0;
    #50.0;
    trst_n = 1'b1;
    model_state = S_RESET;
  endtask

  // UPDATE STAGES
  // The instruction moves at the falling edge of TCK in Update-IR and
  // Test-Logic-Reset, and the BIST request rises at the falling edge in
  // Update-DR. The instruction register is looked at 1 ns before and 1 ns
  // after that edge, against a model of the IR shift stage.
  logic [3:0] seen_state = S_RESET;
  logic [3:0] ir_model_shift;
  logic [3:0] ir_expected = IDCODE;
  real        fall_time = -1.0;
  int         ir_updates = 0;
  int         ir_changes = 0;
  int         request_rises = 0;

  function automatic string state_name(input logic [3:0] state);
    case (state)
      S_RESET:     return "Test-Logic-Reset";
      S_UPDATE_IR: return "Update-IR";
      S_UPDATE_DR: return "Update-DR";
      S_IDLE:      return "Run-Test/Idle";
      default:     return $sformatf("state %0d of the reference model", state);
    endcase
  endfunction

  always @(negedge tck) begin
    fall_time = $realtime;
  end

  always @(negedge trst_n) begin
    seen_state = S_RESET;
    ir_expected = IDCODE;
  end

  always @(posedge tck) begin : update_stage
    logic [3:0] next_instruction;

    if (seen_state == S_CAPTURE_IR) begin
      ir_model_shift = 4'b0101;
    end else if (seen_state == S_SHIFT_IR) begin
      ir_model_shift = {tdi, ir_model_shift[3:1]};
    end
    #2.0;
    seen_state = model_state;

    if (trst_n && (model_state == S_UPDATE_IR || model_state == S_RESET)) begin
      next_instruction = (model_state == S_UPDATE_IR) ? ir_model_shift : IDCODE;
      #(TCK_HALF - 3.0);
      if (dut.instruction !== ir_expected) begin
        $display("ERROR %0t: instruction %b 1 ns before the falling edge of TCK in %s, expected %b still",
                 $time, dut.instruction, state_name(model_state), ir_expected);
        errors++;
      end
      @(negedge tck);
      #1.0;
      if (dut.instruction !== next_instruction) begin
        $display("ERROR %0t: instruction %b 1 ns after the falling edge of TCK in %s, expected %b",
                 $time, dut.instruction, state_name(model_state), next_instruction);
        errors++;
      end
      ir_updates++;
      ir_changes += (next_instruction != ir_expected);
      ir_expected = next_instruction;
    end
  end

  always @(posedge bist_req) begin
    request_rises++;
    if (tck !== 1'b0 || $realtime != fall_time || seen_state != S_UPDATE_DR) begin
      $display("ERROR %0t: bist_req rose with TCK %b, %0.3f ns after the falling edge of TCK in %s, expected at the falling edge in Update-DR",
               $time, tck, $realtime - fall_time, state_name(seen_state));
      errors++;
    end
  end

  logic [63:0] data;
  logic [3:0]  captured;
  logic        unused;

  initial begin
    // FIRST EDGE AFTER trst_n
    // TMS low at the very first rising edge must already reach Run-Test/Idle,
    // so the walk to Shift-DR below lines up only without a lost edge.
    // Reset edges must be real edges, since a two-state simulator starts
    // every variable at 0.
    #1.0;
    trst_n = 1'b0;
    #19.0;
    release_trst(1'b0);
    tck_cycle(1'b0, 1'b0, unused);
    shift_dr(64'd0, 32, data);
    check("IDCODE, TMS low at the first edge after trst_n", data, {32'd0, ID_VALUE});

    // Release as the specification requires: TMS high at release and at the
    // first edge, then low.
    release_trst(1'b1);
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    if (model_state !== S_IDLE) errors++;
    shift_dr(64'hFFFF_FFFF, 32, data);
    check("IDCODE after trst_n", data, {32'd0, ID_VALUE});

    // IR CAPTURE AND BYPASS
    load_ir(BYPASS, captured);
    check("IR capture", {60'd0, captured}, 64'h5);
    shift_dr(64'h0000_0000_0000_B5A3, 17, data);
    check("BYPASS delays by one bit", data, 64'h0000_0000_0001_6B46);

    // Unused codes behave as BYPASS.
    for (int code = 0; code < 16; code++) begin
      if (code == IDCODE || code == BIST_START || code == BIST_STATUS) continue;
      load_ir(code[3:0], captured);
      check($sformatf("IR capture before code %b", code[3:0]), {60'd0, captured}, 64'h5);
      shift_dr(64'h0000_0000_0000_00C9, 9, data);
      check($sformatf("code %b acts as BYPASS", code[3:0]), data, 64'h0000_0000_0000_0192);
    end

    // IDCODE BY INSTRUCTION, THROUGH PAUSE-DR
    load_ir(IDCODE, captured);
    tms_walk(32'b001, 3);
    data = '0;
    for (int i = 0; i < 12; i++) begin
      tck_cycle(i == 11, 1'b0, unused);
      data[i] = unused;
    end
    tms_walk(32'b0100, 4);
    for (int i = 12; i < 32; i++) begin
      tck_cycle(i == 31, 1'b0, unused);
      data[i] = unused;
    end
    tms_walk(32'b01, 2);
    check("IDCODE shifted across Pause-DR", data, {32'd0, ID_VALUE});

    // TEST-LOGIC-RESET BY TMS
    load_ir(BYPASS, captured);
    go_idle();
    shift_dr(64'd0, 32, data);
    check("IDCODE after five TMS ones", data, {32'd0, ID_VALUE});

    // BIST_STATUS CAPTURE
    // The TAP's copy takes the whole word while running is low, and holds
    // running alone once the synchronized running is high.
    bist_result = 14'h1A5C;
    load_ir(BIST_STATUS, captured);
    shift_dr(64'd0, 16, data);
    check("BIST_STATUS capture", data, 64'h1A5C);
    bist_result = 14'h3A5C;
    repeat (2) tck_cycle(1'b0, 1'b0, unused);
    shift_dr(64'd0, 16, data);
    check("BIST_STATUS capture while running", data, 64'h2000);
    bist_result = 14'h0000;
    repeat (2) tck_cycle(1'b0, 1'b0, unused);
    shift_dr(64'd0, 16, data);
    check("BIST_STATUS capture after running fell", data, 64'h0000);

    // BIST_START HANDSHAKE ON THE TCK SIDE
    core_reset_n = 1'b0;
    #100.0;
    load_ir(BIST_START, captured);
    shift_dr(64'd1, 1, data);
    check("BIST_START captures 0", data, 64'd0);
    check("no request while the core is in reset", {63'd0, bist_req}, 64'd0);
    load_ir(BIST_STATUS, captured);
    shift_dr(64'd0, 16, data);
    check("refused while the core is in reset", data, 64'h0800);

    core_reset_n = 1'b1;
    load_ir(BIST_START, captured);
    shift_dr(64'd0, 1, data);
    check("BIST_START with 0 requests nothing", {63'd0, bist_req}, 64'd0);
    shift_dr(64'd1, 1, data);
    check("BIST_START with 1 requests", {63'd0, bist_req}, 64'd1);
    shift_dr(64'd1, 1, data);
    load_ir(BIST_STATUS, captured);
    shift_dr(64'd0, 16, data);
    check("second request before the acknowledge is refused", data, 64'h0800);
    bist_ack = 1'b1;
    repeat (4) tck_cycle(1'b0, 1'b0, unused);
    check("request drops after the acknowledge", {63'd0, bist_req}, 64'd0);
    load_ir(BIST_START, captured);
    shift_dr(64'd1, 1, data);
    check("no request while the acknowledge is still high", {63'd0, bist_req}, 64'd0);
    load_ir(BIST_STATUS, captured);
    shift_dr(64'd0, 16, data);
    check("refused while the acknowledge is still high", data, 64'h0800);
    load_ir(BIST_START, captured);
    bist_ack = 1'b0;
    repeat (4) tck_cycle(1'b0, 1'b0, unused);
    shift_dr(64'd1, 1, data);
    check("request after a full handshake", {63'd0, bist_req}, 64'd1);
    load_ir(BIST_STATUS, captured);
    shift_dr(64'd0, 16, data);
    check("refused clears on an accepted request", data, 64'h0000);

    // trst_n IN A SHIFT STATE
    // The request is dropped and TDO is released at once.
    load_ir(IDCODE, captured);
    tms_walk(32'b001, 3);
    repeat (5) tck_cycle(1'b0, 1'b0, unused);
    #5.0;
    trst_n = 1'b0;
    #1.0;
    if (tdo_oe !== 1'b0 || bist_req !== 1'b0) begin
      $display("ERROR %0t: trst_n left tdo_oe %b bist_req %b", $time, tdo_oe, bist_req);
      errors++;
    end
    #49.0;
    release_trst(1'b1);
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    shift_dr(64'd0, 32, data);
    check("IDCODE after trst_n in Shift-DR", data, {32'd0, ID_VALUE});

    $display("TCK periods: %0d", tck_cycles);
    $display("Update stages: %0d instruction updates checked at the falling edge, %0d of them changes; %0d BIST requests",
             ir_updates, ir_changes, request_rises);
    if (ir_changes == 0 || request_rises < 2) begin
      $display("ERROR: too few instruction changes or BIST requests to check the update stages");
      errors++;
    end
    if (errors == 0) begin
      $display("tb_jtag_tap: 1 passed, 0 failed");
    end else begin
      $display("tb_jtag_tap: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR: watchdog");
    $display("tb_jtag_tap: 0 passed, 1 failed");
    $finish;
  end

endmodule
