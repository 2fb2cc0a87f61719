diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -183,8 +183,8 @@
 Registers
 ---------
 
-Registers are 16 bits. Unused addresses read 0 and ignore writes, and so do
-unused bits.
+Registers are 16 bits. Unused addresses (0x0C to 0x7F) read 0 and ignore
+writes, and so do unused bits.
 
 .. list-table::
    :header-rows: 1
@@ -256,6 +256,17 @@
      - [9:0] fail per macro (``u_sv0`` to ``u_sv3``, ``u_ex0`` to ``u_ex3``,
        ``u_ch0``, ``u_ch1``); [10] done; [11] refused; [12] aborted;
        [13] running
+   * - 0x0B
+     - ``REVISION``
+     - R
+     - 0x0002
+     - metal revision of the chip
+
+``REVISION`` reads 0x0002 in release 1.2, and a write to it changes nothing.
+Releases 1.0 and 1.1 have no register at 0x0B and read 0 there, which host
+software takes as revision 1. No other register differs from release 1.1, so
+host software written for release 1.1 runs unchanged. Every later metal
+revision steps ``REVISION`` and the version field of ``IDCODE`` together.
 
 ``irq`` is high while any bit is set in both ``IRQ_STATUS`` and
 ``IRQ_ENABLE``. An event and a clearing write to the same ``IRQ_STATUS`` bit in
@@ -289,7 +300,7 @@
      - Data register
    * - 0b0001
      - ``IDCODE`` (after reset)
-     - 32 bits, 0x15CCC001: version 1, part 0x5CCC, manufacturer 0x000
+     - 32 bits, 0x25CCC001: version 2, part 0x5CCC, manufacturer 0x000
    * - 0b1000
      - ``BIST_START``
      - 1 bit, captures 0; Update-DR with 1 requests a BIST run
@@ -300,6 +311,8 @@
      - ``BYPASS``
      - 1 bit, captures 0
 
+Releases 1.0 and 1.1 read ``IDCODE`` as 0x15CCC001 (version 1).
+
 BIST request
 ~~~~~~~~~~~~
 
diff -ruN a/doc/test_description.rst b/doc/test_description.rst
--- a/doc/test_description.rst
+++ b/doc/test_description.rst
@@ -354,7 +354,8 @@
    * - 0b0001
      - ``IDCODE``
      - 32 bits
-     - 0x15CCC001 (version 1, part 0x5CCC, manufacturer 0x000)
+     - 0x25CCC001 (version 2, part 0x5CCC, manufacturer 0x000);
+       0x15CCC001 (version 1) in releases 1.0 and 1.1
      - nothing
    * - 0b1000
      - ``BIST_START``
@@ -773,3 +774,54 @@
 
 The gate simulation passed all 20 items of run 009, the ten testbench runs
 on each of the two netlists.
