007 Designed clock tree, new grid and stitch, and sign-off passes
=================================================================

``make gds THREADS=8`` from synthesis on the RTL of commit 351432a (BIST
status as one qualified word, TAP update stages on the falling edge of TCK)
with the flow of commit d8d7507, then ``make signoff THREADS=12``. The
stages up to ``6_4_eco`` ran once with the flow of commit deb6982; the ECO
second pass was added (dc982db) and given setup sizing (d8d7507) after its
first results, and make reran the ECO stages on the same routed database.
A stray restart at the stitch stage was stopped before it wrote anything,
so the stitch log of the build is that restart's and not the run's.

Cause and fix
-------------

Run 006's ``clk`` registers arrived 2.2 to 4.8 ns after the pad and the
SRAMs 1.8 to 2.1 ns ahead of the register mean. The tree builder hung the
engine clock gates and the ten SRAMs on one macro tree, whose leaves drove
clusters up to 800 um wide, and the placer had left the gates at the
spine, so each engine tree started far from its registers and 1 to 1.3 ns
after the ungated ones. The tree is now designed in ``flow/clock_tree.tcl``
(clocking document): a trunk of ``buf_16`` repeaters from the pad to the
core centre, one branch per group of sinks, the gates at their registers'
centroid with a buffer on their output, the builder below the branch ends
only, and delay stages at the branch heads to balance the group means, with
the SRAMs 0.8 ns ahead.

Three other fixes went into the same run. The followpins no longer reach
the core ring, which fed each of them from the side through the outermost
strap, and the TopMetal2 straps stand 40 um apart (run 006: Metal1 at 123.4%
of the DC limit). The scan stitch searches each strip with 2-opt and run
moves on a cost that adds half the Q-to-SI distance to the tapped-net wire.
The global-route stage no longer repairs hold.

The ECO stage lost setup on its first pass: rerouting its changes
lengthened the net of an ``a22oi_1`` on the handover bus from 0.11 to
0.17 pF, and the path from ``u_core.u_ctrl.phase`` to engine 1's
``branch_q`` fell from +0.59 to +0.30 ns on the ECO's own extraction, while
a few shift and SRAM input paths ended at -0.099 ns. A second pass on its
own extraction upsizes cells under 0.6 ns of setup and repairs hold again.

::

  6_4_eco   before: setup 0.588 ns, hold -2.115 ns
            Inserted 633 hold buffers. SRAM input nets buffered: 53
            after: setup 0.300 ns, hold -0.099 ns
  6_5_hold  Resized 2 instances: 2 up
            Inserted 13 hold buffers.
            after: setup 0.444 ns, hold 0.003 ns

Results
-------

Sign-off: **SIGNOFF PASS** for ``navelwort``, 30 checks passed, with
frozen, rebuilt, levels and record not applicable. The bench, coverage and
mutants figures of this run came from the bench before its macro-pin check;
``signoff run --only design,bench,coverage,mutants,gatesim --record`` on
commit d5fcbdf renewed them (mutants 30 of 30, control 20 of 20).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 007
   * - Setup WNS, slow, func and bist (ns)
     - +0.792
     - +0.686
   * - Setup WNS, slow, shift and capture (ns)
     - +0.987
     - +1.045
   * - Hold WNS, fast, every mode (ns)
     - +0.008
     - +0.045
   * - Hold buffers (share of cell area)
     - 6,848 (5.40%)
     - 1,921 (1.60%)
   * - ``clk`` registers, slow, final database (ns)
     - 1.78 to 4.64, mean 3.86
     - 3.38 to 4.26, mean 3.61
   * - SRAM clock ahead of the register mean, slow (ns)
     - 2.03
     - 0.79
   * - Scan wire, routed
     - 5.20%
     - 3.38% (89.7 of 2,654.3 mm)
   * - Metal1 current density, decoding window
     - 123.4% (VDD), 80.7% (VSS)
     - 30.5% (VDD); every layer under 50%
   * - Static IR drop at the decoding power, VDD / VSS
     - 1.141% / 0.648%
     - 0.817% / 0.45%
   * - Electrical
     - open at ``tdo`` and ``spi_miso`` (10.25 pF)
     - 37 of 37 pass (9.5 pF board load)
   * - Cell area, utilization (own measure)
     - 0.924 mm2, 51.4%
     - 0.874 mm2, 50.2%
   * - Logic cells, flops
     - 31,436, 7,567
     - 31,153, 7,555
   * - Repair on global routes
     - 4,397 s
     - 996 s

