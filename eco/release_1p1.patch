diff -u a/rtl/bist_request.sv b/rtl/bist_request.sv
--- a/rtl/bist_request.sv
+++ b/rtl/bist_request.sv
@@ -47,8 +47,10 @@
 
   // REQUEST
   // The request is the update stage of BIST_START and moves on the falling
-  // edge of TCK in Update-DR. A start is refused while the core is in reset
-  // or the previous request has not finished its four phases.
+  // edge of TCK in Update-DR. A start is refused while the core is in reset,
+  // while the previous request has not finished its four phases, or while
+  // the synchronized running flag is high, so that a start during a run is
+  // reported at the next Capture-DR and not when the run ends.
 
   assign busy = bist_req || ack;
 
@@ -57,7 +59,7 @@
       bist_req <= 1'b0;
     end else if (ack) begin
       bist_req <= 1'b0;
-    end else if (start && core_ready && !busy) begin
+    end else if (start && core_ready && !busy && !running) begin
       bist_req <= 1'b1;
     end
   end
@@ -66,7 +68,7 @@
     if (!trst_n) begin
       refused <= 1'b0;
     end else if (start) begin
-      refused <= busy || !core_ready;
+      refused <= busy || running || !core_ready;
     end
   end
 
diff -u a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -308,12 +308,28 @@
 acknowledge. The ``clk`` side accepts it only when ``CTRL.ENABLE`` is 0 and
 capture, decoding and output are idle (``STATUS`` bits [3:0] all 0, no
 partial frame). Otherwise it sets ``BIST_RESULT.refused``, leaves the other
-result bits as they are, and runs nothing. A request made while ``rst_n`` is
-low, or while the ``clk`` side has not yet acknowledged an earlier request, is
-refused on the ``tck`` side, which sets ``refused`` in the captured status. A
-request found already high when the ``clk`` side leaves reset is acknowledged
-with ``aborted`` and runs nothing. A request that arrives while a run is in
-progress is acknowledged with ``refused`` and the run goes on.
+result bits as they are, and runs nothing. A start made while ``rst_n`` is
+low, while an earlier request has not finished its handshake, or while the
+synchronized ``running`` of the ``tck`` copy (see below) is 1, is refused on
+the ``tck`` side. The request is then not raised, and ``refused`` is set in
+the captured status. A request found already high when the ``clk`` side
+leaves reset is acknowledged with ``aborted`` and runs nothing.
+
+A new 1 must be shifted into ``BIST_START`` for every start, so the next
+Update-DR comes at least five TCK periods after the last one, by which time
+the synchronized ``running`` of an accepted run is 1. Every start from the
+acceptance of a run until the synchronized ``running`` falls at its end is
+therefore refused on the ``tck`` side. It never reaches the ``clk`` side,
+leaves ``BIST_RESULT`` as it is, and the run goes on. ``BIST_STATUS`` reads
+0x2800 (running and refused) at the next Capture-DR, and after the run the
+final word with ``refused`` (0x0C00 after a passing run), while
+``BIST_RESULT`` reads the run's own result (0x0400). The ``tck`` side's flag
+is cleared by ``trst_n`` and by the next start that is not refused.
+
+Release 1.0 differs here. Its ``tck`` side does not look at ``running``, so a
+start during a run raises the request, the ``clk`` side acknowledges it with
+``BIST_RESULT.refused``, and ``BIST_STATUS`` shows that refusal only with the
+run's result.
 
 The ``clk`` side accepts a request at the third rising edge of ``clk`` after
 the request rises (the fourth if the synchronizer needs one more edge), which
@@ -474,9 +490,21 @@
 request has ended on the ``tck`` side, by the ninth rising edge of TCK after
 the falling edge in Update-DR at 20 MHz, so before any capture can follow. An
 abort reaches the copy in the same way once the ``clk`` side has left reset