+
+Release 1.2
+~~~~~~~~~~~
+
+Release 1.2 is a metal revision of release 1.1 that changes only what the
+chip reports about itself. ``IDCODE`` reads 0x25CCC001 and the new
+``REVISION`` register reads 0x0002, as *Interface* (Registers, Test access
+port) states. The test pins and the BIST procedure are those of release 1.1.
+No layout of release 1.2 exists yet, so the gate simulation, the
+scan shift and the four-state check have not run on it, and every figure
+above still comes from runs 008 and 009.
+
+The testbench and the unit benches were run on release 1.2's RTL, and again
+with release 1.1's ``csr`` and ``jtag_tap`` put back in their place to show
+that the checks see the change.
+
+.. list-table:: Release 1.2 runs on the RTL
+   :header-rows: 1
+
+   * - What
+     - Run
+     - Result
+   * - ``IDCODE`` at every read: after ``trst_n``, through Pause-DR, after a
+       TMS reset and after ``trst_n`` in Shift-IR
+     - testbench ``tap``
+     - pass. With release 1.1's RTL it fails at each of the four reads,
+       first with ``IDCODE after trst_n: IDCODE 15ccc001, expected
+       25ccc001``.
+   * - ``REVISION`` at reset, after a write of 0xFFFF and after a write of
+       its complement, then writes of 0xFFFF to 0x0C to 0x7F during capture
+       and reads of 0 from them during output
+     - testbench ``spi``
+     - pass. With release 1.1's RTL it fails twice (``reset value: register
+       0b reads 0000, expected 0002 under mask ffff``, and the same after
+       the write of 0xFFFF).
+   * - ``IDCODE`` read after ``trst_n`` in the middle of other work
+     - testbench ``resets`` and ``bist``
+     - pass. With release 1.1's RTL ``resets`` fails at four reads and
+       ``bist`` at one, each with the same ``IDCODE`` mismatch.
+   * - Every other testbench run (``workload``, ``bist_fault``,
+       ``bist_end``, ``badinput``, ``iterations``, ``bist_busy``)
+     - testbench
+     - pass on both
+   * - ``IDCODE`` in the TAP and BIST unit benches, ``REVISION`` in the
+       register model of the SPI unit bench
+     - ``tb/unit/test/run.sh`` and the ``spi_csr`` peripheral bench
+     - all 20 pass. With release 1.1's RTL 18 of them fail, and only the two
+       SRAM wrapper runs pass.
+
+The decoder unit benches and the other peripheral benches were not run for
+release 1.2, since their RTL is unchanged from release 1.1.
diff -ruN a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -41,8 +41,10 @@
   localparam logic [6:0] ADDR_DECODE_CYCLES  = 7'h08;
   localparam logic [6:0] ADDR_LATENCY_CYCLES = 7'h09;
   localparam logic [6:0] ADDR_BIST_RESULT    = 7'h0A;
+  localparam logic [6:0] ADDR_REVISION       = 7'h0B;
 
   localparam logic [15:0] PRODUCT_CODE = 16'h5CCC;
+  localparam logic [15:0] REVISION     = 16'h0002;  // steps with every metal revision
 
   localparam int BIST_DONE_BIT = 10;
 
@@ -154,6 +156,7 @@
       ADDR_DECODE_CYCLES:  reg_rdata = decode_cycles_held;
       ADDR_LATENCY_CYCLES: reg_rdata = latency_cycles_held;
       ADDR_BIST_RESULT:    reg_rdata = {2'd0, bist_result};
+      ADDR_REVISION:       reg_rdata = REVISION;
       default:             reg_rdata = '0;
     endcase
   end
diff -ruN a/rtl/jtag_tap.sv b/rtl/jtag_tap.sv
--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -19,7 +19,7 @@
   localparam logic [3:0]  IDCODE      = 4'b0001;
   localparam logic [3:0]  BIST_START  = 4'b1000;
   localparam logic [3:0]  BIST_STATUS = 4'b1001;
-  localparam logic [31:0] ID_VALUE    = 32'h15CC_C001;
+  localparam logic [31:0] ID_VALUE    = 32'h25CC_C001;
 
   // Controller states
   localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
diff -ruN a/tb/bench_pkg.sv b/tb/bench_pkg.sv
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -16,9 +16,11 @@
   localparam logic [6:0] REG_DECODE_CYCLES  = 7'h08;
   localparam logic [6:0] REG_LATENCY_CYCLES = 7'h09;
   localparam logic [6:0] REG_BIST_RESULT    = 7'h0A;
-  localparam int         REGISTER_COUNT     = 11;
+  localparam logic [6:0] REG_REVISION       = 7'h0B;
+  localparam int         REGISTER_COUNT     = 12;
 
   localparam logic [15:0] PRODUCT_CODE = 16'h5CCC;
+  localparam logic [15:0] REVISION     = 16'h0002;
   localparam logic [15:0] CTRL_RESET   = 16'h000C;
 
   // CTRL values: ENABLE in bit 0, ITERATIONS in bits 3:1
@@ -76,7 +78,7 @@
   localparam logic [3:0]  IR_BIST_START  = 4'b1000;
   localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
   localparam logic [3:0]  IR_BYPASS      = 4'b1111;
-  localparam logic [31:0] IDCODE_VALUE   = 32'h15CCC001;
+  localparam logic [31:0] IDCODE_VALUE   = 32'h25CCC001;
   localparam int          STATUS_READ_PERIODS = 20;    // TCK periods of one chained BIST_STATUS read
 
   // FRAMES
diff -ruN a/tb/navelwort_tb.sv b/tb/navelwort_tb.sv
--- a/tb/navelwort_tb.sv
+++ b/tb/navelwort_tb.sv
@@ -719,7 +719,7 @@
 
     // Reset values
     expected_values = '{PRODUCT_CODE, CTRL_RESET, 16'h0000, 16'h0000, 16'h0000, 16'h0000,
-                        16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
+                        16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, REVISION};
     for (int address = 0; address < REGISTER_COUNT; address++) begin
       check_register(7'(address), 16'hFFFF, expected_values[address], "reset value");
     end
