Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, a second time later from the same documents,
and a third time from the records of the first full pass.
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

Review of the first full pass
-----------------------------

The layout, records and constraints of run 006 were reviewed once more, with
no flow run. The failing cases and their fixes:

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13. The fail bits, done and running crossed into ``tck`` each
       through its own synchronizer. In the TCK period where a run ends,
       a BIST_STATUS capture can show done with a failing macro's bit still
       clear, so a bad die reads as good.
     - high
     - The status crosses as one qualified word. The ``clk`` side writes the
       fail bits a cycle before done and running change, and changes the
       word only while running is high or in answer to a request. Only
       running is synchronized into ``tck``, and the ``tck`` side loads the
       whole word while it sees running low and no request in flight.
     - testbench ``bist_end`` run: failing macros, BIST_STATUS captured at
       every TCK edge from ten before to ten after done, at four phases;
       it failed on the frozen RTL
   * - R14. The instruction register changed on the rising edge after
       Update-IR, half a period later than IEEE 1149.1 has it.
     - medium
     - The instruction register and the BIST_START update stage are clocked
       by ``tck_clock``'s output, the falling edge of TCK in operation and
       TCK itself in scan test.
     - TAP unit test: the instruction at the falling edge in Update-IR; it
       failed on the frozen RTL
   * - R15. The ``clk`` registers arrived 2.2 to 4.8 ns after the pad through
       14 to 15 levels, and the SRAM branches 1.8 to 2.1 ns ahead of the
       register mean against the planned 0.8 ns, which cost setup margin
       under the 5% derate and most of 6,848 hold buffers.
     - medium
     - A tree designed from the floorplan (clocking document): trunk,
       one branch a sink group (the ungated registers in three columns),
       gates at their registers, balanced branch means and the SRAMs 0.8 ns
       ahead. The ECO stage sets the branches again on its own extraction.
     - ``make check-clock-tree`` on the final database at every corner and
       mode
   * - R16. Routed scan wire was 5.20% of signal wire, mostly from the
       chain order.
     - medium
     - Each strip is ordered by a local search on the tapped-net wire plus
       half the Q-to-SI distance, with a cost on a change of gate output.
     - the chain check at global route and on the final database
   * - R17. A VSS followpin at 80.7% and a 0.26 um VDD cell pin at 123.4% of
       the DC limit.
     - medium
     - The followpins no longer reach the ring, which fed them from the
       side, and the TopMetal2 straps stand 40 um apart. The check lists the
       shapes it counts and names a cell pin's instance and master.
     - ``make check-current-density`` on the decoding window
   * - R18. The bond pads meet their pad cells on the cell's 3 um pad strip,
       and the kit's recommended rule Pad.fR marks all 73 pads.
     - medium
     - None in the layout. The kit's own pad-ring arrangement places the
       same 70 um bond pad abutted at the same offset, and gives the same
       markers (see below).
     - the kit's DRC deck on a row of seven pad types

Bond pads and the kit's pad cells
---------------------------------

The kit's layout rules (section Pad Dimensions) recommend a metal exit of
at least 7 um in width (Pad.eR) and length (Pad.fR) from a pad on each
metal layer, and the kit's DRC deck checks Pad.fR from Metal1 to TopMetal2.
Every ``sg13g2_IOPad*`` cell has its pad terminal as a 70 x 3 um strip on
Metal2 to TopMetal2 at its outer edge, with its own via stack, and the
cell's bus starts 7 um further in. The only pad-ring arrangement that the
kit ships, the LibreLane set-up of its I/O library, places the same
``bondpad_70x70`` abutted at an offset of (5, -70) um, as our floorplan
does.

We ran the kit's deck (flat, recommended and extra rules, no density) on a
row of the seven pad types that the chip uses, each with that bond pad as
the kit places it. Weighted by the chip's pad mix, the row gives 552, 73,
73, 73, 73 and 109 Pad.fR markers on Metal2 to TopMetal2, 953 in all,
exactly the count of run 006. So the markers come with the kit's own
arrangement, and we keep it.