-and answered the request. A refusal of a start during a run reaches the copy
-with the result of that run, since the copy shows ``running`` alone until
-then. ``BIST_RESULT`` shows it at once.
+and answered the request. A refusal on the ``tck`` side shows at the next
+Capture-DR, since the flag is set at the falling edge in Update-DR.
+
+Around the end of a run, count the rising edges of TCK after the ``clk`` edge
+at which ``done`` rises, as above. A start whose falling edge in Update-DR
+comes before the second edge still finds the synchronized ``running`` at 1
+and is refused on the ``tck`` side, although the controller is already idle.
+The first capture that can follow it comes at least twelve rising edges after
+Update-DR, so it reads the run's final word with ``refused`` (0x0C00 after a
+passing run). A start at a later falling edge is raised and accepted like any
+start from idle. A synchronizer that needs one
+more edge moves the boundary by one edge. A test program that waits for bit 13
+of ``BIST_STATUS`` to read 0 before the next start never meets this window,
+so the BIST procedure polls on bit 13 alone. In release 1.0 every start in
+this window is accepted.
 
 With no run in progress and no request in flight, the copy equals
 ``BIST_RESULT`` from the third rising edge of TCK after ``BIST_RESULT`` last
diff -u a/tb/navelwort_tb.sv b/tb/navelwort_tb.sv
--- a/tb/navelwort_tb.sv
+++ b/tb/navelwort_tb.sv
@@ -189,6 +189,7 @@
       "bist_end":   watchdog_us = 12000.0;
       "badinput":   watchdog_us = 4000.0;
       "iterations": watchdog_us = 4000.0;
+      "bist_busy":  watchdog_us = 7000.0;
       default: begin
         fail($sformatf("unknown run +test=%s", test_name));
         watchdog_us = 1.0;
@@ -205,6 +206,7 @@
       "bist_end":   test_bist_end();
       "badinput":   test_badinput();
       "iterations": test_iterations();
+      "bist_busy":  test_bist_busy();
       default: ;
     endcase
     finish_bench("");
@@ -1118,6 +1120,17 @@
     update_dr_edge_time = clk_edge_time;
   end
 
