Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later from the same documents.
Each finding below came with a worked failing case. The plan and the
specification carry every fix. The last column names the test or run that
covers the case; results are in ``runs/`` and the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. A BIST start at cycle 20,000 after a frame's last soft bit is
       accepted while bytes are still leaving; port A reads then return
       nothing, about 480 wrong bytes leave, and the next frame loses writes.
     - high
     - A start is accepted only with the decoder disabled in ``CTRL`` and
       capture, decoding and output idle. Channel input is dropped and
       counted while BIST runs. A refused start shows in ``BIST_RESULT``.
     - testbench ``bist`` run: starts during capture, a waiting frame,
       decoding, output and the gap between frames
   * - R2. A start shifted in while ``rst_n`` is low is taken and never
       completes; a short ``rst_n`` pulse during a run restarts BIST; with
       ``trst_n`` tied high the TAP can start BIST at power-up.
     - high
     - Four-phase request and acknowledge; the ``clk`` side arms only after
       seeing the request low after its own reset; the core reset is
       synchronized into ``tck`` and a start during it is refused;
       ``trst_n`` must be low at power-up.
     - testbench ``resets`` and ``bist`` runs: each reset alone at its
       minimum length in each phase of the handshake, a start during
       ``rst_n``
   * - R3. A 2,650 um die around a 2,000 um core leaves 325 um a side, and
       the pad stack alone takes 320 um, leaving no room for the core ring or
       the pad escape.
     - high
     - Die derived from the pad stack plus about 45 um a side for ring and
       escape: about 2,820 um with the resized core.
     - floorplan with pad ring and core ring; global route of the pad nets
       with no overflow
   * - R4. The first inner pass reads the previous frame's extrinsics (or
       unknown values after reset) as a priori values, so the next frame
       decodes differently from the model.
     - high
     - The first inner pass forces the a priori input to zero and keeps its
       reads, so access timing is unchanged.
     - testbench ``badinput`` run: frame 5 right after a different frame,
       bit-exact; gate simulation from random memory contents
   * - R5. Engine 1 at outer step 992 needs coded bits 1984 and 1985 in bank
       0; wired only to bank 1 it reads bits 4032 to 4035.
     - medium
     - A rotate-by-one setting of the switch for outer acquisition, with the
       same latency as the local path.
     - bit-exact frames in every run; engine-to-bank assertion in the RTL
   * - R6. In ``shift`` at 25 MHz ``scan_in`` arrives 20 ns after the rising
       edge, exactly when a falling-edge head flop captures; a falling-edge
       tail flop misses the 45% output delay by about 4 ns.
     - medium
     - The TAP's clock inversion is a wrapper that passes ``tck`` uninverted
       when ``test_mode`` is 1.
     - ``shift`` and ``capture`` timing at the slow corner; scan shift
       simulation through every chain
   * - R7. TDO launched on the falling edge has 2.5 ns to the next rising
       edge for a path of about 4.8 ns; IEEE 1149.1 and a shared SPI bus
       need high impedance outside the shift states.
     - medium
     - The 45% output delay counts against the next falling edge, where the
       tester strobes; ``tdo`` and ``spi_miso`` use tri-state pads.
     - ``func`` timing at the slow corner; testbench ``tap`` run checks high
       impedance
   * - R8. The last shift edge can toggle the collar's BIST_EN register one
       cycle before a capture access, which the SRAM datasheet forbids and
       the model does not check.
     - medium
     - BIST_EN is forced to 0 after its register when ``test_mode`` is 1, and
       the enables stay low while ``scan_en`` is 1.
     - RTL assertion of the idle cycle before and after every BIST_EN change,
       in every run
   * - R9. March C- on both ports of a two-port macro at once touches one
       word from both ports in one cycle.
     - medium
     - Port A with port B idle, then port B: 10,240 cycles for 512 words.
     - BIST run on RTL and on the final netlist; RTL assertion that no cycle
       has both ports on one word
   * - R10. Sized on the first-synthesis area, the planned core reads 55.7%,
       and the bases with and without the keep-out differ by 0.8 points.
     - medium
     - Utilization measured on the final routed database as cell area
       (without fill, decap and taps) plus macros over the core less the
       keep-out; core sized for about 0.94 mm2 of final cells.
     - floorplan check on the placed design in CI and on the final database
   * - R11. The early SRAM clock was bounded by the wrong path; slow-corner
       hold on SRAM data and mask is 1.03 to 1.09 ns.
     - medium
     - The plan bounds the early skew by SRAM input setup and DOUT hold.
     - first clock-tree run: SRAM input hold slack, early skew, hold-buffer
       area against 8%
   * - R12. The 16 mA pad allows 2.1 pF at the slow corner, so the electrical
       check fails at all 23 outputs against the 10 pF board load.
     - medium
     - Each output pad's outside pin is listed under
       ``[[timing.macro_pin]]`` with the board load as the reason.
     - sign-off electrical check at every corner

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1. Engines 0 and 3 treat the frame as circular: engine 0 acquires
       from the end of the frame and engine 3's tail uses engine 0's first
       steps, though neither code is terminated or circular.
     - high
     - Both encoders start in state 0 and are not terminated. Engine 0
       loads state-0 metrics before its first step; engine 3's tail takes
       neutral inputs. The model's encoder starts in state 0, so a shared
       error would not pass.
     - model self-test (noiseless frame decodes exactly); bit-exact frames
       whose first and last bits carry both values
   * - S2. ``rst_n`` pulsed while a BIST request waits for its
       acknowledge: the ``clk`` side waits for the request to fall and the
       ``tck`` side for the acknowledge, forever.
     - high
     - A request found high when the ``clk`` side leaves reset is
       acknowledged with ``aborted`` and starts nothing.
     - testbench ``bist`` run: ``rst_n`` pulsed during a request, then a
       normal run
   * - S3. Density fill drawn after routing lands in the process-monitor
       keep-out, where the placement and routing blockages do not reach.
     - high
     - Fill is kept out of the square on every layer below TopMetal1, and
       the final GDS is checked for shapes there.
     - ``checks/keepout_gds.py`` on the filled GDS (``make check-keepout``);
       it found filler-cell n-wells 0.16 um inside the square in the first
       routed layout, and cells now stand 2 um off its edges
   * - S4. With a synchronized ``trst_n`` release the TAP misses its first
       two TCK edges, so TMS = 0,1,1,0,0 ends in Run-Test/Idle instead of
       Shift-IR.
     - medium
     - ``trst_n`` releases the TAP directly, with TMS required high around
       the release.
     - testbench ``tap`` and ``resets`` runs: a TAP access at the first TCK
       edge after release
   * - S5. The sustained run averages 39% decoder idle time into the power
       that sets the IR-drop check, so a grid that passes at 1.6% could drop
       about 2.6% while decoding.
     - medium
     - Power for the drop check is taken from the first inner pass to the
       last outer pass of a frame, and for BIST only while March C- runs.
     - the ``workload`` and ``bist`` runs print their windows as FIGUREs;
       ``[power]`` takes the decoding window; ``checks/power_compare``
       (``make check-power``) computes both windows' power on the final
       netlist and the drop at 1.25 times the heavier