No offset or overlap of a 70 um bond pad clears the rule: the 3 um strip
then either ends inside the 7 um exit zone or puts its TopVia2 under the
bond pad's opening (Pad.gR), and past about 3.25 um of overlap the two
cells' vias collide (V3.b, a required rule). A bond pad drawn with the
kit's ``bondpad`` cell, 70 x 63 um with a 7 um neck on Metal3 to
TopMetal2, gave no marker on the same row, but it shrinks the passivation
opening to 65.8 x 58.8 um, and its abstract and LVS behaviour in sign-off
were not tried, so it is not taken.

Runs of the first review's findings
-----------------------------------

Results of the runs named above, on the layout of run 008 (``runs/``).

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
       Metal5 (10.8% of the resources used)
   * - R6
     - ``shift`` and ``capture`` timing at every corner; scan shift
       simulation through every chain on the final netlist
     - setup +0.982 ns and hold +0.094 ns at the slow corner, hold
       +0.049 ns at the fast one; every chain starts and ends on a
       rising-edge flop, and the shift simulation passes
   * - R7
     - ``func`` timing at the slow corner; testbench ``tap`` run
     - TDO meets its 45% output delay against the next falling edge with
       18.7 ns to spare; the ``tap`` run checks high impedance outside the
       shift states
   * - R10
     - floorplan check on the final database
     - 50.2% (0.874 mm2 of cells without fill and 1.288 mm2 of macros over
       4.306 mm2 of core less the keep-out), target 52%; the placed-design
       check runs in CI
   * - R11
     - clock-tree stage, both corners
     - SRAM clocks 0.80 ns ahead of the register mean at the slow corner
       and 0.34 ns at the fast one on the final database; worst hold slack
       +0.049 ns (fast, an SRAM data input); hold buffers 1.10% of cell
       area after the tree and 1.72% on the final database (limit 8%)
   * - R12
     - sign-off electrical check at every corner
     - the 23 output and tri-state pads' outside pins listed under
       ``[[timing.macro_pin]]`` pass within their tables; the two tri-state
       pads (``tdo``, ``spi_miso``) are specified into 9.5 pF, 9.75 pF with
       the pad's own pin, inside tables that end at 10 pF
   * - R13
     - testbench ``bist_end`` run on the RTL and the final netlist
     - passes; on the frozen RTL it failed, and with a synchronizer model
       that resolves one edge late it read words such as 0x0500, done with
       a failing macro's bit clear
   * - R14
     - TAP unit test
     - passes; 29 errors on the frozen RTL
   * - R15
     - ``make check-clock-tree`` on the final database
     - registers 3.668 to 4.138 ns after the pad at the slow corner (run
       006: 1.78 to 4.64; run 007: 3.381 to 4.255), a spread of 0.470 ns
       against 0.6 ns, and SRAMs 0.80 ns ahead; every target met
   * - R16
     - chain check on the final database
     - scan wire 3.36% of routed signal wire (run 006: 5.20%)
   * - R17
     - ``make check-current-density`` on the decoding window
     - worst Metal1 30.0% (run 006: 123.4%), every layer under 50%
   * - R18
     - the kit's DRC deck on a row of seven pad types
     - the kit's arrangement gives the same 953 Pad.fR markers as the
       chip; the sign-off DRC counts none

Review of the release 1.1 plan
------------------------------

