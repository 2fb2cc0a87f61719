// Self-checking chip testbench: one run per +test, each ending in BENCH PASS or BENCH FAIL.
module navelwort_tb;

  import bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real RESET_LENGTH_NS = 200.0;
  localparam real TRST_LENGTH_NS  = 50.0;
  localparam int  ERROR_LIMIT     = 25;
  localparam int  FIFO_STEPS      = 10;
  localparam int  POWER_FRAME     = 1;     // workload frame whose decoding gives the power window
  localparam int  LAUNCH_CYCLES   = 3;     // byte launch to the board's out_clk edge
  localparam int  CROSSING_SYNC   = 3;     // clk edges from the FIFO write to the symbol leaving it
  localparam int  FORMATTER_START = 15;    // last counted decode cycle to the first byte at the board
  localparam int  READ_SLOT_WAIT  = 3;     // most clk cycles spent waiting for the out_clk read slot
  localparam int  MARCH_CYCLES    = 10240;

  // CLOCKS
  // ch_clk runs 230 ppm slow against four clk periods, so that its phase to
  // clk sweeps about seven clk periods over every frame.
  real clk_period_ns = 8.68;
  real ch_half_ns    = 17.364;
  real tck_period_ns = 50.0;

  logic clk    = 1'b0;
  logic ch_clk = 1'b0;
  logic tck    = 1'b0;

  initial begin
    #3.1;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #11.83;
    forever begin
      #(ch_half_ns);
      ch_clk = ~ch_clk;
    end
  end

  // A tck_align_ns of 0 or more stretches the next low phase of TCK, so that
  // the rising edge after it comes that long plus half a TCK period after a
  // rising edge of clk.
  real tck_align_ns = -1.0;

  initial begin
    #7.7;
    forever begin
      #(tck_period_ns / 2.0);
      tck = ~tck;
      if (!tck && tck_align_ns >= 0.0) begin
        @(posedge clk);
        #(tck_align_ns);
        tck_align_ns = -1.0;
      end
    end
  end

  // PINS
  logic       rst_n = 1'b1;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;

  wire [3:0] ch_soft;
  wire       ch_valid;
  wire       ch_sof;
  wire       out_clk;
  wire [7:0] out_data;
  wire       out_valid;
  wire       out_last;
  wire       out_crc_ok;
  wire       spi_sclk;
  wire       spi_cs_n;
  wire       spi_mosi;
  wire       spi_miso;
  wire       irq;
  wire       tms;
  wire       tdi;
  wire       tdo;
  wire       trst_n;
  wire [7:0] scan_out;
  wire       miso_probe;
  wire       tdo_probe;

  // Weak keepers that the bench pulls both ways to see high impedance.
  assign (weak0, weak1) spi_miso = miso_probe;
  assign (weak0, weak1) tdo = tdo_probe;

  navelwort_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ch_clk     (ch_clk),
    .ch_soft    (ch_soft),
    .ch_valid   (ch_valid),
    .ch_sof     (ch_sof),
    .out_clk    (out_clk),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_crc_ok (out_crc_ok),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  frame_source u_source (
    .ch_clk   (ch_clk),
    .ch_soft  (ch_soft),
    .ch_valid (ch_valid),
    .ch_sof   (ch_sof)
  );

  output_monitor u_monitor (
    .clk        (clk),
    .rst_n      (rst_n),
    .out_clk    (out_clk),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_crc_ok (out_crc_ok),
    .irq        (irq),
    .scan_out   (scan_out)
  );

  spi_master u_spi (
    .rst_n      (rst_n),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .miso_probe (miso_probe)
  );

  tap_driver u_tap (
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .trst_n    (trst_n),
    .tdo       (tdo),
    .tdo_probe (tdo_probe)
  );

  // Both resets fall at 0.5 ns rather than start low, so that every
  // asynchronous reset sees an edge whatever the simulator's start values.
  initial begin
    #0.5;
    if (test_name != "resets") begin
      rst_n = 1'b0;
    end
  end

  // RUN CONTROL
  string       test_name = "workload";
  int unsigned seed = 1;
  real         watchdog_us;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($urandom(seed));
    u_monitor.clk_period_ns = clk_period_ns;
    $display("NOTE  run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);
    u_source.load_vectors();
    u_monitor.load_vectors();

    case (test_name)
      "workload":   watchdog_us = 2000.0;
      "resets":     watchdog_us = 9000.0;
      "spi":        watchdog_us = 3000.0;
      "tap":        watchdog_us = 600.0;
      "bist":       watchdog_us = 3000.0;
      "bist_fault": watchdog_us = 300.0;
      "bist_end":   watchdog_us = 12000.0;
      "badinput":   watchdog_us = 4000.0;
      "iterations": watchdog_us = 4000.0;
      "bist_busy":  watchdog_us = 8000.0;
      default: begin
        fail($sformatf("unknown run +test=%s", test_name));
        watchdog_us = 1.0;
      end
    endcase

    case (test_name)
      "workload":   test_workload();
      "resets":     test_resets();
      "spi":        test_spi();
      "tap":        test_tap();
      "bist":       test_bist();
      "bist_fault": test_bist_fault();
      "bist_end":   test_bist_end();
      "badinput":   test_badinput();
      "iterations": test_iterations();
      "bist_busy":  test_bist_busy();
      default: ;
    endcase
    finish_bench("");
  end

  initial begin
    wait (watchdog_us > 0.0);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
    finish_bench("watchdog");
  end

  initial begin
    wait (error_count >= ERROR_LIMIT);
    finish_bench("error limit");
  end

  task automatic finish_bench(input string reason);
    if (reason != "") begin
      note($sformatf("run stopped: %s", reason));
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  // WAITS
  `define BENCH_WAIT(condition, timeout_ns, message) \
    begin \
      real wait_deadline; \
      wait_deadline = $realtime + (timeout_ns); \
      while (!(condition) && $realtime < wait_deadline) begin \
        #50.0; \
      end \
      if (!(condition)) begin \
        fail(message); \
      end \
    end

  function automatic real cycles_ns(input real cycles);
    return cycles * clk_period_ns;
  endfunction

  // RESETS
  task automatic power_up();
    #61.3;
    u_tap.set_trst(1'b1);
    #196.0;
    rst_n = 1'b1;
  endtask

  task automatic pulse_reset();
    rst_n = 1'b0;
    #(RESET_LENGTH_NS);
    rst_n = 1'b1;
  endtask

  // REGISTERS
  task automatic check_register(input logic [6:0] address, input logic [15:0] mask,
                                input logic [15:0] expected, input string what);
    logic [15:0] value;

    u_spi.read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %02h reads %04h, expected %04h under mask %04h",
                     what, address, value, expected, mask));
    end
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] value);
    u_spi.read(address, value);
  endtask

  // irq follows IRQ_STATUS and IRQ_ENABLE within a few clk cycles.
  task automatic check_irq(input logic expected, input string what);
    #(cycles_ns(8));
    if (irq !== expected) begin
      fail($sformatf("%s: irq %b, expected %b", what, irq, expected));
    end
  endtask

  // FRAMES
  bit sender_done;

  task automatic send_expected(input int frame, input int variant, input int gap_count, input bit sof_in_gaps);
    u_monitor.expect_frame(frame, variant);
    u_source.send_frame(frame, gap_count, sof_in_gaps);
    if (!u_source.stop) begin
      u_monitor.note_last_symbol(u_source.last_taken_time);
    end
  endtask

  task automatic stop_sender();
    u_source.stop = 1'b1;
    `BENCH_WAIT(!u_source.busy, 200.0, "frame source did not stop")
    u_source.stop = 1'b0;
  endtask

  task automatic wait_frames(input int count, input real timeout_cycles, input string what);
    `BENCH_WAIT(u_monitor.frames_received >= count, cycles_ns(timeout_cycles),
                $sformatf("%s: %0d of %0d frames out after %0.0f clk cycles", what,
                          u_monitor.frames_received, count, timeout_cycles))
  endtask

  // Wait for symbol index of the frame being sent, at the falling edge of
  // ch_clk before the edge that takes it.
  task automatic wait_symbol(input int index, input real timeout_ns);
    real deadline;

    deadline = $realtime + timeout_ns;
    while (u_source.current_symbol != index && $realtime < deadline) begin
      @(negedge ch_clk);
    end
    if (u_source.current_symbol != index) begin
      fail($sformatf("symbol %0d never reached the pins", index));
    end
  endtask

  // BIST
  task automatic wait_bist_done(input real timeout_cycles);
    logic [15:0] result;
    real         deadline;

    deadline = $realtime + cycles_ns(timeout_cycles);
    result = '0;
    while (!result[BIST_DONE] && $realtime < deadline) begin
      read_register(REG_BIST_RESULT, result);
    end
    if (!result[BIST_DONE]) begin
      fail($sformatf("BIST not done after %0.0f clk cycles (BIST_RESULT %04h)", timeout_cycles, result));
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    logic [15:0] decode_value;
    logic [15:0] latency_value;
    int          max_decode;
    real         max_pin_latency;
    real         pin_latency;
    real         previous_last_byte;
    real         last_symbol_ns [4];
    real         frame_period_ns;

    power_up();
    u_spi.write(REG_CTRL, CTRL_ON_SIX);
    check_register(REG_CTRL, 16'hFFFF, CTRL_ON_SIX, "CTRL after enable");

    fork
      begin
        for (int frame = 0; frame < 4; frame++) begin
          send_expected(frame, SIX_ITERATIONS, 0, 1'b0);
          last_symbol_ns[frame] = u_source.last_taken_time;
        end
      end
    join_none

    for (int frame = 0; frame < 4; frame++) begin
      wait_frames(frame + 1, 70000, "workload");
      pin_latency = u_monitor.latency_cycles;
      read_register(REG_DECODE_CYCLES, decode_value);
      read_register(REG_LATENCY_CYCLES, latency_value);
      note($sformatf("frame %0d: DECODE_CYCLES %0d, LATENCY_CYCLES %0d, latency at the pins %0.1f clk cycles",
                     frame, decode_value, latency_value, pin_latency));

      if (decode_value > DECODE_LIMIT_CYCLES || decode_value == 0) begin
        fail($sformatf("frame %0d: DECODE_CYCLES %0d outside 1 to %0d", frame, decode_value, DECODE_LIMIT_CYCLES));
      end
      if (latency_value > LATENCY_LIMIT_CYCLES) begin
        fail($sformatf("frame %0d: LATENCY_CYCLES %0d over %0d", frame, latency_value, LATENCY_LIMIT_CYCLES));
      end
      if (pin_latency > LATENCY_LIMIT_CYCLES) begin
        fail($sformatf("frame %0d: latency at the pins %0.1f over %0d", frame, pin_latency, LATENCY_LIMIT_CYCLES));
      end

      // The 512 bytes follow the end of decoding, 511 out_clk periods apart.
      if (int'(latency_value) < int'(decode_value) + 511 * 4) begin
        fail($sformatf("frame %0d: LATENCY_CYCLES %0d less than DECODE_CYCLES %0d plus 2044", frame,
                       latency_value, decode_value));
      end

      // The pins add the FIFO crossing ahead and three clk cycles from launch
      // to the board's out_clk edge.
      if (pin_latency < real'(latency_value) + 1.0 || pin_latency > real'(latency_value) + 24.0) begin
        fail($sformatf("frame %0d: latency at the pins %0.1f against LATENCY_CYCLES %0d", frame,
                       pin_latency, latency_value));
      end

      check_decode_at_pins(frame, decode_value, last_symbol_ns[frame], u_monitor.first_byte_time);

      if (int'(decode_value) > max_decode) begin
        max_decode = decode_value;
      end
      if (pin_latency > max_pin_latency) begin
        max_pin_latency = pin_latency;
      end

      if (frame == POWER_FRAME) begin
        report_decode_window(decode_value, latency_value, pin_latency, previous_last_byte);
      end
      previous_last_byte = u_monitor.last_byte_time;
    end

    check_register(REG_FRAMES, 16'hFFFF, 16'd4, "FRAMES after the workload");
    check_register(REG_CRC_ERRORS, 16'hFFFF, 16'd0, "CRC_ERRORS after the workload");
    check_register(REG_LOST_FRAMES, 16'hFFFF, 16'd0, "LOST_FRAMES after the workload");
    check_register(REG_IRQ_STATUS, 16'hFFFF, 16'h0001, "IRQ_STATUS after the workload");
    if (irq !== 1'b0) begin
      fail("irq high with IRQ_ENABLE at 0");
    end

    $display("FIGURE decode_cycles %0d", max_decode);
    $display("FIGURE latency_cycles %0d", $rtoi(max_pin_latency + 0.5));

    // FRAME PERIOD
    // The power frame's last symbol to the next frame's, as the pins take
    // them. Back to back, that is one frame of ch_clk periods.
    frame_period_ns = last_symbol_ns[POWER_FRAME + 1] - last_symbol_ns[POWER_FRAME];
    if (frame_period_ns < (FRAME_SYMBOLS - 1) * 2.0 * ch_half_ns
        || frame_period_ns > (FRAME_SYMBOLS + 1) * 2.0 * ch_half_ns) begin
      fail($sformatf("frames %0d and %0d: last symbols %0.3f ns apart, not %0d ch_clk periods", POWER_FRAME,
                     POWER_FRAME + 1, frame_period_ns, FRAME_SYMBOLS));
    end
    $display("FIGURE frame_start_ns %0.3f", last_symbol_ns[POWER_FRAME]);
    $display("FIGURE frame_end_ns %0.3f", last_symbol_ns[POWER_FRAME + 1]);
  endtask

  // DECODE_CYCLES AT THE PINS
  // The pins bound the count from both ends. The last symbol's ch_clk edge
  // leads its exit from the FIFO by one ch_clk period and two to three clk
  // periods, depending on where the write falls in the clk period. The first
  // byte reaches the board a fixed start-up after the last counted cycle,
  // plus up to three cycles while the formatter waits for its out_clk read
  // slot. What is left of the pin interval after the count must lie in that
  // window, which a late synchronizer widens by sync_slack.
  task automatic check_decode_at_pins(input int frame, input int decode_value, input real last_symbol_ns,
                                      input real first_byte_ns);
    real pin_cycles;
    real residual;
    real lowest;
    real highest;

    pin_cycles = (first_byte_ns - last_symbol_ns) / clk_period_ns;
    residual = pin_cycles - real'(decode_value);
    lowest = 2.0 * ch_half_ns / clk_period_ns + real'(CROSSING_SYNC - 1 + FORMATTER_START);
    highest = lowest + 1.0 + real'(READ_SLOT_WAIT + sync_slack);
    note($sformatf("frame %0d: last symbol to first byte %0.2f clk cycles at the pins, %0.2f beyond DECODE_CYCLES",
                   frame, pin_cycles, residual));
    if (residual <= lowest - 0.001 || residual > highest + 0.001) begin
      fail($sformatf("frame %0d: DECODE_CYCLES %0d against %0.2f clk cycles from the last symbol to the first byte at the pins, leaving %0.2f, expected more than %0.2f and at most %0.2f",
                     frame, decode_value, pin_cycles, residual, lowest, highest));
    end
  endtask

  // DECODING WINDOW
  // DECODE_CYCLES and LATENCY_CYCLES both count from the cycle in which the
  // frame's last symbol leaves the input FIFO. In a back-to-back stream the
  // previous frame has left by then, so decoding starts in that cycle, and
  // the launch of byte 511 less the two counts gives both ends of decoding.
  task automatic report_decode_window(input int decode_value, input int latency_value, input real pin_latency,
                                      input real previous_last_byte);
    real launch_time;
    real start_time;
    real end_time;
    real last_symbol_time;
    real first_launch_time;

    launch_time = u_monitor.last_byte_time - cycles_ns(LAUNCH_CYCLES);
    first_launch_time = u_monitor.first_byte_time - cycles_ns(LAUNCH_CYCLES);
    start_time = launch_time - cycles_ns(latency_value);
    end_time = launch_time - cycles_ns(latency_value - decode_value);
    last_symbol_time = u_monitor.last_byte_time - cycles_ns(pin_latency);
    note($sformatf("frame %0d decodes from %0.3f ns to %0.3f ns, last symbol at the pins %0.3f ns",
                   POWER_FRAME, start_time, end_time, last_symbol_time));

    if (previous_last_byte >= start_time) begin
      fail($sformatf("frame %0d: the frame before left at %0.3f ns, after its decoding would start",
                     POWER_FRAME, previous_last_byte));
    end
    if (start_time < last_symbol_time) begin
      fail($sformatf("frame %0d: decoding would start before its last symbol reached the pins", POWER_FRAME));
    end
    if (end_time > first_launch_time) begin
      fail($sformatf("frame %0d: decoding would end after its first byte was launched", POWER_FRAME));
    end

    $display("FIGURE decode_start_ns %0.3f", start_time);
    $display("FIGURE decode_end_ns %0.3f", end_time);
  endtask

  // RESETS
  // Start from random pin levels with rst_n high, then reset at a random time.
  task automatic random_start();
    real reset_time;
    real noise_end;

    scan_in = 8'($urandom);
    reset_time = 400.0 + $urandom_range(2600, 0);
    noise_end = reset_time + $urandom_range(150, 0);
    note($sformatf("random start, rst_n falls at %0.1f ns", reset_time));

    fork
      u_source.send_noise(1000, 1'b1, 1'b1);
      u_spi.random_activity(noise_end);
      begin
        #($urandom_range(140, 60));
        u_tap.set_trst(1'b1);
        u_tap.random_activity(int'(noise_end / tck_period_ns) - 4);
      end
      begin
        #(reset_time - $realtime);
        rst_n = 1'b0;
        #(noise_end - $realtime);
        u_source.stop = 1'b1;
      end
    join
    u_source.stop = 1'b0;

    #(reset_time + RESET_LENGTH_NS - $realtime);
    rst_n = 1'b1;
    scan_in = 8'h00;
  endtask

  // rst_n at a phase of one symbol's way into the FIFO: the offset counts
  // from the ch_clk edge that takes the symbol.
  task automatic reset_at_symbol(input int index, input real offset_ns);
    wait_symbol(index, cycles_ns(70000));
    #(ch_half_ns + offset_ns);
    fork
      pulse_reset();
      stop_sender();
    join
  endtask

  task automatic test_resets();
    logic [15:0] value;
    int          received;
    int          aborted_results;
    int          empty_results;
    int          refused_results;
    int          symbol;
    real         offset;
    string       outcomes;

    // Start state and the earliest accesses after it
    random_start();
    u_spi.write(REG_CTRL, CTRL_ON_SIX);
    u_tap.trst_pulse();
    u_tap.access_after_trst("TAP after a random start");

    // Frame 0 checks the random start, frame 1 is cut in capture
    fork
      begin
        send_expected(0, SIX_ITERATIONS, 0, 1'b0);
        send_expected(1, SIX_ITERATIONS, 0, 1'b0);
      end
    join_none

    // trst_n alone, twice, while frame 0 is captured
    wait_symbol(2000, cycles_ns(20000));
    u_tap.trst_pulse();
    u_tap.access_after_trst("trst_n alone during capture");

    wait_symbol(4000, cycles_ns(20000));
    u_tap.load_ir(IR_BYPASS);
    u_tap.move(1'b1);
    u_tap.move(1'b0);
    u_tap.move(1'b0);
    repeat (10) begin
      u_tap.move(1'b0);
    end
    u_tap.trst_pulse();
    u_tap.access_after_trst("trst_n alone in Shift-DR");

    received = u_monitor.frames_received;
    wait_frames(received + 1, 70000, "frame 0 after a random start");

    // rst_n alone in capture
    reset_at_symbol(6500, 0.0);
    u_spi.write(REG_CTRL, CTRL_ON_SIX);
    check_register(REG_FRAMES, 16'hFFFF, 16'd0, "FRAMES after rst_n in capture");
    check_register(REG_LOST_FRAMES, 16'hFFFF, 16'd0, "LOST_FRAMES after rst_n in capture");

    // Frame 2 checks it, frame 3 is cut while decoding
    sender_done = 1'b0;
    fork
      begin
        send_expected(2, SIX_ITERATIONS, 0, 1'b0);
        send_expected(3, SIX_ITERATIONS, 0, 1'b0);
        sender_done = 1'b1;
      end
    join_none
    wait_frames(received + 2, 70000, "frame 2 after rst_n in capture");
    `BENCH_WAIT(sender_done, 2000.0 * 1000.0, "frame 3 not sent")
    #(cycles_ns(4000));
    check_register(REG_STATUS, 16'h0004, 16'h0004, "STATUS before rst_n in decoding");
    pulse_reset();

    // A ch_sof at the third ch_clk edge after release meets ENABLE at its
    // reset value 0, so it is ignored and not counted.
    fork
      u_spi.write(REG_CTRL, CTRL_ON_SIX);
      begin
        u_source.align_after_edges(2);
        u_source.send_part(0, 0, 64, 1'b1, 0, 1'b0);
      end
    join
    check_register(REG_STATUS, 16'h0001, 16'h0000, "STATUS after a ch_sof with ENABLE 0");

    // Frame 0 checks it, frame 1 is cut during output
    fork
      begin
        send_expected(0, SIX_ITERATIONS, 0, 1'b0);
        send_expected(1, SIX_ITERATIONS, 0, 1'b0);
      end
    join_none
    wait_frames(received + 3, 70000, "frame 0 after rst_n in decoding");
    check_register(REG_LOST_FRAMES, 16'hFFFF, 16'd0, "LOST_FRAMES after a ch_sof with ENABLE 0");
    `BENCH_WAIT(u_monitor.frame_open && u_monitor.byte_index >= 100, cycles_ns(70000),
                "frame 1 output never started")
    pulse_reset();
    if (u_monitor.frames_aborted != 1) begin
      fail($sformatf("%0d frames cut by rst_n during output, expected 1", u_monitor.frames_aborted));
    end

    // Frame 2 checks it, frame 3 is cut in capture by both resets together
    u_spi.write(REG_CTRL, CTRL_ON_SIX);
    fork
      begin
        send_expected(2, SIX_ITERATIONS, 0, 1'b0);
        send_expected(3, SIX_ITERATIONS, 0, 1'b0);
      end
    join_none
    wait_frames(received + 4, 70000, "frame 2 after rst_n during output");
    wait_symbol(6500, cycles_ns(70000));
    rst_n = 1'b0;
    u_tap.set_trst(1'b0);
    fork
      stop_sender();
      #(RESET_LENGTH_NS);
    join
    rst_n = 1'b1;
    u_tap.set_trst(1'b1);
    fork
      u_spi.write(REG_CTRL, CTRL_ON_ONE);
      u_tap.access_after_trst("TAP after both resets");
    join

    // FIFO sweep: rst_n in each clk cycle of a symbol's way through the
    // input register and FIFO, each followed by a frame at one iteration.
    // The check frame of one step is followed by the victim of the next.
    received = u_monitor.frames_received;
    for (int step = 0; step <= FIFO_STEPS; step++) begin
      fork
        begin
          send_expected(step % 4, ONE_ITERATION, 0, 1'b0);
          if (step < FIFO_STEPS) begin
            send_expected((step + 1) % 4, ONE_ITERATION, 0, 1'b0);
          end
        end
      join_none
      wait_frames(received + 1, 70000, $sformatf("check frame of FIFO step %0d", step));
      received = received + 1;
      if (step == FIFO_STEPS) begin
        break;
      end

      symbol = u_source.current_symbol + 40;
      offset = real'(step - 1) * clk_period_ns + $urandom_range(8000, 0) / 1000.0;
      note($sformatf("FIFO step %0d: rst_n %0.3f ns after the edge that takes symbol %0d", step, offset, symbol));
      reset_at_symbol(symbol, offset);
      u_spi.write(REG_CTRL, CTRL_ON_ONE);
    end
    check_register(REG_LOST_FRAMES, 16'hFFFF, 16'd0, "LOST_FRAMES after the FIFO sweep");

    // BIST sweep: rst_n at each clk cycle of the request handshake. Every
    // outcome must leave no run, and a new request must then be accepted.
    u_tap.load_ir(IR_BIST_START);
    for (int step = 0; step < 81; step++) begin
      offset = real'(step) * clk_period_ns;
      fork
        u_tap.request_bist(1'b0);
        begin
          @(u_tap.capture_dr_entered);
          #(offset);
          pulse_reset();
        end
      join
      #1000.0;

      read_register(REG_BIST_RESULT, value);
      if (value[BIST_RUNNING] || value[BIST_DONE] || value[9:0] != 10'd0) begin
        fail($sformatf("BIST sweep step %0d (rst_n %0.1f ns after Capture-DR): BIST_RESULT %04h",
                       step, offset, value));
      end
      if (value[BIST_ABORTED]) begin
        aborted_results++;
        outcomes = {outcomes, "a"};
      end else if (value[BIST_REFUSED]) begin
        refused_results++;
        outcomes = {outcomes, "r"};
      end else begin
        empty_results++;
        outcomes = {outcomes, "."};
      end

      u_tap.request_bist(1'b0);
      request_edge = update_dr_edge;
      request_edge_time = update_dr_edge_time;
      read_register(REG_BIST_RESULT, value);
      if (!value[BIST_RUNNING]) begin
        fail($sformatf("BIST sweep step %0d: request after recovery not running, BIST_RESULT %04h", step, value));
      end
      check_entry_hold($sformatf("BIST sweep step %0d, run after recovery", step));
      pulse_reset();
    end
    note($sformatf("BIST sweep: %0d aborted, %0d refused, %0d with nothing set", aborted_results,
                   refused_results, empty_results));
    note($sformatf("BIST sweep outcomes from Capture-DR on, one clk period apart: %s", outcomes));
    if (aborted_results == 0) begin
      fail("BIST sweep never hit a request still high at the release of rst_n");
    end

    // rst_n of the minimum length halfway through a run, then the final frame
    reset_in_bist_run();

    // Final frame after the sweep
    u_spi.write(REG_CTRL, CTRL_ON_SIX);
    received = u_monitor.frames_received;
    send_expected(1, SIX_ITERATIONS, 0, 1'b0);
    wait_frames(received + 1, 30000, "frame after the BIST sweep");
    check_register(REG_BIST_RESULT, 16'hFFFF, 16'h0000, "BIST_RESULT after the sweep");
  endtask

  // RESET IN THE MIDDLE OF A RUN
  // rst_n clears every clk register, the collars' BIST_EN with them, so each
  // macro must sample BIST_EN low before rst_n rises again. Afterwards no run
  // is left in the result, the status or the TAP's copy.
  task automatic reset_in_bist_run();
    logic [15:0] value;
    real         reset_fall;
    real         reset_rise;
    real         enable_fall;

    u_tap.load_ir(IR_BIST_START);
    start_bist();
    #(cycles_ns(BIST_ACCEPT_EDGE + BIST_RUN_CYCLES / 2) - ($realtime - request_edge_time));
    check_register(REG_BIST_RESULT, 16'hFFFF, 16'h0001 << BIST_RUNNING, "BIST_RESULT halfway through a run");
    reset_fall = $realtime;
    pulse_reset();
    reset_rise = $realtime;
    note($sformatf("rst_n low for %0.1f ns, %0.0f clk cycles into a BIST run", reset_rise - reset_fall,
                   (reset_fall - request_edge_time) / clk_period_ns - BIST_ACCEPT_EDGE));

    foreach (sram_pins_pkg::macros[index]) begin
      enable_fall = sram_pins_pkg::macros[index].enable_fall;
      if (sram_pins_pkg::macros[index].enable_rise < request_edge_time) begin
        fail($sformatf("rst_n in a run: %s saw no BIST_EN rise in the run", sram_pins_pkg::macros[index].name));
      end else if (enable_fall < reset_fall) begin
        fail($sformatf("rst_n in a run: %s still sampled BIST_EN high when rst_n rose, %0.1f ns after it fell",
                       sram_pins_pkg::macros[index].name, reset_rise - reset_fall));
      end
    end

    #1000.0;
    check_register(REG_BIST_RESULT, 16'hFFFF, 16'h0000, "BIST_RESULT after rst_n in a run");
    check_register(REG_STATUS, 16'hFFFF, 16'h0000, "STATUS after rst_n in a run");
    u_tap.read_bist_status(1'b1, value);
    if (value !== 16'h0000) begin
      fail($sformatf("BIST_STATUS %04h after rst_n in a run, expected 0000", value));
    end
  endtask

  // SPI
  task automatic test_spi();
    logic [15:0] value;
    logic [15:0] ignored;
    logic [15:0] expected_values [REGISTER_COUNT];
    int          received;
    int          trials;
    int          set_count;
    real         edge_time;
    real         offset;
    bit          outcome;

    power_up();

    // A transfer starting 50 ns after rst_n rises is ignored.
    pulse_reset();
    #50.0;
    u_spi.transfer(1'b1, REG_IRQ_ENABLE, 16'h001F, 24, 1'b1, 1'b0, 0.0, ignored);
    check_register(REG_IRQ_ENABLE, 16'hFFFF, 16'h0000, "IRQ_ENABLE after a write started 50 ns after rst_n");

    // Reset values
    expected_values = '{PRODUCT_CODE, CTRL_RESET, 16'h0000, 16'h0000, 16'h0000, 16'h0000,
                        16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, REVISION};
    for (int address = 0; address < REGISTER_COUNT; address++) begin
      check_register(7'(address), 16'hFFFF, expected_values[address], "reset value");
    end

    // Read-only registers ignore writes
    check_read_only_writes(1'b0, "at reset");

    // CTRL and IRQ_ENABLE
    u_spi.write(REG_CTRL, 16'hFFF5);
    check_register(REG_CTRL, 16'hFFFF, 16'h0005, "CTRL after writing FFF5");
    u_spi.write(REG_CTRL, 16'h0000);
    check_register(REG_CTRL, 16'hFFFF, 16'h0004, "CTRL after writing ITERATIONS 0");
    u_spi.write(REG_CTRL, 16'h000F);
    check_register(REG_CTRL, 16'hFFFF, 16'h0005, "CTRL after writing ITERATIONS 7");
    u_spi.write(REG_IRQ_ENABLE, 16'hFFFF);
    check_register(REG_IRQ_ENABLE, 16'hFFFF, 16'h001F, "IRQ_ENABLE after writing FFFF");
    u_spi.write(REG_IRQ_ENABLE, 16'hFFE0);
    check_register(REG_IRQ_ENABLE, 16'hFFFF, 16'h0000, "IRQ_ENABLE after writing FFE0");
    u_spi.write(REG_CTRL, CTRL_RESET);

    // Transfers cut short, and bits past the 24th
    u_spi.transfer(1'b1, REG_CTRL, 16'h0003, 23, 1'b0, 1'b0, 0.0, ignored);
    u_spi.transfer(1'b1, REG_CTRL, 16'h0003, 12, 1'b0, 1'b0, 0.0, ignored);
    u_spi.transfer(1'b1, REG_CTRL, 16'h0003, 1, 1'b0, 1'b0, 0.0, ignored);
    u_spi.transfer(1'b0, REG_ID, 16'h0000, 14, 1'b0, 1'b0, 0.0, ignored);
    check_register(REG_CTRL, 16'hFFFF, CTRL_RESET, "CTRL after writes cut short");
    u_spi.transfer(1'b1, REG_CTRL, 16'h0007, 30, 1'b0, 1'b0, 0.0, ignored);
    check_register(REG_CTRL, 16'hFFFF, 16'h0007, "CTRL after a 30-bit write");
    u_spi.write(REG_CTRL, CTRL_RESET);

    // BIST_DONE and LOST, each with irq only while enabled
    u_spi.write(REG_IRQ_ENABLE, 16'h0001 << IRQ_BIST_DONE);
    u_tap.request_bist(1'b1);
    request_edge = update_dr_edge;
    request_edge_time = update_dr_edge_time;
    check_register(REG_STATUS, 16'h001F, 16'h0010, "STATUS during BIST");
    u_source.send_part(2, 0, 40, 1'b1, 0, 1'b0);
    check_register(REG_IRQ_STATUS, 16'hFFFF, 16'h0001 << IRQ_LOST, "IRQ_STATUS after a ch_sof during BIST");
    check_register(REG_LOST_FRAMES, 16'hFFFF, 16'd1, "LOST_FRAMES after a ch_sof during BIST");
    check_irq(1'b0, "LOST set but not enabled");
    wait_bist_done(15000);
    check_macro_pins("BIST run with a ch_sof during it");
    check_irq(1'b1, "BIST_DONE enabled");
    check_register(REG_IRQ_STATUS, 16'hFFFF, 16'h0014, "IRQ_STATUS after BIST");
    u_spi.write(REG_IRQ_STATUS, 16'h0001 << IRQ_BIST_DONE);
    check_irq(1'b0, "BIST_DONE cleared");
    check_register(REG_IRQ_STATUS, 16'hFFFF, 16'h0004, "IRQ_STATUS after clearing BIST_DONE");
    u_spi.write(REG_IRQ_ENABLE, 16'h0001 << IRQ_LOST);
    check_irq(1'b1, "LOST enabled");
    u_spi.write(REG_IRQ_STATUS, 16'h0001 << IRQ_LOST);
    check_irq(1'b0, "LOST cleared");

    // Frame 4 gives FRAME_DONE and CRC_ERROR. Status is read in each phase,
    // and unused addresses are swept meanwhile.
    u_spi.write(REG_IRQ_ENABLE, 16'h0001 << IRQ_FRAME_DONE);
    u_spi.write(REG_CTRL, CTRL_ON_SIX);
    received = u_monitor.frames_received;
    fork
      send_expected(4, SIX_ITERATIONS, 0, 1'b0);
    join_none
    wait_symbol(100, cycles_ns(2000));
    check_register(REG_STATUS, 16'h001F, 16'h0001, "STATUS during capture");
    for (int address = REGISTER_COUNT; address < 128; address++) begin
      u_spi.write(7'(address), 16'hFFFF);
    end
    `BENCH_WAIT(u_source.busy == 1'b0, cycles_ns(40000), "frame 4 not sent")
    check_register(REG_STATUS, 16'h001F, 16'h0004, "STATUS during decoding");
    `BENCH_WAIT(u_monitor.frame_open, cycles_ns(30000), "frame 4 output never started")
    check_register(REG_STATUS, 16'h001F, 16'h0008, "STATUS during output");
    for (int address = REGISTER_COUNT; address < 128; address++) begin
      check_register(7'(address), 16'hFFFF, 16'h0000, "unused address");
    end
    wait_frames(received + 1, 30000, "frame 4");
    check_register(REG_CTRL, 16'hFFFF, CTRL_ON_SIX, "CTRL after the unused-address writes");
    check_irq(1'b1, "FRAME_DONE enabled");
    check_register(REG_IRQ_STATUS, 16'hFFFF, 16'h0003, "IRQ_STATUS after frame 4");
    check_register(REG_FRAMES, 16'hFFFF, 16'd1, "FRAMES after frame 4");
    check_register(REG_CRC_ERRORS, 16'hFFFF, 16'd1, "CRC_ERRORS after frame 4");
    u_spi.write(REG_IRQ_STATUS, 16'h0001 << IRQ_FRAME_DONE);
    check_irq(1'b0, "FRAME_DONE cleared, CRC_ERROR not enabled");
    u_spi.write(REG_IRQ_ENABLE, 16'h0001 << IRQ_CRC_ERROR);
    check_irq(1'b1, "CRC_ERROR enabled");
    u_spi.write(REG_IRQ_STATUS, 16'h0001 << IRQ_CRC_ERROR);
    check_irq(1'b0, "CRC_ERROR cleared");

    // SHORT_FRAME against clearing writes. The 24th SCLK edge of each clear
    // is moved across the event: early clears must leave the bit set and
    // late ones clear it. The cycle where both meet is not visible at the
    // pins.
    u_spi.write(REG_IRQ_ENABLE, 16'h0001 << IRQ_SHORT_FRAME);
    u_source.send_part(0, 0, 50, 1'b1, 0, 1'b0);
    trials = 31;
    for (int trial = 0; trial < trials; trial++) begin
      offset = -60.0 + real'(trial) * clk_period_ns;
      u_source.align();
      edge_time = u_source.aligned_time - u_source.drive_delay_ns + 90.0 * 2.0 * ch_half_ns;
      fork
        u_spi.write_timed(REG_IRQ_STATUS, 16'h0001 << IRQ_SHORT_FRAME, edge_time + offset);
        begin
          u_source.send_part(0, 50, 89, 1'b0, 0, 1'b0);
          u_source.send_part(0, 0, 1, 1'b1, 0, 1'b0);
        end
      join
      if (u_source.last_taken_time > edge_time + 0.01 || u_source.last_taken_time < edge_time - 0.01) begin
        fail($sformatf("ch_sof taken at %0.3f ns, planned %0.3f ns", u_source.last_taken_time, edge_time));
      end
      #500.0;
      read_register(REG_IRQ_STATUS, value);
      outcome = value[IRQ_SHORT_FRAME];
      if (irq !== outcome) begin
        fail($sformatf("irq %b with SHORT_FRAME %b enabled", irq, outcome));
      end
      if (offset < -50.0 && !outcome) begin
        fail($sformatf("SHORT_FRAME lost to a clear %0.1f ns before the ch_sof edge", -offset));
      end
      if (offset > 170.0 && outcome) begin
        fail($sformatf("SHORT_FRAME still set after a clear %0.1f ns after the ch_sof edge", offset));
      end
      if (outcome) begin
        set_count++;
        u_spi.write(REG_IRQ_STATUS, 16'h0001 << IRQ_SHORT_FRAME);
        check_irq(1'b0, "SHORT_FRAME cleared");
      end
    end
    note($sformatf("SHORT_FRAME against a clear: set in %0d of %0d trials, from -60 ns in steps of one clk period",
                   set_count, trials));
    check_register(REG_LOST_FRAMES, 16'hFFFF, 16'(1 + trials), "LOST_FRAMES after the restarts");

    // Read-only registers ignore writes with their counts non-zero. One more
    // restart sets SHORT_FRAME and ENABLE is cleared after it, so that a
    // write landing on IRQ_STATUS or CTRL changes what they read.
    u_source.send_part(0, 0, 1, 1'b1, 0, 1'b0);
    u_spi.write(REG_CTRL, CTRL_OFF_SIX);
    check_register(REG_IRQ_STATUS, 16'hFFFF, 16'h0001 << IRQ_SHORT_FRAME, "IRQ_STATUS before the read-only writes");
    check_read_only_writes(1'b0, "with counts non-zero");
    check_read_only_writes(1'b1, "with counts non-zero");
  endtask

  // READ-ONLY REGISTERS
  // Every register is read before and after a write to each read-only one,
  // so that a write decoded onto another address shows as well.
  localparam int READ_ONLY_COUNT = 9;
  localparam logic [6:0] READ_ONLY [READ_ONLY_COUNT] = '{REG_ID, REG_STATUS, REG_FRAMES, REG_CRC_ERRORS,
                                                         REG_LOST_FRAMES, REG_DECODE_CYCLES, REG_LATENCY_CYCLES,
                                                         REG_BIST_RESULT, REG_REVISION};

  task automatic check_read_only_writes(input bit complement, input string what);
    logic [15:0] earlier [REGISTER_COUNT];
    logic [15:0] after;
    logic [15:0] pattern;
    string       written;

    for (int address = 0; address < REGISTER_COUNT; address++) begin
      read_register(7'(address), earlier[address]);
    end
    written = "";
    foreach (READ_ONLY[index]) begin
      pattern = complement ? ~earlier[READ_ONLY[index]] : 16'hFFFF;
      u_spi.write(READ_ONLY[index], pattern);
      written = {written, $sformatf(" %02h=%04h", READ_ONLY[index], pattern)};
    end
    for (int address = 0; address < REGISTER_COUNT; address++) begin
      read_register(7'(address), after);
      if (after !== earlier[address]) begin
        fail($sformatf("read-only writes %s (%s): register %02h reads %04h, %04h before them", what, written,
                       address, after, earlier[address]));
      end
    end
  endtask

  // TAP
  task automatic test_tap();
    logic [63:0] pattern;
    logic [63:0] shifted;
    logic [3:0]  captured;
    logic [15:0] value;

    power_up();

    // IDCODE straight from Test-Logic-Reset, then the IR capture value
    u_tap.move(1'b0);
    u_tap.read_idcode(1'b0, "IDCODE after trst_n");
    u_tap.shift_ir(IR_BYPASS, captured);
    if (captured !== IR_CAPTURE) begin
      fail($sformatf("IR captured %b, expected %b", captured, IR_CAPTURE));
    end

    // BYPASS and every unused code: one bit, captures 0
    for (int code = 0; code < 16; code++) begin
      if (code == IR_IDCODE || code == IR_BIST_START || code == IR_BIST_STATUS) begin
        continue;
      end
      u_tap.load_ir(4'(code));
      pattern = {$urandom, $urandom};
      u_tap.shift_dr(12, pattern, 0, shifted);
      if (shifted[0] !== 1'b0 || shifted[11:1] !== pattern[10:0]) begin
        fail($sformatf("IR %b: DR out %03h for %03h in, expected one bit of delay after a captured 0",
                       4'(code), shifted[11:0], pattern[11:0]));
      end
    end

    // BIST_START captures 0, and an update with 0 requests nothing
    u_tap.load_ir(IR_BIST_START);
    u_tap.shift_dr(4, 64'd0, 0, shifted);
    if (shifted[3:0] !== 4'b0000) begin
      fail($sformatf("BIST_START DR out %b, expected 0000", shifted[3:0]));
    end
    check_register(REG_BIST_RESULT, 16'hFFFF, 16'h0000, "BIST_RESULT after BIST_START updated with 0");
    check_register(REG_STATUS, 16'hFFFF, 16'h0000, "STATUS after BIST_START updated with 0");

    // BIST_STATUS captures BIST_RESULT and updates nothing
    u_tap.read_bist_status(1'b1, value);
    if (value !== 16'h0000) begin
      fail($sformatf("BIST_STATUS %04h after reset, expected 0000", value));
    end
    u_tap.shift_dr(16, 64'hA5A5, 0, shifted);
    u_tap.read_bist_status(1'b0, value);
    if (value !== 16'h0000) begin
      fail($sformatf("BIST_STATUS %04h after shifting A5A5 through it", value));
    end

    // IDCODE through Pause-DR
    u_tap.load_ir(IR_IDCODE);
    u_tap.shift_dr(32, 64'd0, 13, shifted);
    if (shifted[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE through Pause-DR %08h", shifted[31:0]));
    end

    // Five TMS ones from Shift-DR select IDCODE again
    u_tap.load_ir(IR_BYPASS);
    u_tap.move(1'b1);
    u_tap.move(1'b0);
    u_tap.move(1'b0);
    u_tap.move(1'b0);
    u_tap.reset_by_tms();
    u_tap.read_idcode(1'b0, "IDCODE after a TMS reset");

    // trst_n in Shift-IR, and an access from the first edge after it
    u_tap.move(1'b1);
    u_tap.move(1'b1);
    u_tap.move(1'b0);
    u_tap.move(1'b0);
    u_tap.move(1'b0);
    u_tap.trst_pulse();
    u_tap.access_after_trst("IDCODE after trst_n in Shift-IR");

    // spi_miso around transfers while the TAP sits idle
    for (int count = 0; count < 3; count++) begin
      check_register(REG_ID, 16'hFFFF, PRODUCT_CODE, "ID");
    end
    #(5.0 * tck_period_ns);
  endtask

  // BIST
  task automatic test_bist();
    logic [15:0] value;
    int          received;
    real         request_time;
    real         duration;
    real         offset;
    int          aborted_results;

    power_up();
    u_spi.write(REG_IRQ_ENABLE, 16'h0001 << IRQ_BIST_DONE);

    // A run from idle, polled through the TAP
    u_tap.request_bist(1'b1);
    request_time = u_tap.update_dr_time;
    request_edge = update_dr_edge;
    request_edge_time = update_dr_edge_time;
    check_register(REG_STATUS, 16'h001F, 16'h0010, "STATUS during BIST");
    check_register(REG_BIST_RESULT, 16'hFFFF, 16'h0001 << BIST_RUNNING, "BIST_RESULT during BIST");
    u_tap.load_ir(IR_BIST_STATUS);
    value = '0;
    while (!value[BIST_DONE] && $realtime < request_time + cycles_ns(15000)) begin
      u_tap.read_bist_status(1'b0, value);
    end
    duration = ($realtime - request_time) / clk_period_ns;
    note($sformatf("BIST done within %0.0f clk cycles of Update-DR, BIST_STATUS %04h", duration, value));
    if (value !== 16'h0001 << BIST_DONE) begin
      fail($sformatf("BIST_STATUS %04h at the end of a run, expected %04h", value, 16'h0001 << BIST_DONE));
    end
    if (duration < 10000.0 || duration > 12000.0) begin
      fail($sformatf("BIST took about %0.0f clk cycles, expected about 10,300", duration));
    end
    check_register(REG_BIST_RESULT, 16'hFFFF, 16'h0001 << BIST_DONE, "BIST_RESULT after a run");
    check_register(REG_STATUS, 16'h001F, 16'h0000, "STATUS after BIST");
    check_irq(1'b1, "BIST_DONE enabled");
    report_bist_window(request_time);
    check_register(REG_IRQ_STATUS, 16'hFFFF, 16'h0001 << IRQ_BIST_DONE, "IRQ_STATUS after BIST");
    u_spi.write(REG_IRQ_STATUS, 16'h0001 << IRQ_BIST_DONE);
    check_irq(1'b0, "BIST_DONE cleared");

    // trst_n during a run, and channel input dropped whatever ENABLE holds
    u_tap.request_bist(1'b1);
    request_edge = update_dr_edge;
    request_edge_time = update_dr_edge_time;
    u_tap.trst_pulse();
    u_tap.access_after_trst("IDCODE after trst_n during BIST");
    check_register(REG_STATUS, 16'h0010, 16'h0010, "STATUS after trst_n during BIST");
    u_source.send_part(3, 0, 64, 1'b1, 0, 1'b0);
    u_spi.write(REG_CTRL, CTRL_ON_SIX);
    u_source.send_part(3, 0, 64, 1'b1, 0, 1'b0);
    check_register(REG_LOST_FRAMES, 16'hFFFF, 16'd2, "LOST_FRAMES after two ch_sof during BIST");
    check_register(REG_IRQ_STATUS, 16'h0001 << IRQ_LOST, 16'h0001 << IRQ_LOST, "IRQ_STATUS.LOST during BIST");
    wait_bist_done(15000);
    check_macro_pins("BIST run with trst_n during it");
    check_register(REG_BIST_RESULT, 16'hFFFF, 16'h0001 << BIST_DONE, "BIST_RESULT after trst_n during the run");
    u_tap.read_bist_status(1'b1, value);
    if (value !== 16'h0001 << BIST_DONE) begin
      fail($sformatf("BIST_STATUS %04h after trst_n during the run", value));
    end
    check_register(REG_STATUS, 16'h001F, 16'h0000, "STATUS after the second run");
    u_spi.write(REG_CTRL, CTRL_OFF_SIX);

    // A start while rst_n is low is refused on the TCK side
    rst_n = 1'b0;
    #300.0;
    u_tap.request_bist(1'b1);
    u_tap.read_bist_status(1'b1, value);
    if (!value[BIST_REFUSED] || value[BIST_RUNNING]) begin
      fail($sformatf("BIST_STATUS %04h after a request during rst_n, expected refused", value));
    end
    rst_n = 1'b1;
    #1000.0;
    check_register(REG_BIST_RESULT, 16'hFFFF, 16'h0000, "BIST_RESULT after a request during rst_n");
    check_register(REG_STATUS, 16'h001F, 16'h0000, "STATUS after a request during rst_n");

    // rst_n around Update-DR, half a clk period apart. Where the request is
    // already high and not yet taken by the clk side, it ends aborted.
    u_tap.load_ir(IR_BIST_START);
    for (int trial = 0; trial < 16; trial++) begin
      offset = 3.0 * tck_period_ns + 20.0 + real'(trial) * clk_period_ns / 2.0;
      fork
        u_tap.request_bist(1'b0);
        begin
          @(u_tap.capture_dr_entered);
          #(offset);
          pulse_reset();
        end
      join
      #1000.0;
      read_register(REG_BIST_RESULT, value);
      if (value != 16'h0000 && value != 16'h0001 << BIST_ABORTED) begin
        fail($sformatf("BIST_RESULT %04h after rst_n %0.2f ns after Capture-DR", value, offset));
      end
      if (value[BIST_ABORTED]) begin
        aborted_results++;
      end
    end
    note($sformatf("rst_n around Update-DR: %0d of 16 requests aborted", aborted_results));
    if (aborted_results == 0) begin
      fail("no request was aborted by rst_n around Update-DR");
    end
    check_register(REG_STATUS, 16'h001F, 16'h0000, "STATUS after the aborted requests");

    // A new request runs to the end
    u_tap.request_bist(1'b0);
    request_edge = update_dr_edge;
    request_edge_time = update_dr_edge_time;
    wait_bist_done(15000);
    check_macro_pins("BIST run after the aborted requests");
    check_register(REG_BIST_RESULT, 16'hFFFF, 16'h0001 << BIST_DONE, "BIST_RESULT after the run that follows an abort");

    // Starts refused in each phase of traffic. done stays 1 from the last
    // run, since an accepted request would clear it.
    u_spi.write(REG_CTRL, CTRL_ON_SIX);
    received = u_monitor.frames_received;
    fork
      send_expected(0, SIX_ITERATIONS, 0, 1'b0);
    join_none

    wait_symbol(1000, cycles_ns(8000));
    refused_request("capture, ENABLE 1");
    u_spi.write(REG_CTRL, CTRL_OFF_SIX);
    wait_symbol(3000, cycles_ns(20000));
    refused_request("capture, ENABLE 0");

    `BENCH_WAIT(u_source.busy == 1'b0, cycles_ns(40000), "frame 0 not sent")
    #(cycles_ns(200));
    read_register(REG_STATUS, value);
    note($sformatf("STATUS %04h after the frame completed with ENABLE 0", value));
    if (!value[STATUS_WAITING] && !value[STATUS_DECODE]) begin
      fail($sformatf("STATUS %04h: a complete frame neither waiting nor decoding", value));
    end
    refused_request(value[STATUS_DECODE] ? "decoding, ENABLE 0" : "frame waiting, ENABLE 0");
    if (!value[STATUS_DECODE]) begin
      u_spi.write(REG_CTRL, CTRL_ON_SIX);
      u_spi.write(REG_CTRL, CTRL_OFF_SIX);
      check_register(REG_STATUS, 16'h0004, 16'h0004, "STATUS after ENABLE let the waiting frame go");
      refused_request("decoding, ENABLE 0");
    end

    `BENCH_WAIT(u_monitor.frame_open, cycles_ns(30000), "frame 0 output never started")
    refused_request("output, ENABLE 0");
    wait_frames(received + 1, 10000, "frame 0 after BIST");
    check_register(REG_STATUS, 16'h001F, 16'h0000, "STATUS after frame 0");
    u_spi.write(REG_CTRL, CTRL_ON_SIX);
    refused_request("gap between frames, ENABLE 1");
    check_register(REG_LOST_FRAMES, 16'hFFFF, 16'd0, "LOST_FRAMES after the refusals");
  endtask

  // BIST WINDOW
  // The request takes effect at the falling edge of TCK in Update-DR, and
  // BIST_DONE raises irq at the end of the run. The window between them holds
  // every March C- cycle and the few cycles of the handshake and the
  // interrupt on either side.
  real    irq_rise_time = -1.0;
  longint clk_edges;
  longint update_dr_edge;
  longint request_edge;    // update_dr_edge of the last BIST_START
  longint irq_rise_edge;
  real    clk_edge_time;
  real    update_dr_edge_time;
  real    request_edge_time;

  always @(posedge clk) begin
    clk_edges++;
    clk_edge_time = $realtime;
  end

  always @(u_tap.update_dr_falling) begin
    update_dr_edge = clk_edges;
    update_dr_edge_time = clk_edge_time;
  end

  // The rising edge of TCK at which a BIST_START with 1 entered Update-DR,
  // kept from its request_bist.
  real request_rise_time;

  task automatic start_bist();
    u_tap.request_bist(1'b0);
    request_rise_time = u_tap.update_dr_time;
    request_edge = update_dr_edge;
    request_edge_time = update_dr_edge_time;
  endtask

  always @(posedge irq) begin
    irq_rise_time = $realtime;
    irq_rise_edge = clk_edges;
  end

  // In simulation a synchronizer never needs its extra edge, since no TCK
  // edge meets a clk edge, so irq must rise at exactly this edge. A
  // +sync_slack=1 allows the extra edge, for synchronizer models that
  // resolve late at random.
  int sync_slack;

  initial begin
    void'($value$plusargs("sync_slack=%d", sync_slack));
  end

  localparam int BIST_IRQ_EDGE = BIST_ACCEPT_EDGE + BIST_RUN_CYCLES + 1;

  function automatic bit bist_length_ok(output int edges);
    edges = int'(irq_rise_edge - request_edge);
    return edges >= BIST_IRQ_EDGE && edges <= BIST_IRQ_EDGE + sync_slack;
  endfunction

  task automatic check_bist_length(input string what);
    int edges;

    if (!bist_length_ok(edges)) begin
      fail($sformatf("%s: irq rose at clk edge %0d after the falling edge of TCK in Update-DR, expected %0d (run of %0d cycles accepted at edge %0d)",
                     what, edges, BIST_IRQ_EDGE, BIST_RUN_CYCLES, BIST_ACCEPT_EDGE));
    end
  endtask

  task automatic report_bist_window(input real request_time);
    real start_time;
    real window_cycles;

    start_time = request_time + tck_period_ns / 2.0;
    window_cycles = (irq_rise_time - start_time) / clk_period_ns;
    note($sformatf("BIST runs from %0.3f ns to %0.3f ns, %0.1f clk cycles, irq at clk edge %0d", start_time,
                   irq_rise_time, window_cycles, irq_rise_edge - request_edge));
    check_bist_length("first BIST run");
    check_macro_pins("first BIST run");

    $display("FIGURE bist_start_ns %0.3f", start_time);
    $display("FIGURE bist_end_ns %0.3f", irq_rise_time);
  endtask

  // BIST_EN AT THE MACROS
  // The SRAM models record the clock edges at which each macro first samples
  // BIST_EN high and low again, and its BIST accesses in between. They are
  // counted here from the edge that accepted the request.
  function automatic int run_edge(input real sample_time);
    if (sample_time < request_edge_time) begin
      return -1;
    end
    return $rtoi((sample_time - request_edge_time) / clk_period_ns + 0.5) - BIST_ACCEPT_EDGE;
  endfunction

  // A synchronizer that resolves late moves the whole run by its slack.
  function automatic int run_shift();
    int first;

    if (sram_pins_pkg::macros.size() > 0) begin
      first = run_edge(sram_pins_pkg::macros[0].first_access) - BIST_FIRST_ACCESS_EDGE;
      if (first > 0 && first <= sync_slack) begin
        return first;
      end
    end
    return 0;
  endfunction

  task automatic check_macro_pins(input string what);
    sram_pins_pkg::macro_record_t record;
    int shift;
    int rise;
    int fall;
    int first;
    int expected_accesses;

    if (sram_pins_pkg::macros.size() != BIST_MACROS) begin
      fail($sformatf("%s: %0d SRAM models found, expected %0d", what, sram_pins_pkg::macros.size(), BIST_MACROS));
    end
    shift = run_shift();

    foreach (sram_pins_pkg::macros[index]) begin
      record = sram_pins_pkg::macros[index];
      rise  = run_edge(record.enable_rise) - shift - 1;
      fall  = run_edge(record.enable_fall) - shift - 1;
      first = run_edge(record.first_access) - shift;
      expected_accesses = record.ports * record.words * 10;
      if (record.enable_rise < request_edge_time) begin
        fail($sformatf("%s: %s saw no BIST_EN rise in the run", what, record.name));
        continue;
      end
      if (rise != BIST_EN_RISE_EDGE) begin
        fail($sformatf("%s: %s: BIST_EN rose after clk edge %0d of the run, expected %0d",
                       what, record.name, rise, BIST_EN_RISE_EDGE));
      end
      if (record.enable_fall < record.enable_rise) begin
        fail($sformatf("%s: %s: BIST_EN still high at the end of the run", what, record.name));
      end else if (fall != BIST_EN_FALL_EDGE) begin
        fail($sformatf("%s: %s: BIST_EN fell after clk edge %0d of the run, expected %0d",
                       what, record.name, fall, BIST_EN_FALL_EDGE));
      end
      if (first != BIST_FIRST_ACCESS_EDGE) begin
        fail($sformatf("%s: %s: first BIST access at clk edge %0d of the run, expected %0d",
                       what, record.name, first, BIST_FIRST_ACCESS_EDGE));
      end
      if (record.accesses != expected_accesses) begin
        fail($sformatf("%s: %s: %0d BIST accesses, expected %0d", what, record.name, record.accesses,
                       expected_accesses));
      end
      if (record.functional_accesses != 0) begin
        fail($sformatf("%s: %s: MEN high at %0d clock edges with BIST_EN high", what, record.name,
                       record.functional_accesses));
      end
      check_hold(what, index, 1'b1, shift);
      if (record.enable_fall >= record.enable_rise) begin
        check_hold(what, index, 1'b0, shift);
      end
    end
  endtask

  // ENABLE HOLD AT THE MACROS
  // Around each BIST_EN change the collar holds every enable of its macro at
  // 0: functional MEN, REN and WEN and their BIST counterparts, on each port.
  // The models keep the pins that each macro sampled at the edges around its
  // last BIST_EN rise and fall, and every edge of the window, counted from
  // the accepting edge, must have been kept with all of them at 0.
  task automatic check_hold(input string what, input int index, input bit entry, input int shift);
    string                        name;
    string                        window;
    string                        high;
    int                           first_edge;
    int                           last_edge;
    int                           kept;
    int                           found;
    realtime                      edge_time;
    sram_pins_pkg::enable_pins_t  pins;

    name       = sram_pins_pkg::macros[index].name;
    window     = entry ? "entry" : "exit";
    first_edge = entry ? BIST_HOLD_ENTRY_FIRST : BIST_HOLD_EXIT_FIRST;
    last_edge  = entry ? BIST_HOLD_ENTRY_LAST : BIST_HOLD_EXIT_LAST;
    kept       = entry ? sram_pins_pkg::rise_kept[index] : sram_pins_pkg::fall_kept[index];

    for (int wanted = first_edge; wanted <= last_edge; wanted++) begin
      found = -1;
      for (int slot = 0; slot < kept; slot++) begin
        edge_time = entry ? sram_pins_pkg::rise_edges[index][slot] : sram_pins_pkg::fall_edges[index][slot];
        if (run_edge(edge_time) - shift == wanted) begin
          found = slot;
          pins = entry ? sram_pins_pkg::rise_pins[index][slot] : sram_pins_pkg::fall_pins[index][slot];
        end
      end
      if (found < 0) begin
        fail($sformatf("%s: %s: clk edge %0d of the run (%s hold) not seen at the macro around BIST_EN",
                       what, name, wanted, window));
        continue;
      end
      if (pins !== '0) begin
        high = "";
        for (int pin = 0; pin < sram_pins_pkg::ENABLE_PINS; pin++) begin
          if (pins[pin] !== 1'b0) begin
            high = {high, high == "" ? "" : ", ", sram_pins_pkg::ENABLE_NAMES[pin], $sformatf("=%b", pins[pin])};
          end
        end
        fail($sformatf("%s: %s: %s at clk edge %0d of the run, inside the %s hold (edges %0d to %0d) where every enable must be 0",
                       what, name, high, wanted, window, first_edge, last_edge));
      end
    end
  endtask

  // The entry hold alone, for a run that a reset cuts short
  task automatic check_entry_hold(input string what);
    int shift;

    shift = run_shift();
    foreach (sram_pins_pkg::macros[index]) begin
      if (sram_pins_pkg::macros[index].enable_rise < request_edge_time) begin
        fail($sformatf("%s: %s saw no BIST_EN rise in the run", what, sram_pins_pkg::macros[index].name));
        continue;
      end
      check_hold(what, index, 1'b1, shift);
    end
  endtask

  task automatic refused_request(input string phase);
    logic [15:0] value;

    u_tap.request_bist(1'b1);
    #1000.0;
    read_register(REG_BIST_RESULT, value);
    if (!value[BIST_REFUSED] || value[BIST_RUNNING] || !value[BIST_DONE]) begin
      fail($sformatf("BIST start during %s: BIST_RESULT %04h, expected refused with the last result kept",
                     phase, value));
    end else begin
      note($sformatf("BIST start refused during %s", phase));
    end
  endtask

  // BIST WITH A STUCK BIT
  // The SRAM models hold one DOUT bit at 0 in every macro of each type named
  // by a +sram_fault_* plusarg, so exactly those types' fail bits must rise.
  function automatic logic [9:0] faulty_macros();
    logic [9:0] faulty;
    string      setting;

    faulty = '0;
    if ($value$plusargs("sram_fault_2p_256x32=%s", setting)) begin
      faulty |= SURVIVOR_MACROS;
    end
    if ($value$plusargs("sram_fault_2p_512x32=%s", setting)) begin
      faulty |= EXTRINSIC_MACROS;
    end
    if ($value$plusargs("sram_fault_1p_512x64=%s", setting)) begin
      faulty |= CHANNEL_MACROS;
    end
    if (faulty == '0) begin
      fail("no +sram_fault_* plusarg names a macro type to break");
    end
    return faulty;
  endfunction

  task automatic test_bist_fault();
    logic [15:0] value;
    logic [15:0] expected;
    real         request_time;

    expected = {6'd0, faulty_macros()} | (16'h0001 << BIST_DONE);

    power_up();
    u_tap.request_bist(1'b1);
    request_time = u_tap.update_dr_time;
    request_edge = update_dr_edge;
    request_edge_time = update_dr_edge_time;
    u_tap.load_ir(IR_BIST_STATUS);
    value = '0;
    while (!value[BIST_DONE] && $realtime < request_time + cycles_ns(15000)) begin
      u_tap.read_bist_status(1'b0, value);
    end
    note($sformatf("BIST with stuck bits: BIST_STATUS %04h, expected %04h", value, expected));
    if (value !== expected) begin
      fail($sformatf("BIST_STATUS %04h after a run with stuck bits, expected %04h", value, expected));
    end
    check_register(REG_BIST_RESULT, 16'hFFFF, expected, "BIST_RESULT after a run with stuck bits");
    check_macro_pins("BIST with stuck bits");
    check_register(REG_STATUS, 16'h001F, 16'h0000, "STATUS after a run with stuck bits");
  endtask

  // BIST END
  // Every run of the sweep reads BIST_STATUS back to back across the end of
  // a BIST run, its train starting one TCK period later than the run before,
  // so that a Capture-DR falls in every TCK period around the end. The sweep
  // is repeated with TCK moved against clk in quarters of a clk period. The
  // extra picosecond keeps TCK edges off clk edges.
  //
  // A read is judged by the rising edges of TCK from the clk edge at which
  // done rises, one clk period before irq. Up to the third it must show
  // running alone, and from the fourth the final word.
  localparam int END_PHASES = 4;
  localparam int END_MARGIN = 30;    // TCK periods of reads ahead of the shortest run
  localparam int END_WINDOW = 10;    // TCK edges on either side of done that every phase must read
  localparam int END_READS  = 64;
  localparam int END_EXTRA  = 8;     // runs to fill gaps left by synchronizers that resolve late

  logic [15:0] end_expected;
  int          end_first_read;
  int          end_first_edge;       // TCK edge of the first read after done, in the last run
  int          end_last_offset;
  int          end_wrong_lengths;
  int          end_wrong_edges;
  bit          end_covered [2 * END_WINDOW + 1];

  function automatic int tck_periods(input real span_ns);
    return $rtoi(span_ns / tck_period_ns + 0.5);
  endfunction

  task automatic align_tck(input real delay_ns);
    tck_align_ns = delay_ns;
    wait (tck_align_ns < 0.0);
  endtask

  task automatic bist_end_run(input int phase, input int offset, input real align_ns);
    logic [15:0] running;
    logic [15:0] wanted;
    logic [15:0] values [END_READS];
    real         captures [END_READS];
    real         request_time;
    real         done_time;
    int          reads;
    int          done_reads;
    int          edge_index;
    int          edges;
    string       reason;

    running = 16'h0001 << BIST_RUNNING;
    end_last_offset = offset;
    align_tck(align_ns);
    u_tap.load_ir(IR_BIST_START);
    u_tap.request_bist(1'b0);
    request_time = u_tap.update_dr_time;
    request_edge = update_dr_edge;
    request_edge_time = update_dr_edge_time;
    u_tap.load_ir(IR_BIST_STATUS);
    while (tck_periods(u_tap.rise_time - request_time) + 3 < end_first_read + offset) begin
      u_tap.move(1'b0);
    end

    // Reads up to two past the first that shows done
    reads = 0;
    done_reads = 0;
    while (done_reads < 2 && reads < END_READS) begin
      u_tap.read_status_chained(done_reads == 1, values[reads], captures[reads]);
      done_reads += values[reads][BIST_DONE];
      reads++;
    end
    `BENCH_WAIT(irq === 1'b1 && irq_rise_time > request_time, cycles_ns(2000),
                $sformatf("BIST end, phase %0d, offset %0d: no irq at the end of the run", phase, offset))
    if (!bist_length_ok(edges)) begin
      end_wrong_lengths++;
      end_wrong_edges = edges;
    end
    check_macro_pins($sformatf("BIST end, phase %0d, offset %0d", phase, offset));
    done_time = irq_rise_time - clk_period_ns;

    for (int index = 0; index < reads; index++) begin
      edge_index = $rtoi($ceil((captures[index] - done_time) / tck_period_ns));
      if (index == 0) begin
        end_first_edge = edge_index;
        if (values[index][BIST_DONE]) begin
          fail($sformatf("BIST end, phase %0d, offset %0d: the first read already shows done, so the sweep starts too late",
                         phase, offset));
        end
      end
      if (edge_index >= -END_WINDOW && edge_index <= END_WINDOW) begin
        end_covered[edge_index + END_WINDOW] = 1'b1;
      end

      wanted = edge_index < BIST_DONE_TAKEN ? running : end_expected;
      if (edge_index < BIST_DONE_TAKEN + sync_slack && values[index] === running) begin
        wanted = running;
      end
      if (values[index] !== wanted) begin
        if (values[index] === end_expected) begin
          reason = "the final word before the fourth TCK edge";
        end else if (values[index][BIST_DONE]) begin
          reason = "done with another word than the final one";
        end else if (edge_index < BIST_DONE_TAKEN) begin
          reason = "running alone";
        end else begin
          reason = "the final word";
        end
        fail($sformatf("BIST end, phase %0d, offset %0d: BIST_STATUS %04h captured at TCK edge %0d after done rose, expected %04h, %s",
                       phase, offset, values[index], edge_index, wanted, reason));
      end
    end

    u_spi.write(REG_IRQ_STATUS, 16'h0001 << IRQ_BIST_DONE);
  endtask

  task automatic test_bist_end();
    real align_ns;
    int  runs;
    int  missed;
    int  gap;
    int  offset;

    end_expected = {6'd0, faulty_macros()} | (16'h0001 << BIST_DONE);
    end_first_read = tck_periods(cycles_ns(MARCH_CYCLES)) - END_MARGIN;
    power_up();
    u_spi.write(REG_IRQ_ENABLE, 16'h0001 << IRQ_BIST_DONE);

    for (int phase = 0; phase < END_PHASES; phase++) begin
      align_ns = 0.001 + real'(phase) * clk_period_ns / 4.0;
      end_covered = '{default: 1'b0};
      end_wrong_lengths = 0;
      runs = 0;
      for (int offset = 0; offset < STATUS_READ_PERIODS; offset++) begin
        bist_end_run(phase, offset, align_ns);
        runs++;
      end

      // A late synchronizer can shift a run by a clk cycle and leave a gap,
      // which a run aimed at it fills.
      for (int extra = 0; extra < END_EXTRA; extra++) begin
        gap = -END_WINDOW - 1;
        foreach (end_covered[index]) begin
          if (!end_covered[index] && gap < -END_WINDOW) begin
            gap = index - END_WINDOW;
          end
        end
        if (gap < -END_WINDOW) begin
          break;
        end
        offset = (gap - end_first_edge + end_last_offset) % STATUS_READ_PERIODS;
        bist_end_run(phase, offset < 0 ? offset + STATUS_READ_PERIODS : offset, align_ns);
        runs++;
      end

      if (end_wrong_lengths > 0) begin
        fail($sformatf("BIST end, phase %0d: irq rose at the wrong clk edge after the falling edge of TCK in Update-DR in %0d runs, the last at edge %0d, expected %0d",
                       phase, end_wrong_lengths, end_wrong_edges, BIST_IRQ_EDGE));
      end
      missed = 0;
      foreach (end_covered[index]) begin
        missed += !end_covered[index];
      end
      note($sformatf("BIST end, phase %0d (TCK %0.3f ns after clk): %0d runs, reads captured at every TCK edge from %0d to %0d around done with %0d missed",
                     phase, align_ns, runs, -END_WINDOW, END_WINDOW, missed));
      if (missed > 0) begin
        fail($sformatf("BIST end, phase %0d: the sweep missed %0d TCK edges around done", phase, missed));
      end
    end
  endtask

  // BIST START DURING A RUN (release 1.1)
  // The TCK side refuses a start while its synchronized running is 1: the
  // request is not raised, BIST_RESULT is left alone, and BIST_STATUS shows
  // running and refused (0x2800) at the next Capture-DR. The run started
  // first goes on to its full length and passing result.
  //
  // Then the falling edge of TCK in Update-DR of a start is swept across
  // the end of a run. Positions count the rising edges of TCK after the clk
  // edge at which done rises, as the interface document does: position j
  // puts the falling edge between rising edges j and j + 1. Up to position
  // 1 the start is refused on the TCK side, and from position 2 it starts a
  // new run (a late synchronizer may move that by sync_slack). TCK is set
  // before each run's end so that its first rising edge after done comes
  // BUSY_PHASE_NS after that clk edge.
  localparam int BUSY_PHASES = 5;
  localparam int BUSY_POSITIONS = 10;
  localparam real BUSY_PHASE_NS [BUSY_PHASES] = '{0.001, 2.171, 4.341, 6.511, 49.999};
  localparam int BUSY_POSITION [BUSY_POSITIONS] = '{-11, -10, -3, -2, -1, 0, 1, 2, 3, 4};
  localparam int BUSY_LAST_REFUSED = 1;
  localparam int BUSY_READS = 2;      // chained BIST_STATUS reads after each start
  localparam int BUSY_POLLS = 6;      // BIST_RESULT reads during the first run

  localparam logic [15:0] BUSY_RUNNING  = 16'h0001 << BIST_RUNNING;
  localparam logic [15:0] BUSY_REFUSED  = (16'h0001 << BIST_RUNNING) | (16'h0001 << BIST_REFUSED);
  localparam logic [15:0] BUSY_PASSED   = 16'h0001 << BIST_DONE;
  localparam logic [15:0] BUSY_FINAL    = (16'h0001 << BIST_DONE) | (16'h0001 << BIST_REFUSED);

  // TCK rising edges at edge_ns and whole TCK periods from it. The low phase
  // of TCK is stretched once, from the next falling edge.
  task automatic align_tck_at(input real edge_ns);
    real    fall_ns;
    real    clk_ns;
    longint delay_ps;

    @(posedge tck);
    fall_ns = $realtime + tck_period_ns / 2.0;
    clk_ns = clk_edge_time;
    while (clk_ns <= fall_ns) begin
      clk_ns += clk_period_ns;
    end
    delay_ps = longint'((edge_ns - clk_ns - tck_period_ns / 2.0) * 1000.0);
    delay_ps = delay_ps % longint'(tck_period_ns * 1000.0);
    if (delay_ps < 0) begin
      delay_ps += longint'(tck_period_ns * 1000.0);
    end
    align_tck(real'(delay_ps) / 1000.0);
  endtask

  // The clk edge at which done of the run started last rises
  function automatic real predicted_done_ns();
    return request_edge_time + real'(BIST_ACCEPT_EDGE + BIST_RUN_CYCLES) * clk_period_ns;
  endfunction

  function automatic int edge_after_done(input real rise_ns, input real done_ns);
    return $rtoi($ceil((rise_ns - done_ns) / tck_period_ns));
  endfunction

  task automatic check_busy_run(input string what);
    check_bist_length(what);
    check_macro_pins(what);
  endtask

  task automatic test_bist_busy();
    logic [15:0] value;
    logic [15:0] wanted;
    logic [15:0] values [BUSY_READS];
    real         captures [BUSY_READS];
    real         done_ns;
    real         start_rise;
    real         target_rise;
    real         first_rise;
    real         new_edge_time;
    longint      new_edge;
    int          position;
    int          capture_edge;
    real         edge_delay;
    string       outcomes;
    bit          refused;
    bit          run_going;
    string       what;

    power_up();
    u_spi.write(REG_IRQ_ENABLE, 16'h0001 << IRQ_BIST_DONE);

    // A run, and a second start once the first handshake has ended
    u_tap.load_ir(IR_BIST_START);
    start_bist();
    first_rise = request_rise_time;
    u_tap.load_ir(IR_BIST_STATUS);
    u_tap.read_bist_status(1'b0, value);
    if (value !== BUSY_RUNNING) begin
      fail($sformatf("BIST busy: BIST_STATUS %04h after the first start, expected %04h", value, BUSY_RUNNING));
    end
    check_register(REG_BIST_RESULT, 16'hFFFF, BUSY_RUNNING, "BIST busy: BIST_RESULT after the first start");
    u_tap.load_ir(IR_BIST_START);
    u_tap.request_bist(1'b0);
    note($sformatf("BIST busy: second start at %0d TCK periods after the first", tck_periods(u_tap.update_dr_time - first_rise)));
    u_tap.load_ir(IR_BIST_STATUS);
    u_tap.read_bist_status(1'b0, value);
    if (value !== BUSY_REFUSED) begin
      fail($sformatf("BIST busy: BIST_STATUS %04h at the Capture-DR after a start during the run, expected %04h (running and refused)",
                     value, BUSY_REFUSED));
    end

    // BIST_RESULT through the run: running alone, never refused
    for (int poll = 0; poll < BUSY_POLLS; poll++) begin
      #(cycles_ns(real'(BIST_RUN_CYCLES) / real'(BUSY_POLLS + 1)));
      read_register(REG_BIST_RESULT, value);
      if (value[BIST_REFUSED]) begin
        fail($sformatf("BIST busy: BIST_RESULT %04h during the run shows refused", value));
      end else if (!value[BIST_DONE] && value !== BUSY_RUNNING) begin
        fail($sformatf("BIST busy: BIST_RESULT %04h during the run, expected %04h", value, BUSY_RUNNING));
      end
    end
    `BENCH_WAIT(irq === 1'b1 && irq_rise_time > first_rise, cycles_ns(2000), "BIST busy: no irq at the end of the first run")
    check_busy_run("BIST busy, first run");
    check_register(REG_BIST_RESULT, 16'hFFFF, BUSY_PASSED, "BIST busy: BIST_RESULT after the run with a refused start");
    u_tap.read_bist_status(1'b0, value);
    if (value !== BUSY_FINAL) begin
      fail($sformatf("BIST busy: BIST_STATUS %04h after the run with a refused start, expected %04h (done, and the TCK side's refusal)",
                     value, BUSY_FINAL));
    end
    check_register(REG_BIST_RESULT, 16'hFFFF, BUSY_PASSED, "BIST busy: BIST_RESULT after reading BIST_STATUS");
    u_spi.write(REG_IRQ_STATUS, 16'h0001 << IRQ_BIST_DONE);

    // Starts swept across the end of a run
    u_tap.load_ir(IR_BIST_START);
    run_going = 1'b0;
    for (int phase = 0; phase < BUSY_PHASES; phase++) begin
      outcomes = "";
      for (int index = 0; index < BUSY_POSITIONS; index++) begin
        position = BUSY_POSITION[index];
        what = $sformatf("BIST busy, phase %0d (TCK %0.3f ns after done), position %0d", phase,
                         BUSY_PHASE_NS[phase], position);
        if (!run_going) begin
          start_bist();
        end
        start_rise = request_rise_time;
        done_ns = predicted_done_ns();
        align_tck_at(done_ns + BUSY_PHASE_NS[phase]);

        // Update-DR falls five TCK periods and a half after the rising edge
        // from which request_bist starts.
        target_rise = done_ns + BUSY_PHASE_NS[phase] + real'(position - 1) * tck_period_ns;
        while (u_tap.rise_time + 5.0 * tck_period_ns < target_rise - 1.0) begin
          u_tap.move(1'b0);
        end

        // The run that ends is judged once its exit has passed the macros,
        // before a start accepted here can reach them.
        fork
          begin
            u_tap.request_bist(1'b0);
            new_edge = update_dr_edge;
            new_edge_time = update_dr_edge_time;
          end
          begin
            @(u_tap.update_dr_falling);
            if ($realtime < done_ns + cycles_ns(9)) begin
              #(done_ns + cycles_ns(9) - $realtime);
            end
            `BENCH_WAIT(irq === 1'b1 && irq_rise_time > start_rise, cycles_ns(2000),
                        $sformatf("%s: no irq at the end of the run", what))
            check_busy_run(what);
          end
        join
        target_rise = u_tap.update_dr_time;
        done_ns = irq_rise_time - clk_period_ns;
        position = edge_after_done(target_rise, done_ns);
        if (position != BUSY_POSITION[index] && sync_slack == 0) begin
          fail($sformatf("%s: Update-DR entered at TCK edge %0d after done, planned %0d", what, position,
                         BUSY_POSITION[index]));
        end
        edge_delay = target_rise - done_ns - real'(position - 1) * tck_period_ns;
        if ((edge_delay < BUSY_PHASE_NS[phase] - 0.0015 || edge_delay > BUSY_PHASE_NS[phase] + 0.0015)
            && sync_slack == 0) begin
          fail($sformatf("%s: first TCK edge %0.3f ns after done, planned %0.3f ns", what, edge_delay,
                         BUSY_PHASE_NS[phase]));
        end

        // BIST_STATUS, and BIST_RESULT after it
        u_tap.load_ir(IR_BIST_STATUS);
        for (int read = 0; read < BUSY_READS; read++) begin
          u_tap.read_status_chained(read == BUSY_READS - 1, values[read], captures[read]);
        end
        read_register(REG_BIST_RESULT, value);
        refused = value !== BUSY_RUNNING;
        if (position > BUSY_LAST_REFUSED && position <= BUSY_LAST_REFUSED + sync_slack) begin
          // either outcome
        end else if (refused != (position <= BUSY_LAST_REFUSED)) begin
          fail($sformatf("%s: start %s, expected %s (BIST_RESULT %04h)", what, refused ? "refused" : "accepted",
                         position <= BUSY_LAST_REFUSED ? "refused on the TCK side" : "accepted as a new run", value));
        end
        wanted = refused ? BUSY_PASSED : BUSY_RUNNING;
        if (value !== wanted) begin
          fail($sformatf("%s: BIST_RESULT %04h after the start, expected %04h", what, value, wanted));
        end
        for (int read = 0; read < BUSY_READS; read++) begin
          capture_edge = edge_after_done(captures[read], done_ns);
          if (!refused) begin
            wanted = BUSY_RUNNING;
          end else if (capture_edge < BIST_DONE_TAKEN) begin
            wanted = BUSY_REFUSED;
          end else if (capture_edge < BIST_DONE_TAKEN + sync_slack && values[read] === BUSY_REFUSED) begin
            wanted = BUSY_REFUSED;
          end else begin
            wanted = BUSY_FINAL;
          end
          if (values[read] !== wanted) begin
            fail($sformatf("%s: BIST_STATUS %04h captured at TCK edge %0d after done, expected %04h", what,
                           values[read], capture_edge, wanted));
          end
        end
        outcomes = {outcomes, $sformatf(" %0d%s", position, refused ? "r" : "a")};
        run_going = !refused;

        u_spi.write(REG_IRQ_STATUS, 16'h0001 << IRQ_BIST_DONE);
        u_tap.load_ir(IR_BIST_START);
        if (run_going) begin
          request_rise_time = target_rise;
          request_edge = new_edge;
          request_edge_time = new_edge_time;
        end
      end
      note($sformatf("BIST busy, phase %0d (first TCK edge %0.3f ns after done): starts at TCK positions%s (r refused, a accepted)",
                     phase, edge_delay, outcomes));
    end

    // The last run, if a start began one
    if (run_going) begin
      `BENCH_WAIT(irq === 1'b1 && irq_rise_time > request_rise_time, cycles_ns(BIST_RUN_CYCLES + 2000),
                  "BIST busy: no irq at the end of the last run")
      check_busy_run("BIST busy, last run");
      check_register(REG_BIST_RESULT, 16'hFFFF, BUSY_PASSED, "BIST busy: BIST_RESULT after the last run");
    end

    refusals_in_traffic();
  endtask

  // STARTS DURING TRAFFIC
  // With CTRL.ENABLE at 1 the clk side refuses every start, while frames are
  // captured, decoded and sent and once they have left. Its refusal keeps
  // the last run's result, so both views read 0x0C00, no macro sees BIST_EN
  // rise, and both frames leave bit-exact.
  task automatic refusal_in_traffic(input string phase, input logic [15:0] status_mask,
                                    input logic [15:0] status_expected);
    logic [15:0] value;

    check_register(REG_STATUS, status_mask, status_expected, $sformatf("BIST busy: STATUS %s", phase));
    u_tap.request_bist(1'b1);
    u_tap.read_bist_status(1'b1, value);
    if (value !== BUSY_FINAL) begin
      fail($sformatf("BIST busy: BIST_STATUS %04h after a start %s, expected %04h (refused by the clk side, last result kept)",
                     value, phase, BUSY_FINAL));
    end
    check_register(REG_BIST_RESULT, 16'hFFFF, BUSY_FINAL, $sformatf("BIST busy: BIST_RESULT after a start %s", phase));
  endtask

  task automatic refusals_in_traffic();
    int  received;
    real traffic_start;

    check_register(REG_BIST_RESULT, 16'hFFFF, BUSY_PASSED, "BIST busy: BIST_RESULT before the traffic");
    u_spi.write(REG_CTRL, CTRL_ON_SIX);
    received = u_monitor.frames_received;
    traffic_start = $realtime;
    fork
      begin
        send_expected(0, SIX_ITERATIONS, 0, 1'b0);
        send_expected(1, SIX_ITERATIONS, 0, 1'b0);
      end
    join_none

    // Frame 0 decodes while frame 1 arrives, then leaves, then frame 1 decodes
    wait_symbol(FRAME_SYMBOLS - 1, cycles_ns(40000));
    wait_symbol(2000, cycles_ns(40000));
    refusal_in_traffic("while frame 0 decodes and frame 1 arrives", 16'h001F, 16'h0005);
    `BENCH_WAIT(u_monitor.frame_open, cycles_ns(30000), "BIST busy: frame 0 output never started")
    refusal_in_traffic("while frame 0 leaves and frame 1 arrives", 16'h001F, 16'h0009);
    `BENCH_WAIT(!u_source.busy, cycles_ns(40000), "BIST busy: frame 1 not sent")
    #(cycles_ns(100));
    refusal_in_traffic("while frame 1 decodes", 16'h001F, 16'h0004);
    wait_frames(received + 2, 30000, "BIST busy: frames 0 and 1 with refused starts");
    refusal_in_traffic("after the frames with ENABLE 1", 16'h001F, 16'h0000);

    foreach (sram_pins_pkg::macros[index]) begin
      if (sram_pins_pkg::macros[index].enable_rise > traffic_start) begin
        fail($sformatf("BIST busy: %s saw BIST_EN rise at %0.3f ns during the traffic",
                       sram_pins_pkg::macros[index].name, sram_pins_pkg::macros[index].enable_rise));
      end
    end
    check_register(REG_FRAMES, 16'hFFFF, 16'd2, "BIST busy: FRAMES after the traffic");
    check_register(REG_LOST_FRAMES, 16'hFFFF, 16'd0, "BIST busy: LOST_FRAMES after the traffic");
    check_register(REG_BIST_RESULT, 16'hFFFF, BUSY_FINAL, "BIST busy: BIST_RESULT after the traffic");
  endtask

  // BAD INPUT
  task automatic test_badinput();
    logic [15:0] value;
    int          received;

    power_up();
    u_spi.write(REG_CTRL, CTRL_ON_SIX);
    received = u_monitor.frames_received;

    // Symbols before any ch_sof, a frame cut short, two one-symbol frames,
    // then frame 0 with random gaps and ch_sof in the gaps
    u_source.send_noise(50, 1'b0, 1'b0);
    u_source.send_part(0, 0, 1000, 1'b1, 0, 1'b0);
    u_source.send_part(0, 0, 1, 1'b1, 0, 1'b0);
    u_source.send_part(0, 0, 1, 1'b1, 0, 1'b0);
    send_expected(0, SIX_ITERATIONS, 40, 1'b1);
    u_source.send_noise(40, 1'b0, 1'b0);
    check_register(REG_LOST_FRAMES, 16'hFFFF, 16'd3, "LOST_FRAMES after three restarts");
    check_register(REG_IRQ_STATUS, 16'h0001 << IRQ_SHORT_FRAME, 16'h0001 << IRQ_SHORT_FRAME,
                   "IRQ_STATUS.SHORT_FRAME after restarts");

    // Frame 4 fails its CRC and frame 5 follows at once
    send_expected(4, SIX_ITERATIONS, 0, 1'b0);
    send_expected(5, SIX_ITERATIONS, 0, 1'b0);
    wait_frames(received + 2, 10000, "frames 0 and 4");
    check_register(REG_CRC_ERRORS, 16'hFFFF, 16'd1, "CRC_ERRORS after frame 4");
    check_register(REG_IRQ_STATUS, 16'h0001 << IRQ_CRC_ERROR, 16'h0001 << IRQ_CRC_ERROR,
                   "IRQ_STATUS.CRC_ERROR after frame 4");

    // Overrun: frame 1 decodes while frame 2 arrives at twice the channel
    // rate and waits, so no buffer is free for frame 3. The rate is above
    // the channel clock's, because at 28.8 MHz a frame takes longer to
    // arrive than a decode and its output.
    send_expected(1, SIX_ITERATIONS, 0, 1'b0);
    wait_frames(received + 3, 30000, "frame 5");
    u_source.drive_delay_ns = 3.0;
    ch_half_ns = clk_period_ns;
    send_expected(2, SIX_ITERATIONS, 0, 1'b0);
    fork
      u_source.send_part(3, 0, 200, 1'b1, 0, 1'b0);
      check_register(REG_STATUS, 16'h0006, 16'h0006, "STATUS when frame 3 arrives: one decoding, one waiting");
    join
    ch_half_ns = 17.364;
    u_source.drive_delay_ns = 9.0;
    check_register(REG_LOST_FRAMES, 16'hFFFF, 16'd4, "LOST_FRAMES after the overrun");
    check_register(REG_IRQ_STATUS, 16'h0001 << IRQ_LOST, 16'h0001 << IRQ_LOST, "IRQ_STATUS.LOST after the overrun");

    // Once frame 1 has left, a buffer is free again
    wait_frames(received + 4, 30000, "frame 1");
    send_expected(3, SIX_ITERATIONS, 0, 1'b0);
    wait_frames(received + 6, 60000, "frames 2 and 3 after the overrun");

    check_register(REG_FRAMES, 16'hFFFF, 16'd6, "FRAMES at the end");
    check_register(REG_CRC_ERRORS, 16'hFFFF, 16'd1, "CRC_ERRORS at the end");
    check_register(REG_LOST_FRAMES, 16'hFFFF, 16'd4, "LOST_FRAMES at the end");
    check_register(REG_IRQ_STATUS, 16'hFFFF, 16'h000F, "IRQ_STATUS at the end");
    read_register(REG_DECODE_CYCLES, value);
    note($sformatf("DECODE_CYCLES %0d for frame 3", value));
  endtask

  // ITERATIONS
  task automatic test_iterations();
    logic [15:0] value;
    int          received;

    power_up();
    u_spi.write(REG_CTRL, CTRL_ON_ONE);
    check_register(REG_CTRL, 16'hFFFF, CTRL_ON_ONE, "CTRL with one iteration");
    u_spi.write(REG_CTRL, 16'h0001);
    check_register(REG_CTRL, 16'hFFFF, CTRL_ON_ONE, "CTRL after writing ITERATIONS 0");
    u_spi.write(REG_CTRL, 16'h000F);
    check_register(REG_CTRL, 16'hFFFF, CTRL_ON_ONE, "CTRL after writing ITERATIONS 7");
    received = u_monitor.frames_received;

    // Six iterations are written during frame 1's capture, after frame 0's
    // decoding started, so they apply from frame 1's decoding on.
    fork
      begin
        send_expected(0, ONE_ITERATION, 0, 1'b0);
        send_expected(1, SIX_ITERATIONS, 0, 1'b0);
        send_expected(2, SIX_ITERATIONS, 0, 1'b0);
      end
    join_none
    wait_frames(received + 1, 45000, "frame 0 at one iteration");
    read_register(REG_DECODE_CYCLES, value);
    note($sformatf("DECODE_CYCLES %0d at one iteration", value));
    wait_symbol(4000, cycles_ns(40000));
    u_spi.write(REG_CTRL, CTRL_ON_SIX);
    check_register(REG_CTRL, 16'hFFFF, CTRL_ON_SIX, "CTRL after writing six iterations");

    // ENABLE cleared during frame 2 stops the next ch_sof only.
    wait_symbol(4000, cycles_ns(40000));
    u_spi.write(REG_CTRL, CTRL_OFF_SIX);
    `BENCH_WAIT(u_source.busy == 1'b0, cycles_ns(40000), "frame 2 not sent")
    u_source.send_part(3, 0, 500, 1'b1, 0, 1'b0);
    wait_frames(received + 3, 40000, "frame 2 at six iterations");
    check_register(REG_STATUS, 16'h001F, 16'h0000, "STATUS after a ch_sof with ENABLE 0");
    check_register(REG_LOST_FRAMES, 16'hFFFF, 16'd0, "LOST_FRAMES after a ch_sof with ENABLE 0");
    check_register(REG_FRAMES, 16'hFFFF, 16'd3, "FRAMES after frame 2");

    // Frame 6 at three iterations and then at six. It is a weak frame at
    // 2.0 dB whose decisions follow every reliability of the passes before.
    // Six iterations are written once the first copy has left, while the
    // second copy is still arriving.
    u_spi.write(REG_CTRL, CTRL_ON_THREE);
    check_register(REG_CTRL, 16'hFFFF, CTRL_ON_THREE, "CTRL with three iterations");
    fork
      begin
        send_expected(6, THREE_ITERATIONS, 0, 1'b0);
        send_expected(6, SIX_ITERATIONS, 0, 1'b0);
      end
    join_none
    wait_frames(received + 4, 50000, "frame 6 at three iterations");
    read_register(REG_DECODE_CYCLES, value);
    note($sformatf("DECODE_CYCLES %0d at three iterations", value));
    if (!u_source.busy) begin
      fail("second copy of frame 6 not arriving when its six iterations are written");
    end
    u_spi.write(REG_CTRL, CTRL_ON_SIX);
    wait_frames(received + 5, 60000, "frame 6 at six iterations");

    check_register(REG_FRAMES, 16'hFFFF, 16'd5, "FRAMES at the end");
    check_register(REG_CRC_ERRORS, 16'hFFFF, 16'd3, "CRC_ERRORS after frame 0 at one iteration and both copies of frame 6");
  endtask

endmodule
