011 Mainline baseline for release 2.0
=====================================

The mainline holds release 1.2 folded into the tree and silicon revision 3
(``IDCODE`` 0x35CCC001, ``REVISION`` 0x0003). Run 011 builds it with release
1.0's flow unchanged, as the baseline that the power work of release 2.0 is
judged against. No closure work was done on it, since release 2.0 redoes the
layout.

``make signoff THREADS=8`` ran in a fresh clone with an empty build folder.
The clone was made at commit c71541d (the fold and the revision step) and
moved to 0130488 while the detailed router ran, then to 6282cd3 during the
ECO stage, before make reached fill. The later commits add the frame-period
figures to the workload run, documents, the BIST unit bench's hold runs and
their fault, the mainline's Makefile and the kept ECO tools. None of them
changes the RTL, the constraints or a flow script that a stage up to the
views reads, so every stage ran from the files of c71541d, and the sign-off
run and the own checks from those of 6282cd3. Synthesis to the hand-off
views took 74 minutes, the sign-off run 51 minutes and the own checks 24;
make ended without an error after 2 hours 29 minutes.

Sign-off
--------

**SIGNOFF PASS** for ``navelwort``: 29 checks pass, and lock, frozen,
rebuilt, levels and record have nothing to judge (no locked copy beside the
clone, and the run wrote ``runs/signoff.csv`` with ``--record``). The faults
check caught all nine planted faults, among them the release changes taken
back (``tck_refusal_reverted`` in ``bist_busy``, ``revision_reverted_tap``
and ``revision_reverted_spi``) and the collar hold dropped in the BIST unit
bench. Every own check of ``make signoff`` passed.

The bench in this run is that of 6282cd3: the workload run with its
frame-period figures, before the bench checks of the freeze were added. The
bench as frozen was run after it (last section).

.. list-table:: Targets (run 011 against run 008, release 1.0)
   :header-rows: 1

   * - Target
     - Specification
     - Run 008
     - Run 011
   * - Setup WNS, slow corner, ``func`` and ``bist``
     - >= 0 at 115.2 MHz
     - +0.884 ns
     - +0.799 ns
   * - Setup WNS, slow corner, ``shift`` and ``capture``
     - >= 0
     - +0.982 ns
     - +0.890 ns
   * - Hold WNS, fast and slow corner
     - >= 0
     - +0.049 ns, +0.094 ns
     - +0.025 ns, +0.165 ns
   * - Decode time, six iterations
     - <= 24,000 cycles
     - 20,117
     - 20,117
   * - Last soft bit to last byte
     - <= 26,500 cycles
     - 22,186
     - 22,186
   * - Logic cells, flops
     - about 31,000 (ceiling 62,000)
     - 31,153, 7,555
     - 31,439, 7,555
   * - Scan chains
     - 8 within 1%
     - 944 to 945, 0.11%, 4 lockup latches
     - 944 to 945, 0.11%, 4 lockup latches
   * - Scan wire
     - < 5% of signal wire
     - 3.36%
     - 3.20% (86.1 of 2,689.4 mm)
   * - Utilization (own measure)
     - 52% on the final database
     - 50.2%
     - 50.3% (cells 0.878 mm2)
   * - Global route, DRC, LVS
     - no overflow, clean
     - clean
     - clean; 0 router violations, 0 DRC counted by sign-off, LVS passes
   * - Electrical
     - board loads
     - 37 of 37
     - 37 of 37
   * - Static IR drop, decoding, at its own power and at 1.25 times
     - <= 1.6% and <= 2%
     - 0.817% / 0.444%, 1.024% / 0.557%
     - 0.835% / 0.430%, 1.048% / 0.539% (VDD / VSS)
   * - Grid current density
     - < 70% of the DC limit
     - 47.5% (TopVia2)
     - 47.5% (TopVia2), Metal1 28.2%
   * - Hold buffers
     - < 8% of cell area
     - 2,061 (1.72%)
     - 2,179 (1.81%)
   * - ``clk`` registers, slow corner (own targets 0.6 ns, 4.2 ns, SRAMs 0.6 to 1.0 ns ahead)
     - 
     - 3.668 to 4.138 ns, SRAMs 0.800 ns ahead
     - 3.614 to 4.053 ns (spread 0.439), SRAMs 0.841 ns ahead
   * - Sign-off power, decoding window
     - 
     - 148.0 mW
     - 147.95 mW (25.83 uJ over 174.6 us)
   * - BIST window power (own check)
     - 
     - 46.3 mW
     - 46.3 mW
   * - Coverage, mutants
     - 90%; 26 of 30 and 14 of 20
     - 99.58% / 97.52%; 30, 20
     - 99.58% / 97.52%; 30, 20
   * - Keep-out, TopMetal2 spacing, views
     - 
     - pass
     - pass

Worst paths of the sign-off run:

::

  setup func slow  +0.799  u_core.u_engine3.branch_q[45] -> u_core.u_engine3.u_acs.survivor_q[100]
  setup shift slow +0.890  spi_cs_n -> spi_miso (shift and capture)
  hold  func fast  +0.025  u_core.u_engine0.sv_wr_data[24] -> u_core.u_sv0.g_256.u_macro B_DIN[24]
  hold  func slow  +0.165  u_core.u_capture.write_quarter[7] -> u_core.u_ch0.u_macro A_DIN[7]

The worst setup path moved from the controller's handover bus into engine
3's branch metrics, and lost 0.085 ns. The ECO stage's second pass ended
with its own hold at -0.003 ns and 27 hold buffers, and sign-off reads
+0.025 ns at the fast corner. Both are within what a new layout moves by,
and release 2.0 redoes both. Nothing here was closed by hand.

::

  6_4_eco   clock spread: clk_engine1_113958 delayed by 1 stages, registers below 3.571 to 3.816 ns
            Inserted 606 hold buffers.
            after: setup 0.338 ns, hold -0.054 ns
  6_5_hold  clock insertion: latest register u_core.u_engine0.difference_q[11] at 4.183 ns, stage clk_delay_1213991 taken out
            Inserted 27 hold buffers.
            after: setup 0.565 ns, hold -0.003 ns

.. image:: ../doc/images/navelwort_units.png
   :width: 60%

The picture is drawn from this run's final DEF by ``make picture-units``.