The plan's section on release 1.1 (a functional ECO with spare cells on the
release 1.0 layout) was reviewed from that section and the released project
of run 008, with no flow run.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19. A spare scan flop with clock, reset and scan inputs tied off is
       clocked by nothing: sign-off reports an unclocked register and
       unconstrained endpoints, the chain check and the shift-order script
       stop on a scan flop on no chain, and the floorplan check fails on a
       scan enable that does not come from its pad.
     - high
     - The spare groups hold combinational cells only. A later fix that
       needs a register is an all-layer change.
     - sign-off of release 1.1 and every own check of release 1.0 on the
       ECO database; the floorplan check fails on a spare flop
   * - R20. ``BIST_START`` captures 0, so a second start needs a new shift,
       and its Update-DR comes at least 250 ns after the first, when the
       synchronized running flag is already high. No start during a run
       reaches the ``clk`` side, ``BIST_RESULT.refused`` is never set by
       one, and a tester polling for 0x2000 stops in mid-run on 0x2800. A
       start in the two or three TCK edges after a run ends is refused
       although the controller is idle.
     - high
     - *Interface* states all of this for release 1.1, beside release
       1.0's behaviour, and the BIST procedure polls on bit 13 alone.
     - testbench ``bist_busy`` run of release 1.1; it fails on the release
       1.0 RTL
   * - R21. The final database of release 1.0 has every free site filled,
       so an ECO there would have to remove fill, which a frozen placement
       forbids, and the cell counts would be off by thousands.
     - high
     - The ECO starts from the rebuilt routed database before fill
       (``6_5_hold.odb``), and fill and the GDS follow as in release 1.0.
     - the frozen check of the release 1.1 sign-off, started from that
       database
   * - R22. The plan kept spares out of four of the ten pin channels only,
       while the floorplan cuts or thins rows along the pin edge of every
       macro. Spares there take the room that buffers beside the SRAM pins
       need for a later hold fix.
     - medium
     - No spare group in any row that the floorplan cuts or thins along a
       macro's pin edge, nor in the keep-out.
     - the floorplan check on the ECO database, which counts the groups by
       region and fails on a spare in a pin channel or the keep-out; its
       test feeds it a spare in each

Results on run 009:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Finding
     - Run
     - Result
   * - R19
     - sign-off of release 1.1 and every own check on its final database
     - the groups hold ten gates and two tie cells each, no flop; the clocks,
       constrained and structure checks pass, and the chain check finds
       7,555 scan flops on eight chains, as in release 1.0
   * - R20
     - testbench ``bist_busy`` run, on the patched RTL and both netlists
     - passes; on release 1.0's RTL it fails (``BIST_STATUS 2000 at the
       Capture-DR after a start during the run, expected 2800``), and the
       sign-off fault that takes the change back is caught by it
   * - R21
     - frozen check of the release 1.1 sign-off, from release 1.0's
       ``6_5_hold.odb``
     - outline, pins, pin order, placement and clock tree unchanged; 1,357
       cells added, 1 removed, 0 moved, 612 nets rerouted, fill not counted
   * - R22
     - floorplan check on the final database of release 1.1, and its test
     - 113 groups in eight regions, none in a pin channel or the keep-out;
       the test's spares in a kept pin-channel row and in the keep-out
       margin fail it

Review of the release 1.2 plan
------------------------------

The plan's section on release 1.2 (a metal-only revision on the masks of
release 1.1) was read with the released project of run 009 and the help of
the sign-off command, with no flow run.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - R23. The routing method of release 1.1 takes the whole wire off every
       touched net and runs the detailed router on the whole database. In
       run 009 that rewired 382 neighbours beside the 230 changed nets and
       moved clock trunks. The nets that the revision taps can run on
       Metal4 or Metal5, so rerouting them or their neighbours changes masks
       that the revision keeps.
     - high
     - A touched net keeps its wiring on every layer. A cut removes only
       wiring on Metal1 to Metal3 that no kept pin needs, and only the new
       branches are routed, in a session of their own with every other
       shape held, and joined to the old wiring on Metal2 or Metal3.
     - the frozen check of the release 1.2 sign-off, with Via3 and every
       layer above it held, and ``nets_rerouted`` against its exact goal
   * - R24. Nothing compared release 1.2 with the masks of release 1.1,
       and the fill on the base layers is in no check. The frozen check
       reads the databases only, while the Activ and GatPoly fill and the
       fill of Metal4 and above are drawn in the GDS alone, at every stream.
       In run 009 make restreamed the GDS because of a file date. A changed
       fill script or tool would alter base-layer masks with every check
       passing.
     - high
     - A digest of every layer and datatype of the 1.1 GDS is committed with
       its generator. The rebuilt 1.1 GDS is checked against it before the
       revision starts, and the 1.2 GDS is compared with 1.1's on every
       layer and datatype but Metal1 to Metal3, Via1, Via2 and their fill.
       Stages are redone on content, not dates.
     - ``checks/gds_masks.py`` in ``make signoff``, and its test, which
       moves one fill shape by 1 nm and fails
   * - R25. A new ``passed`` bit in ``BIST_RESULT`` would make a passing run
       read 0x4400 where releases 1.0 and 1.1 read 0x0400, so host software
       and the bench's ``bist`` and ``bist_busy`` checks of the whole word
       fail, and one bench run cannot hold a passing and a failing BIST run.
     - medium
     - The revision's function is a new read-only register ``REVISION`` at
       the unused address 0x0B and the IDCODE version step. No existing
       register changes its value.
     - testbench ``spi`` and ``tap`` runs of release 1.2; both fail on
       release 1.1's RTL

