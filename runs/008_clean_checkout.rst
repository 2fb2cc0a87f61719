008 Clean checkout, clock tree set again on the routed database
================================================================

``make signoff THREADS=8`` on a fresh clone with an empty build folder: RTL
of commit 351432a (unchanged since run 007), flow of commit f963835. The
clone was made at commit 261753c, and moved to f963835 while the detailed
router was running, before make reached the ECO stage. f963835 changes only
the ECO script and the clocking document, which no earlier stage reads, so
every stage ran from the files of f963835. Synthesis to the hand-off views
took 53 minutes.

Cause and fix
-------------

Run 007's ``clk`` registers spread by 0.874 ns against the 0.6 ns target,
and the latest came at 4.255 ns against 4.2 ns. One tree served all
ungated registers, so its far leaves came last. The per-column tree of run
007's record (a branch each for the registers beside the west and the east
macro column and along the spine) spread 0.700 ns on a final database.
Three registers made most of that: the tree builder had hung them straight
on nets one level or more above the leaves, up to 0.19 ns before their
neighbours.

Three changes went in:

- The per-column branches (``flow/clock_tree.tcl``).
- Every register on an inner tree net that is more than 0.05 ns early
  against its group's mean gets a leaf buffer of its own, balanced to that
  mean (15 leaves).
- The tree stage balances on placement estimates, and the branches move
  apart by up to 0.2 ns once routed. Each ECO pass now sets the tree again
  on its own extraction. While the latest register is after 4.15 ns and
  its path carries a balancing stage, that stage comes out; then the
  highest subtrees whose registers are all more than 0.5 ns before the
  latest get ``buf_4`` stages at their input (clocking document).

The ECO steps did this in run 008:

::

  6_4_eco   clock insertion: latest register u_core.u_ex1.read_q[8] at 4.180 ns, stage clk_delay_1813766 taken out
            clock spread: clkbuf_1_0_0_clk_core_east_invert_b_net delayed by 1 stages, registers below 3.535 to 3.653 ns
            clock spread: clk_engine1_113723 delayed by 1 stages, registers below 3.548 to 3.728 ns
            Inserted 652 hold buffers.
            after: setup 0.561 ns, hold -0.024 ns
  6_5_hold  clock insertion: latest register u_core.u_engine0.u_acs.survivor_q[41] at 4.154 ns, stage clk_delay_1013758 taken out
            clock spread: clkbuf_2_3_0_clk_core_east_invert_b_net delayed by 1 stages, registers below 3.604 to 3.720 ns
            clock spread: clkbuf_1_1_0_u_core.u_engine0.engine_clk delayed by 1 stages, registers below 3.546 to 3.599 ns
            Inserted 108 hold buffers.
            after: setup 0.640 ns, hold 0.019 ns

Results
-------

Sign-off: **SIGNOFF PASS** for ``navelwort``, 30 checks passed, with
frozen, rebuilt, levels and record not applicable (the run wrote
``runs/signoff.csv``). Every own check of ``make signoff`` passed, and make
ended without an error after 116 minutes on eight threads. The pending list
is empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 008
   * - Setup WNS, slow, func and bist (ns)
     - +0.686
     - +0.884
   * - Setup WNS, slow, shift and capture (ns)
     - +1.045
     - +0.982
   * - Hold WNS, fast, every mode (ns)
     - +0.045
     - +0.049
   * - Hold WNS, slow (ns)
     - +0.052
     - +0.094
   * - ``clk`` registers, slow, final database (ns)
     - 3.381 to 4.255, mean 3.608
     - 3.668 to 4.138, mean 3.837
   * - ``clk`` register spread, slow (target 0.6 ns)
     - 0.874
     - 0.470
   * - SRAM clock ahead of the register mean, slow (ns)
     - 0.787
     - 0.800
   * - ``ch_clk`` and ``tck`` register spread, slow (ns)
     - 0.107, 0.050
     - 0.113, 0.065
   * - Hold buffers (share of cell area)
     - 1,921 (1.60%)
     - 2,061 (1.72%)
   * - Scan wire, routed
     - 3.38%
     - 3.36% (89.3 of 2,655.4 mm)
   * - Scan wire at global route (spanning-tree estimate)
     - not measured
     - 3.37% (86.0 of 2,552.0 mm)
   * - Worst current density, decoding window
     - 47.6% (TopVia2), Metal1 30.5%
     - 47.5% (TopVia2), Metal1 30.0%
   * - Static IR drop at the decoding power, VDD / VSS
     - 0.817% / 0.449%
     - 0.817% / 0.444%
   * - The same at 1.25 times the decoding power
     - 1.025% / 0.563%
     - 1.024% / 0.557%
   * - Sign-off power, decoding window (mW)
     - 148.3
     - 148.0
   * - Cell area, utilization (own measure)
     - 0.874 mm2, 50.2%
     - 0.874 mm2, 50.2%
   * - Logic cells, flops
     - 31,153, 7,555
     - 31,153, 7,555
   * - DRC counted by sign-off
     - 0 (953 Pad.fR markers in black boxes)
     - 0 (953 Pad.fR markers in black boxes)
   * - Own checks
     - clock tree fails
     - all pass

