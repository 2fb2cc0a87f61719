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
@@ -308,12 +308,25 @@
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
+0x2800 (running and refused) at the next Capture-DR.
+
+Release 1.0 differs here. Its ``tck`` side does not look at ``running``, so a
+start during a run raises the request, the ``clk`` side acknowledges it with
+``BIST_RESULT.refused``, and ``BIST_STATUS`` shows that refusal only with the
+run's result.
 
 The ``clk`` side accepts a request at the third rising edge of ``clk`` after
 the request rises (the fourth if the synchronizer needs one more edge), which
@@ -474,9 +487,20 @@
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
+Its status reads 0x2800 up to the third edge and then the run's final word
+with ``refused`` (0x0C00 after a passing run). A start at a later falling edge
+is raised and accepted like any start from idle. A synchronizer that needs one
+more edge moves the boundary by one edge. A test program that waits for bit 13
+of ``BIST_STATUS`` to read 0 before the next start never meets this window,
+so the BIST procedure polls on bit 13 alone. In release 1.0 every start in
+this window is accepted.
 
 With no run in progress and no request in flight, the copy equals
 ``BIST_RESULT`` from the third rising edge of TCK after ``BIST_RESULT`` last