Results on run 010:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Finding
     - Run
     - Result
   * - R23
     - frozen check of the release 1.2 sign-off from release 1.1's
       ``6_final.odb``, with Via3 to TopMetal2 held, and the goal
       ``nets_rerouted`` of exactly 21
     - outline, pins, pin order, placement, base layers and clock tree
       unchanged, nothing changed on Via3 and above; 0 cells added,
       removed, resized or moved; 21 nets rerouted, the nets whose pins
       change
   * - R24
     - ``checks/gds_masks.py`` in ``make signoff``: the rebuilt 1.1 GDS
       against the committed digest, then the 1.2 GDS against 1.1's; its
       test in CI
     - the rebuilt 1.1 GDS equals the digest on all 57 layers and
       datatypes; the 1.2 GDS equals 1.1's on the 49 layers and datatypes
       outside Metal1 to Metal3, Via1, Via2 and their fill; the test's
       copies with one fill shape moved by 1 to 5 nm on Activ or Metal4
       fill fail both checks
   * - R25
     - testbench ``tap`` and ``spi`` runs on the twice-patched RTL and both
       netlists, and on release 1.1's RTL
     - pass on release 1.2; on release 1.1's RTL ``tap`` fails (``IDCODE
       after trst_n: IDCODE 15ccc001, expected 25ccc001``) and ``spi``
       fails (``reset value: register 0b reads 0000, expected 0002``); the
       sign-off faults that take the change back fail each run

Review of the release 2.0 plan
------------------------------

The plan's section on release 2.0 (an all-layer revision for power, with
the mainline, silicon revision 3 and a baseline first) was read with the
released project of runs 008 to 010, the RTL, the bench and the help of the
sign-off command, with no flow run. Figures marked as estimates came from
the project's power tables and the kit's Liberty.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - R26. The energy figure rested on the design's own counter and left
       out the idle part of each frame. The bench set the decoding window
       from ``DECODE_CYCLES`` and checked that register only against 24,000
       and ``LATENCY_CYCLES``, so a count 500 cycles short would take
       0.64 uJ off 25.84 uJ with nothing saved. The window covers 20,117 of
       the 32,768 cycles of a frame, so the idle gap after it (about 14 mW,
       an estimate) was never counted.
     - high
     - The 2.0 target is the energy of one frame period of back-to-back
       decoding between two pin events that the workload run prints,
       computed by the project's power check. Sign-off's power stays on the
       decoding window for the IR drop. The bench checks ``DECODE_CYCLES``
       against its own interval timed at the pins.
     - testbench ``workload`` (``FIGURE frame_start_ns`` and
       ``frame_end_ns``, and the pin-timed check of ``DECODE_CYCLES``), a
       fault that counts 256 cycles short, and the project's power check
       on the baseline
   * - R27. A clock gate at the root of its subtree sees the edge about
       1.6 ns before its registers at the slow corner (gate and buffer about
       0.5 ns, the tree below about 1.1 ns). An engine gate whose enable is
       decoded from the step controls would miss by about 0.7 ns on today's
       worst path, and placed timing with ideal clocks would not show it.
     - high
     - Every new enable comes from a flop beside its gate, loaded a cycle
       early. Gates nest only where the tree's insertion budget has room,
       and the constraints before the tree give gate clock pins their early
       arrival.
     - power work: the gating checks in ``func`` and ``bist`` at the slow
       corner on the first placed run with new gates, and the clock-tree
       check on the first routed database
   * - R28. Gating from an idle state breaks registers that reset
       synchronously. The collars' ``bist_enable`` resets synchronously
       since the clock runs during reset. With ``rst_n`` in the middle of a
       BIST run the unit looks idle at once, a gate from that state closes,
       ``bist_enable`` stays 1 and the next frame decodes wrongly. The same
       holds for the request synchronizer, the arming flag, the FIFO pointer
       synchronizers and the capture timestamp.
     - high
     - A gate stays open during its domain's reset and while any register
       behind it differs from its idle value. Those registers stay on the
       free-running clock.
     - testbench: ``rst_n`` at its minimum length in the middle of a BIST
       run, then a frame that must decode exactly, with a fault that drops
       the collars' synchronous reset. The gate rule itself belongs to the
       power work, with gate simulation from all ones.
   * - R29. The last commit before the fold never signed off releases 1.0
       and 1.1. Since the release commit of 1.0 the bench, the memory fault
       models, three own checks and the Makefile changed, so a 1.0 target at
       the last commit judged 1.0 with a bench that never signed it off. A
       worktree under ``build/`` would also be copied by every fault run.
     - medium
     - Each release is built at the commit that signed it off, with that
       commit's own target, in a worktree outside the build folder. Its
       limits are that commit's copy, which equalled the locked file when
       the release passed lock.
     - ``make release-1.0``, ``release-1.1`` and ``release-1.2``, shown to
       their design and bench checks
   * - R30. A functional request at a BIST run's entry and exit cannot be
       reached from the pins. A start is accepted only with
       ``CTRL.ENABLE`` at 0 and capture, decoding and output idle, capture
       drops ``ch_sof`` while BIST runs, and ``bist_running`` falls 8 cycles
       after the collars are released, while a capture write needs at least
       16 cycles.
     - medium
     - The BIST unit bench issues a read and a write in every cycle of entry
       and exit, and *Interface* states why no port sequence reaches them.
     - the BIST unit bench, with a fault that drops the collar's hold term

