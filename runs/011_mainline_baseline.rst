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
views took 74 minutes, the sign-off run 55 minutes and the own checks 20;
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
   * - Static IR drop, decoding, at sign-off's power and at 1.25 times
     - <= 1.6% and <= 2%
     - 0.817% / 0.444%, 1.024% / 0.557%
     - 0.835% / 0.430%, 1.048% / 0.539% (VDD / VSS); 1.089% / 0.561% at
       1.25 times the corrected power (power baseline below)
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

The chains are ordered from this run's placement, so the shift order that
``flow/scan_order.py`` writes from the final database differs from release
1.2's (run 010) in 7,542 of its 7,563 rows. The chain count, the lengths
and the lockup latches are as before.

Own checks added during the run
-------------------------------

``make check-eco-tools`` entered ``make signoff`` after the run had started,
so it ran afterwards on this run's ``6_5_hold.odb``. Its trial revision
(114 spare groups, the spare ``spare_capture_g01_buf_a`` spliced ahead of a
hold buffer's input) passed both checks on the first try, but the test's
antenna case did not fail for its reason: its Metal2 stub was tied to the
spare's diffusion where the router had joined the pair on Metal2. The case
now puts a Metal1 stub on the load's pin (8bbbd93) and fails with a Metal1
ratio of 531 against 200, and the whole test passed on this run's database
and on release 1.0's.

Power baseline
--------------

``make check-power`` and ``make power-breakdown`` ran on this run's final
netlist and database at commit 75b0adc, with the bench as frozen (its
workload run is the one that the power work keeps), at the typical corner
with extracted parasitics. Every window comes from the ``workload`` run
except BIST, which comes from the ``bist`` run.

OpenSTA weighs the macros' conditioned access energy by independent duties
of MEN, WEN and REN, which rise and fall together, so it gives a macro that
is enabled only part of the time too little power. The check computes the
macros' clock pin power again from the enable states of every cycle, and
takes the energies from the corrected totals. Uncorrected, the frame period
would take less energy than the decoding window inside it.

.. list-table:: Windows (typical corner, pads included)
   :header-rows: 1

   * - Window
     - Span
     - OpenSTA
     - Macro correction
     - Corrected
     - Energy, corrected
     - Energy, OpenSTA
   * - Frame period (power frame's last symbol to the next frame's)
     - 284,491.8 ns, 32,775.6 cycles
     - 89.774 mW
     - +16.554 mW
     - 106.328 mW
     - **30.249 uJ**
     - 25.540 uJ
   * - Decoding window
     - 174,615.6 ns, 20,117 cycles
     - 148.433 mW
     - +5.669 mW
     - 154.102 mW
     - 26.909 uJ
     - 25.919 uJ
   * - BIST window
     - 89,102.1 ns, 10,265.2 cycles
     - 46.251 mW
     - +19.593 mW
     - 65.845 mW
     - 
     - 

The frame's span is 32,775.6 cycles because the bench's ``ch_clk`` runs
230 ppm slow. Sign-off's own power of the decoding window is 147.95 mW
(25.83 uJ), OpenSTA's figure on the same activity. The drop is judged at
1.25 times the corrected decoding power, 1.304 times sign-off's: 1.089% on
VDD and 0.561% on VSS against 2%.

The release 2.0 target is at most 85% of the frame energy: 25.71 uJ, or
90.4 mW averaged over the frame period.

.. list-table:: By unit, decoding window (OpenSTA, mW)
   :header-rows: 1

   * - Unit
     - Total
     - Of which clock
     - Frame period total
   * - Each engine (``u_engine0`` to ``u_engine3``)
     - 14.69 to 14.90
     - 9.95 to 10.11
     - 9.18 to 9.34
   * - Crossbar and address generator
     - 6.66 and 1.04
     - 4.05 and 0.73
     - 5.74 and 0.93
   * - Iteration controller
     - 1.84
     - 1.43
     - 1.69
   * - Capture with its channel buffers (``u_ch0``, ``u_ch1``)
     - 1.79 + 0.84 + 1.06
     - 1.58 + 0.74 + 0.68
     - 1.78 + 0.84 + 0.91
   * - Output formatter
     - 1.24
     - 1.16
     - 1.21
   * - SPI and CSR
     - 0.52 and 0.93
     - 0.52 and 0.93
     - 0.52 and 0.92
   * - MBIST controller and collars
     - 3.69
     - 3.47
     - 3.60
   * - TAP
     - 0.22
     - 0.22
     - 0.22
   * - Survivor SRAM wrappers (``u_sv0`` to ``u_sv3``), each
     - 7.05 to 7.18
     - 0.44 to 0.52
     - 3.05 to 3.15
   * - Extrinsic SRAM wrappers (``u_ex0`` to ``u_ex3``), each
     - 8.68 to 8.76
     - 0.45 to 0.49
     - 3.83 to 3.89
   * - Pads
     - 5.77
     - 
     - 6.23
   * - Total
     - 148.43
     - 
     - 89.77

Of engine 0's 14.76 mW, 8.09 mW is its reliability pipe, 3.60 mW its ACS
unit and 3.07 mW the rest, and the other engines split alike. The MBIST controller with its collars,
SPI and CSR, the TAP and the output formatter, which idle for most of the
decoding window, take 6.6 mW together, almost all of it clock.

.. list-table:: By kind, decoding window (OpenSTA, mW)
   :header-rows: 1

   * - Kind
     - Power
   * - Register clock pins (flops, latches, clock gates)
     - 26.52
   * - Clock tree cells
     - 21.36
   * - Clock wire
     - 11.54
   * - Registers, data side
     - 15.27
   * - Combinational cells
     - 11.24
   * - Extrinsic macros, each (0.905 reads and 0.916 writes per cycle)
     - 7.75
   * - Survivor macros, each (0.953 reads and 0.954 writes per cycle)
     - 6.35
   * - Channel buffers (``u_ch0`` 0.062 writes, ``u_ch1`` 0.158 reads per cycle)
     - 0.08 and 0.25
   * - Pads
     - 5.77

The clock is 59.4 mW of the 148.4 mW: pins, tree and wire. The macros'
clock pins gain 5.7 mW from the per-cycle correction, and the report
estimates the register clock pins 10.5 mW lower if the kit's unconditioned
clock-pin group counted only where no condition holds; neither correction
enters these tables.

By register (489 registers of the RTL, 7,559 flops), the clock power behind
each is its flops' clock-pin power plus an equal share of every tree cell
above them. The first rows of ``reports/power_breakdown/decoding.txt``:

::

  register                                   bits  clock gate   load fraction  clock uW
  u_core.u_engine0.u_reliability.line_q       360  engine gate  0.921          3126
  u_core.u_engine0.u_reliability.path_diff_q  232  engine gate  0.739          2213
  u_core.u_engine0.u_acs.survivor_q           128  engine gate  0.975          1156
  u_core.u_xbar.engine_data_q                  96  none         0.905           836
  u_core.u_xbar.switch_data_q                  96  none         0.905           823
  (each engine alike)

- 358 registers have no clock gate and carry 18.5 mW of clock power.
- 234 registers never load in the window and carry 7.5 mW, led by
  ``u_core.u_ch0.read_q`` (64 bits, 0.69 mW), the output formatter's and
  capture's timestamps and counters, and the CSR counters. The 315 that load
  in under 10% of the cycles carry 9.6 mW, 3.5 mW of it in the MBIST
  controller and collars.

Redundant work that a load count calls busy: in an inner pass the ACS
states 2 and 3 start, step and select exactly as states 0 and 1, so every
register indexed by state holds a copy, and the reliability pipe's registers
for states 2 and 3 follow them. In engine 0 they load in 12,874 to 13,018
of the 13,128 inner-pass cycles and differ from their originals in 0 to 231
of them (the survivor and path-difference copies around the ends of a
pass). Over the four engines their clock, data and own logic add up to at
most 8.2 mW, and the high a priori lanes and delta 2 of the survivor word,
loaded but unused in the inner pass, 0.7 mW more. These are upper bounds:
they count the registers' whole tree share and no cost for a gate.

Bench as frozen
---------------

``signoff run signoff/navelwort.toml --only
design,bench,coverage,mutants,gatesim,faults -j 6`` on this run's build at
75b0adc, whose ``tb/`` and ``tests/cases/`` are those frozen for the power
work, ended SIGNOFF PARTIAL (the other groups not asked for) with all six
groups passing in 53 minutes:

- design 14 of 14 and bench 15 of 15 items; the ten runs take 13.7 s of
  simulation together.
- coverage 99.58% of lines and 97.52% of branches; mutants 30 of 30 and 20
  of 20 in control logic caught.
- gatesim 20 of 20: every run on the synthesized and the final netlist,
  from three random starts and from all ones.
- faults 15 of 15 caught, the six faults of the freeze's new checks among
  them (``bist_status_refusal_dropped``, ``bist_accept_ignores_traffic``
  and ``bist_accept_ignores_enable`` in ``bist_busy``,
  ``collar_enable_reset_dropped`` in ``resets``, ``decode_count_short`` in
  ``workload``, ``ctrl_write_alias`` in ``spi``).

Not checked
-----------

- No closure work: the setup and hold slacks stand as the flow left them.
- The full rebuilds of releases 1.0, 1.1 and 1.2 by their release targets
  were not run; the targets were run to their design and bench checks.
- The power corrections cover the macros' clock pins only. Their address,
  data and mask pins keep OpenSTA's independent duties.