+  // The rising edge of TCK at which a BIST_START with 1 entered Update-DR,
+  // kept from its request_bist.
+  real request_rise_time;
+
+  task automatic start_bist();
+    u_tap.request_bist(1'b0);
+    request_rise_time = u_tap.update_dr_time;
+    request_edge = update_dr_edge;
+    request_edge_time = update_dr_edge_time;
+  endtask
+
   always @(posedge irq) begin
     irq_rise_time = $realtime;
     irq_rise_edge = clk_edges;
@@ -1533,6 +1546,243 @@
     end
   endtask
 
+  // BIST START DURING A RUN (release 1.1)
+  // The TCK side refuses a start while its synchronized running is 1: the
+  // request is not raised, BIST_RESULT is left alone, and BIST_STATUS shows
+  // running and refused (0x2800) at the next Capture-DR. The run started
+  // first goes on to its full length and passing result.
+  //
+  // Then the falling edge of TCK in Update-DR of a start is swept across
+  // the end of a run. Positions count the rising edges of TCK after the clk
+  // edge at which done rises, as the interface document does: position j
+  // puts the falling edge between rising edges j and j + 1. Up to position
+  // 1 the start is refused on the TCK side, and from position 2 it starts a
+  // new run (a late synchronizer may move that by sync_slack). TCK is set
+  // before each run's end so that its first rising edge after done comes
+  // BUSY_PHASE_NS after that clk edge.
+  localparam int BUSY_PHASES = 5;
+  localparam int BUSY_POSITIONS = 10;
+  localparam real BUSY_PHASE_NS [BUSY_PHASES] = '{0.001, 2.171, 4.341, 6.511, 49.999};
+  localparam int BUSY_POSITION [BUSY_POSITIONS] = '{-11, -10, -3, -2, -1, 0, 1, 2, 3, 4};
+  localparam int BUSY_LAST_REFUSED = 1;
+  localparam int BUSY_READS = 2;      // chained BIST_STATUS reads after each start
+  localparam int BUSY_POLLS = 6;      // BIST_RESULT reads during the first run
+
+  localparam logic [15:0] BUSY_RUNNING  = 16'h0001 << BIST_RUNNING;
+  localparam logic [15:0] BUSY_REFUSED  = (16'h0001 << BIST_RUNNING) | (16'h0001 << BIST_REFUSED);
+  localparam logic [15:0] BUSY_PASSED   = 16'h0001 << BIST_DONE;
+  localparam logic [15:0] BUSY_FINAL    = (16'h0001 << BIST_DONE) | (16'h0001 << BIST_REFUSED);
+
+  // TCK rising edges at edge_ns and whole TCK periods from it. The low phase
+  // of TCK is stretched once, from the next falling edge.
+  task automatic align_tck_at(input real edge_ns);
+    real    fall_ns;
+    real    clk_ns;
+    longint delay_ps;
+
+    @(posedge tck);
+    fall_ns = $realtime + tck_period_ns / 2.0;
+    clk_ns = clk_edge_time;
+    while (clk_ns <= fall_ns) begin
+      clk_ns += clk_period_ns;
+    end
+    delay_ps = longint'((edge_ns - clk_ns - tck_period_ns / 2.0) * 1000.0);
+    delay_ps = delay_ps % longint'(tck_period_ns * 1000.0);
+    if (delay_ps < 0) begin
+      delay_ps += longint'(tck_period_ns * 1000.0);
+    end
+    align_tck(real'(delay_ps) / 1000.0);
+  endtask
+
+  // The clk edge at which done of the run started last rises
+  function automatic real predicted_done_ns();
+    return request_edge_time + real'(BIST_ACCEPT_EDGE + BIST_RUN_CYCLES) * clk_period_ns;
+  endfunction
+
+  function automatic int edge_after_done(input real rise_ns, input real done_ns);
+    return $rtoi($ceil((rise_ns - done_ns) / tck_period_ns));
+  endfunction
+
+  task automatic check_busy_run(input string what);
+    check_bist_length(what);
+    check_macro_pins(what);
+  endtask
+
+  task automatic test_bist_busy();
+    logic [15:0] value;
+    logic [15:0] wanted;
+    logic [15:0] values [BUSY_READS];
+    real         captures [BUSY_READS];
+    real         done_ns;
+    real         start_rise;
+    real         target_rise;
+    real         first_rise;
+    real         new_edge_time;
+    longint      new_edge;
+    int          position;
+    int          capture_edge;
+    real         edge_delay;
+    string       outcomes;
+    bit          refused;
+    bit          run_going;
+    string       what;
+
+    power_up();
+    u_spi.write(REG_IRQ_ENABLE, 16'h0001 << IRQ_BIST_DONE);
+
+    // A run, and a second start once the first handshake has ended
+    u_tap.load_ir(IR_BIST_START);
+    start_bist();
+    first_rise = request_rise_time;
+    u_tap.load_ir(IR_BIST_STATUS);
+    u_tap.read_bist_status(1'b0, value);
+    if (value !== BUSY_RUNNING) begin
+      fail($sformatf("BIST busy: BIST_STATUS %04h after the first start, expected %04h", value, BUSY_RUNNING));
+    end
+    check_register(REG_BIST_RESULT, 16'hFFFF, BUSY_RUNNING, "BIST busy: BIST_RESULT after the first start");
+    u_tap.load_ir(IR_BIST_START);
+    u_tap.request_bist(1'b0);
+    note($sformatf("BIST busy: second start at %0d TCK periods after the first", tck_periods(u_tap.update_dr_time - first_rise)));
+    u_tap.load_ir(IR_BIST_STATUS);
+    u_tap.read_bist_status(1'b0, value);
+    if (value !== BUSY_REFUSED) begin
+      fail($sformatf("BIST busy: BIST_STATUS %04h at the Capture-DR after a start during the run, expected %04h (running and refused)",
+                     value, BUSY_REFUSED));
+    end
+
+    // BIST_RESULT through the run: running alone, never refused
+    for (int poll = 0; poll < BUSY_POLLS; poll++) begin
+      #(cycles_ns(real'(BIST_RUN_CYCLES) / real'(BUSY_POLLS + 1)));
+      read_register(REG_BIST_RESULT, value);
+      if (value[BIST_REFUSED]) begin
+        fail($sformatf("BIST busy: BIST_RESULT %04h during the run shows refused", value));
+      end else if (!value[BIST_DONE] && value !== BUSY_RUNNING) begin
+        fail($sformatf("BIST busy: BIST_RESULT %04h during the run, expected %04h", value, BUSY_RUNNING));
+      end
+    end
+    `BENCH_WAIT(irq === 1'b1 && irq_rise_time > first_rise, cycles_ns(2000), "BIST busy: no irq at the end of the first run")
+    check_busy_run("BIST busy, first run");
+    check_register(REG_BIST_RESULT, 16'hFFFF, BUSY_PASSED, "BIST busy: BIST_RESULT after the run with a refused start");
+    u_tap.read_bist_status(1'b0, value);
+    if (value !== BUSY_FINAL) begin
+      fail($sformatf("BIST busy: BIST_STATUS %04h after the run with a refused start, expected %04h (done, and the TCK side's refusal)",
+                     value, BUSY_FINAL));
+    end
+    check_register(REG_BIST_RESULT, 16'hFFFF, BUSY_PASSED, "BIST busy: BIST_RESULT after reading BIST_STATUS");
+    u_spi.write(REG_IRQ_STATUS, 16'h0001 << IRQ_BIST_DONE);
+
+    // Starts swept across the end of a run
+    u_tap.load_ir(IR_BIST_START);
+    run_going = 1'b0;
+    for (int phase = 0; phase < BUSY_PHASES; phase++) begin
+      outcomes = "";
+      for (int index = 0; index < BUSY_POSITIONS; index++) begin
+        position = BUSY_POSITION[index];
+        what = $sformatf("BIST busy, phase %0d (TCK %0.3f ns after done), position %0d", phase,
+                         BUSY_PHASE_NS[phase], position);
+        if (!run_going) begin
+          start_bist();
+        end
+        start_rise = request_rise_time;
+        done_ns = predicted_done_ns();
+        align_tck_at(done_ns + BUSY_PHASE_NS[phase]);
+
+        // Update-DR falls five TCK periods and a half after the rising edge
+        // from which request_bist starts.
+        target_rise = done_ns + BUSY_PHASE_NS[phase] + real'(position - 1) * tck_period_ns;
+        while (u_tap.rise_time + 5.0 * tck_period_ns < target_rise - 1.0) begin
+          u_tap.move(1'b0);
+        end
+
+        // The run that ends is judged once its exit has passed the macros,
+        // before a start accepted here can reach them.
+        fork
+          begin
+            u_tap.request_bist(1'b0);
+            new_edge = update_dr_edge;
+            new_edge_time = update_dr_edge_time;
+          end
+          begin
+            @(u_tap.update_dr_falling);
+            if ($realtime < done_ns + cycles_ns(9)) begin
+              #(done_ns + cycles_ns(9) - $realtime);
+            end
+            `BENCH_WAIT(irq === 1'b1 && irq_rise_time > start_rise, cycles_ns(2000),
+                        $sformatf("%s: no irq at the end of the run", what))
+            check_busy_run(what);
+          end
+        join
+        target_rise = u_tap.update_dr_time;
+        done_ns = irq_rise_time - clk_period_ns;
+        position = edge_after_done(target_rise, done_ns);
+        if (position != BUSY_POSITION[index] && sync_slack == 0) begin
+          fail($sformatf("%s: Update-DR entered at TCK edge %0d after done, planned %0d", what, position,
+                         BUSY_POSITION[index]));
+        end
+        edge_delay = target_rise - done_ns - real'(position - 1) * tck_period_ns;
+        if ((edge_delay < BUSY_PHASE_NS[phase] - 0.0015 || edge_delay > BUSY_PHASE_NS[phase] + 0.0015)
+            && sync_slack == 0) begin
+          fail($sformatf("%s: first TCK edge %0.3f ns after done, planned %0.3f ns", what, edge_delay,
+                         BUSY_PHASE_NS[phase]));
+        end
+
+        // BIST_STATUS, and BIST_RESULT after it
+        u_tap.load_ir(IR_BIST_STATUS);
+        for (int read = 0; read < BUSY_READS; read++) begin
+          u_tap.read_status_chained(read == BUSY_READS - 1, values[read], captures[read]);
+        end
+        read_register(REG_BIST_RESULT, value);
+        refused = value !== BUSY_RUNNING;
+        if (position > BUSY_LAST_REFUSED && position <= BUSY_LAST_REFUSED + sync_slack) begin
+          // either outcome
+        end else if (refused != (position <= BUSY_LAST_REFUSED)) begin
+          fail($sformatf("%s: start %s, expected %s (BIST_RESULT %04h)", what, refused ? "refused" : "accepted",
+                         position <= BUSY_LAST_REFUSED ? "refused on the TCK side" : "accepted as a new run", value));
+        end
+        wanted = refused ? BUSY_PASSED : BUSY_RUNNING;
+        if (value !== wanted) begin
+          fail($sformatf("%s: BIST_RESULT %04h after the start, expected %04h", what, value, wanted));
+        end
+        for (int read = 0; read < BUSY_READS; read++) begin
+          capture_edge = edge_after_done(captures[read], done_ns);
+          if (!refused) begin
+            wanted = BUSY_RUNNING;
+          end else if (capture_edge < BIST_DONE_TAKEN) begin
+            wanted = BUSY_REFUSED;
+          end else if (capture_edge < BIST_DONE_TAKEN + sync_slack && values[read] === BUSY_REFUSED) begin
+            wanted = BUSY_REFUSED;
+          end else begin
+            wanted = BUSY_FINAL;
+          end
+          if (values[read] !== wanted) begin
+            fail($sformatf("%s: BIST_STATUS %04h captured at TCK edge %0d after done, expected %04h", what,
+                           values[read], capture_edge, wanted));
+          end
+        end
+        outcomes = {outcomes, $sformatf(" %0d%s", position, refused ? "r" : "a")};
+        run_going = !refused;
+
+        u_spi.write(REG_IRQ_STATUS, 16'h0001 << IRQ_BIST_DONE);
+        u_tap.load_ir(IR_BIST_START);
+        if (run_going) begin
+          request_rise_time = target_rise;
+          request_edge = new_edge;
+          request_edge_time = new_edge_time;
+        end
+      end
+      note($sformatf("BIST busy, phase %0d (first TCK edge %0.3f ns after done): starts at TCK positions%s (r refused, a accepted)",
+                     phase, edge_delay, outcomes));
+    end
+
+    // The last run, if a start began one
+    if (run_going) begin
+      `BENCH_WAIT(irq === 1'b1 && irq_rise_time > request_rise_time, cycles_ns(BIST_RUN_CYCLES + 2000),
+                  "BIST busy: no irq at the end of the last run")
+      check_busy_run("BIST busy, last run");
+      check_register(REG_BIST_RESULT, 16'hFFFF, BUSY_PASSED, "BIST busy: BIST_RESULT after the last run");
+    end
+  endtask
+
   // BAD INPUT
   task automatic test_badinput();
     logic [15:0] value;
diff -u a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -55,7 +55,8 @@
       "+test=bist_fault +sram_fault_2p_256x32=port_a_bit5 +sram_fault_2p_512x32=port_b_bit17",
       "+test=bist_end +sram_fault_1p_512x64=port_a_bit40",
       "+test=badinput",
-      "+test=iterations"
+      "+test=iterations",
+      "+test=bist_busy"
     ]
   },
   "spec": "doc/specification.rst",