R27 and the gate rule of R28 apply to the clock gates of the power work and
are judged on its first placed and routed runs. R26, R29, R30 and the reset
test of R28 are closed on the mainline before the bench is frozen.

Results on the mainline (run 011 and the bench as frozen):

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Finding
     - Run
     - Result
   * - R26
     - testbench ``workload``; the fault ``decode_count_short``; ``make
       check-power`` on run 011
     - the run prints ``frame_start_ns`` 574,360.858 and ``frame_end_ns``
       858,852.634 beside the decoding window (574,423.800 to 749,039.360)
       and checks ``DECODE_CYCLES`` of every frame against the pins (21.25 to
       24.80 cycles left, window 21.001 to 25.001); the count 256 cycles short
       fails it (``leaving 280.80``); the power check gives 30.249 uJ for the
       frame period and 26.909 uJ for the decoding window inside it, both
       with the macros' access energy from per-cycle enables
   * - R27
     - none yet
     - belongs to the power work
   * - R28
     - testbench ``resets``: ``rst_n`` for 200 ns halfway through a BIST run;
       the fault ``collar_enable_reset_dropped``
     - pass: every macro samples BIST_EN low while ``rst_n`` is low, the
       status registers read 0 and the next frame is bit-exact; without the
       collars' synchronous reset the run fails at all ten macros
       (``u_ch0.u_macro still sampled BIST_EN high when rst_n rose``), while
       the frame alone would still decode correctly. The gate rule belongs
       to the power work.
   * - R29
     - ``make release-1.0``, ``release-1.1`` and ``release-1.2`` with
       ``RELEASE_ONLY=design,bench``, each in a worktree outside the build
       folder at its release commit
     - design and bench pass for all three (14 and 14, 14 and 15, 14 and 15
       items); lock not applicable in a worktree; a shallow clone fails
       with one line
   * - R30
     - BIST unit bench ``+test=hold`` on the testbench, kit and four-state kit
       macros; the fault ``collar_hold_dropped`` in the faults check of run
       011
     - pass: every enable of all ten macros is 0 at edges 3 to 7 and 10,257
       to 10,261 with a read and a write requested in every cycle; without
       the hold term the bench fails (``inside the hold``) at all 18 ports.
       Requests sampled at edges 1 and 2 reach the macro before the collar
       sees the run, which *Interface* states and March C- makes harmless.