diff -ruN a/tb/unit/periph/tb_spi_csr.sv b/tb/unit/periph/tb_spi_csr.sv
--- a/tb/unit/periph/tb_spi_csr.sv
+++ b/tb/unit/periph/tb_spi_csr.sv
@@ -108,6 +108,7 @@
   localparam logic [6:0] DECODE_CYCLES = 7'h08;
   localparam logic [6:0] LATENCY_CYCLES = 7'h09;
   localparam logic [6:0] BIST_RESULT = 7'h0A;
+  localparam logic [6:0] REVISION = 7'h0B;
 
   logic        model_enable;
   logic [2:0]  model_iterations;
@@ -163,6 +164,7 @@
       DECODE_CYCLES:  return model_decode_cycles;
       LATENCY_CYCLES: return model_latency_cycles;
       BIST_RESULT:    return {2'd0, bist_result};
+      REVISION:       return 16'h0002;
       default:        return 16'h0000;
     endcase
   endfunction
diff -ruN a/tb/unit/test/tb_bist.sv b/tb/unit/test/tb_bist.sv
--- a/tb/unit/test/tb_bist.sv
+++ b/tb/unit/test/tb_bist.sv
@@ -307,7 +307,7 @@
     #100.0;
     tap_reset();
     shift_dr(64'd0, 32, data);
-    check("IDCODE", data, 64'h15CC_C001);
+    check("IDCODE", data, 64'h25CC_C001);
 
     if (test == "pass") begin
       fork
@@ -416,7 +416,7 @@
       tap_reset();
       check("run goes on through trst_n", {63'd0, bist_running}, 64'd1);
       shift_dr(64'd0, 32, data);
-      check("IDCODE after trst_n", data, 64'h15CC_C001);
+      check("IDCODE after trst_n", data, 64'h25CC_C001);
       wait_done(status, 400);
       check("result readable after trst_n", {48'd0, status}, {48'd0, DONE});
       check("one run", runs_started, 1);
diff -ruN a/tb/unit/test/tb_jtag_tap.sv b/tb/unit/test/tb_jtag_tap.sv
--- a/tb/unit/test/tb_jtag_tap.sv
+++ b/tb/unit/test/tb_jtag_tap.sv
@@ -49,7 +49,7 @@
   localparam logic [3:0]  BIST_START  = 4'b1000;
   localparam logic [3:0]  BIST_STATUS = 4'b1001;
   localparam logic [3:0]  BYPASS      = 4'b1111;
-  localparam logic [31:0] ID_VALUE    = 32'h15CC_C001;
+  localparam logic [31:0] ID_VALUE    = 32'h25CC_C001;
 
   task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
     if (got !== want) begin