Worst setup paths at the slow corner in ``func``, and the worst hold path
at the fast corner:

::

  0.8839  u_core.u_ctrl.pass_outer$_DFF_PN0_ -> u_core.u_engine1.branch_q[6]$_DFF_P_
  0.8889  u_core.u_ctrl.pass_outer$_DFF_PN0_ -> u_core.u_engine1.branch_q[41]$_DFF_P_
  0.9589  u_core.u_engine1.branch_q[22]$_DFF_P_ -> u_core.u_engine1.u_acs.survivor_q[55]$_DFF_P_
       3  139.3005  1.3126  1.0818  8.2063 v u_core.handover[32]_sg13g2_a22oi_1_A2/Y (sg13g2_a22oi_1)
                    0.0385  0.0010 12.0802 ^ u_core.u_engine1.branch_q[6]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                            0.1983 12.0175   clock reconvergence pessimism
                                    0.8839   slack (MET)

  0.0494  u_core.u_engine0.sv_wr_data[25]$_DFF_P_ -> u_core.u_sv0.g_256.u_macro (B_DIN[25])
                    0.2521  0.0986  1.3361 ^ u_core.u_sv0.g_256.u_macro/B_CLK
                            0.3624  1.6665   library hold time
                                    0.0494   slack (MET)

The controller-to-engine-1 paths are still the worst. Their capture clock
comes 0.26 ns later than in run 007 and their launch about 0.29 ns later,
so the gain of 0.2 ns is on the data path: the ``a22oi_1`` on the handover
bus drives 0.14 pF with a 1.3 ns slew, against 0.18 pF and 2.3 ns in run
007. Why that net came out lighter was not examined. Shift and capture
lost 0.06 ns, and hold buffers rose by 140, as the branches moved.

Clock report of the final database (``make check-clock-tree``, every mode
alike):

::

  clock   corner           mode      sinks    mean     min     max  spread    sram  offset
  clk     slow_1p08V_125C  func       7414   3.837   3.668   4.138   0.470   3.037   0.800
  ch_clk  slow_1p08V_125C  func         64   1.056   1.040   1.154   0.113       -       -
  tck     slow_1p08V_125C  func         73   1.313   1.304   1.369   0.065       -       -
  clk     typ_1p20V_25C    func       7414   2.463   2.347   2.680   0.333   1.958   0.505
  clk     fast_1p32V_m40C  func       7414   1.682   1.603   1.903   0.299   1.347   0.335

The scan wire at global route was measured after the run, by
``checks/scan_chains.py`` on the global-route database ``6_2_grt.odb``,
which holds no wires yet, so the check takes its spanning-tree estimate.

The SDC views were read back after the run too: ``make check-views`` at
commit 97edb2e, which adds that read-back, passed on this run's views with
make rebuilding nothing.

Not checked
-----------

- The clone changed commit during the run, as stated above. A second clean
  clone of f963835 was not built; the flow repeats exactly at a fixed
  thread count, and make reran no stage whose inputs were unchanged.
- The ECO's clock steps were tried through routing only in this run. Their
  first version (spread only, on the per-column tree of run 007's
  placement) reached 3.763 to 4.174 ns on its first pass's extraction; its
  second pass stopped on a script that changed under it, so it has no final
  figure.