Runs of the first review's findings
-----------------------------------

Results of the runs named above, on the layout of run 006 (``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Finding
     - Run
     - Result
   * - R3
     - floorplan with pad ring and core ring; global route of every net,
       the pad nets included
     - die 2,820 um square; global route with no overflow on Metal2 to
       Metal5 (11.2% of the resources used)
   * - R6
     - ``shift`` and ``capture`` timing at every corner; scan shift
       simulation through every chain on the final netlist
     - setup +0.987 ns and hold +0.110 ns at the slow corner, hold
       +0.008 ns at the fast one; every chain starts and ends on a
       rising-edge flop, and the shift simulation passes
   * - R7
     - ``func`` timing at the slow corner; testbench ``tap`` run
     - TDO meets its 45% output delay against the next falling edge with
       18.7 ns to spare; the ``tap`` run checks high impedance outside the
       shift states
   * - R10
     - floorplan check on the final database
     - 51.4% (0.924 mm2 of cells without fill and 1.288 mm2 of macros over
       4.306 mm2 of core less the keep-out), target 52%; the placed-design
       check runs in CI
   * - R11
     - clock-tree stage, both corners
     - SRAM clocks 1.82 to 2.06 ns ahead of the flop mean at the slow corner
       and 0.76 to 0.99 ns at the fast one, more than the planned 0.8 ns at
       the slow corner; worst SRAM input hold slack +0.208 ns (slow) and
       +0.015 ns (fast); hold buffers 4.40% of cell area after the tree and
       5.42% on the final database (limit 8%)
   * - R12
     - sign-off electrical check at every corner
     - the 23 output and tri-state pads' outside pins listed under
       ``[[timing.macro_pin]]`` pass within their tables, except the two
       tri-state pads (``tdo``, ``spi_miso``) at 10.25 pF, whose tables end
       at 10 pF; that miss stands in ``signoff/pending``