Worst setup paths at the slow corner in ``func``, all from the iteration
controller across the handover bus into engine 1's branch metrics, and the
worst hold path at the fast corner:

::

  0.6859  u_core.u_ctrl.phase$_DFF_PN0_ -> u_core.u_engine1.branch_q[6]$_DFF_P_
  0.6910  u_core.u_ctrl.phase$_DFF_PN0_ -> u_core.u_engine1.branch_q[41]$_DFF_P_
  0.7739  u_core.u_ctrl.phase$_DFF_PN0_ -> u_core.u_engine1.branch_q[5]$_DFF_P_
       3  180.6487  2.3171  1.7955  8.0767 ^ u_core.handover[32]_sg13g2_a22oi_1_A2/Y (sg13g2_a22oi_1)
                            0.1830  11.7381   clock reconvergence pessimism
                                    0.6859   slack (MET)

  0.0453  u_core.u_engine0.sv_wr_data[27]$_DFF_P_ -> u_core.u_sv0.g_256.u_macro (B_DIN)
                    0.0718  0.0178  1.3588 ^ u_core.u_sv0.g_256.u_macro/B_CLK
                            0.3694  1.7029   library hold time
                                    0.0453   slack (MET)

The setup paths run from an ungated register to engine 1's registers. In
run 006 the engine trees came 1 ns or more after the ungated registers, so
these paths had that much skew in their favour; balanced, they keep 0.686
ns, 0.106 ns less than run 006. The ``a22oi_1`` still drives 0.18 pF with a
2.3 ns slew, so a tighter transition limit in repair would recover more.

Clock report of the final database (``make check-clock-tree``, slow corner,
every mode alike):

::

  clock   corner           mode      sinks    mean     min     max  spread    sram  offset
  clk     slow_1p08V_125C  func       7414   3.608   3.381   4.255   0.874   2.821   0.787
  ch_clk  slow_1p08V_125C  func         64   1.013   0.994   1.101   0.107       -       -
  tck     slow_1p08V_125C  func         73   1.331   1.321   1.371   0.050       -       -

The own check fails on the ``clk`` register spread (0.874 ns against
0.6 ns) and on the latest register (4.255 ns against 4.2 ns). 99% of the
registers lie within 0.71 ns. The latest are the read registers of
``u_sv1`` at the north-east corner, at the far end of the ungated
registers' tree, which spans the whole core. Three other trees were built
on this run's placement and judged at the tree stage, on placement
estimates, against this run's own 3.53 to 4.20 ns there:

.. list-table::
   :header-rows: 1

   * - Tree stage trial (slow, placement estimates)
     - Ungated registers (ns)
     - Registers, all groups (ns)
     - Hold buffers
   * - run 007: one branch for the ungated registers
     - 3.53 to 4.20
     - 3.53 to 4.20
     - 1,232
   * - four quadrant branches for them
     - 3.51 to 4.56
     - 3.51 to 4.56
     - 1,762
   * - one branch, leaf clusters of 60 um and buffers every 100 um, as in
       run 006
     - 3.74 to 4.71
     - 3.74 to 4.71
     - 1,484
   * - three branches: registers within 500 um of the spine, and those of
       each macro column
     - 3.56 to 4.07
     - 3.56 to 4.07
     - 1,303

The last one narrows the spread at the tree stage from 0.67 to 0.51 ns. It
was taken on through routing, both ECO passes, fill and extraction with the
flow scripts of this run, in a scratch build on the same placement, and
measured by the same check on its final database; no sign-off run was made
on it:

::

  clock   corner           mode      sinks    mean     min     max  spread    sram  offset
  clk     slow_1p08V_125C  func       7414   3.881   3.498   4.198   0.700   3.129   0.753
  ch_clk  slow_1p08V_125C  func         64   1.024   1.008   1.097   0.089       -       -
  tck     slow_1p08V_125C  func         73   1.334   1.325   1.377   0.053       -       -
  6_5_hold  after: setup 0.620 ns, hold 0.017 ns   (this run at the same point: 0.444, 0.003)

It meets the insertion target and misses the spread target by 0.1 ns. It
is not in the flow yet, since only a whole run can judge it. The miss stands
in ``signoff/pending``.

Not checked
-----------

- This was not a run from a clean checkout: the ECO stages were rerun on
  the same routed database as they changed, and the testbench changed
  while the sign-off run was going (the figures were renewed as above).
- The hand-off views of this run read back clean with ``make
  check-views`` as part of ``make signoff``.
