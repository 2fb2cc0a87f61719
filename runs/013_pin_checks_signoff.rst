013 Pin checks at their promised figures, sign-off
==================================================

Run 013 builds the mainline with the pin constraints of run 012 and the two
flow fixes that run 012 called for: the repairs leave the output bus hold to
sign-off, and the ECO stage's second pass buffers macro inputs over 85% of
their slew limit. Every pin figure that *Interface* and *Integration* promise
is now one that sign-off checks at that figure.

``make signoff THREADS=7`` ran in a fresh clone at dce3f85. It stopped in the
ECO stage's second pass, whose SRAM buffering was defined inside the first
pass's block, and ran again from the first pass at 67b0820, which only
changes ``flow/eco.tcl``. The flow
took 81 minutes to the failure and 40 minutes from the first pass to the
hand-off views, with CI running beside it. The second pass buffered 13 macro
inputs over 85% of their slew limit, and sign-off's electrical check then
passed. The bus outputs got no hold buffer.

Sign-off
--------

**SIGNOFF PASS** for ``navelwort``: 29 checks pass, and lock, frozen,
rebuilt, levels and record have nothing to judge. All 15 planted faults were
caught::

  PASS  electrical   37 of 37 items passed, 3286 s
  PASS  slack        78 of 78 items passed, 3289 s
  PASS  clocks       44 of 44 items passed, 3834 s
  PASS  sdc          44 of 44 items passed, 3835 s
  PASS  exceptions   3 of 3 items passed, 3834 s
  PASS  drc          3 of 3 items passed, 4897 s
  PASS  faults       15 of 15 items passed, 1565 s
  SIGNOFF PASS navelwort: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Sign-off's figures: 31,439 logic cells and 7,555 registers, coverage
99.58% of lines and 97.52% of branches, every mutant caught, 148.3 mW in
the decoding window and 0.802% of static drop at that power.

The project's own checks were run on the same build beside the sign-off
run (``make -k`` of the list in ``make signoff``, less the current density
and power checks) and passed: floorplan, chains (944 to 945 flops, 0.11%,
scan wire 3.21%), shift simulation, four-state simulation, keep-out, clock
trees, views, hold buffers (2.03%), TopMetal2 spacing, the own checks'
tests, and the ECO tools' test once its start was connected (below). The
current density check passed afterwards on the sign-off run's IR output
(worst 47.6%, TopVia2). The power check needs the sign-off report, and it
was still running in ``make signoff`` and beside it when this record was
written.

.. list-table:: Targets (run 013 against run 011)
   :header-rows: 1

   * - Target
     - Specification
     - Run 011
     - Run 013
   * - Setup WNS, slow corner, ``func`` and ``bist``
     - >= 0 at 115.2 MHz
     - +0.799 ns
     - +0.773 ns
   * - Setup WNS, slow corner, ``shift`` and ``capture``
     - >= 0
     - +0.890 ns
     - +1.705 ns
   * - Hold WNS, fast and slow corner
     - >= 0
     - +0.025 ns, +0.165 ns
     - +0.052 ns, +0.106 ns
   * - Logic cells, flops
     - about 31,000
     - 31,439, 7,555
     - 31,437, 7,555
   * - Chains, spread, scan wire
     - 8, 1%, 5%
     - 944 to 945, 0.11%, 3.20%
     - 944 to 945, 0.11%, 3.21%
   * - Utilization
     - 52%
     - 50.3%
     - 50.3%
   * - Hold buffers
     - < 8% of cell area
     - 1.81% (2,179)
     - 2.03% (2,448)
   * - ``clk`` spread, latest, SRAMs ahead (slow)
     - 0.6 ns, 4.2 ns, 0.6 to 1.0 ns
     - 0.439, 4.053, 0.841 ns
     - 0.567, 4.149, 0.771 ns
   * - Grid current density, worst
     - < 70%
     - 47.5%
     - 47.6% (TopVia2)
   * - ``scan_en`` in ``capture``, setup and hold (slow)
     - 20 ns input delay
     - not timed
     - +12.75 ns, +18.53 ns
   * - ``spi_miso`` after a falling edge of SCLK (slow)
     - 40 ns
     - bounds allowed 43.4 ns
     - 32.87 ns; bounds allow 38.64 ns
   * - Output bus hold (slow, fast)
     - 6 ns (8.68 ns promised before)
     - checked against 0 ns
     - +1.69 ns, +2.01 ns

Before and after
----------------

Each new check was read on run 013's final database twice with
``runs/013_pin_checks.tcl``: once with the constraints of 408b5cb, before
the change, and once with this run's. The SPEF is that of the hand-off
views.

.. list-table:: The new checks on run 013's layout
   :header-rows: 1

   * - Check
     - Constraints of 408b5cb
     - Constraints of run 013
   * - ``scan_en`` in ``capture``, slow corner
     - no path found, setup or hold
     - setup +12.75 ns (``u_ex3`` macro ``A_BIST_MEN``), hold +18.53 ns
   * - ``scan_en`` in ``capture``, fast corner
     - no path found, setup or hold
     - setup +16.79 ns, hold +18.99 ns
   * - Output bus hold at the promised 8.68 ns, then 6 ns
     - checked against 0 ns; against 8.68 ns it fails by 0.99 ns (slow) and
       0.67 ns (fast)
     - +1.69 ns (slow), +2.01 ns (fast) against 6 ns
   * - ``spi_miso`` valid 40 ns after a falling edge of SCLK
     - the bounds allow 8.68 + 26.04 + 8.68 = 43.4 ns plus the clock spread
     - the bounds allow 4 + 26.04 + 8 + 0.6 = 38.64 ns; the layout gives
       32.87 ns at the slow corner
   * - Chains in CI
     - ``ci-flow`` ran no chain check
     - ``make check-scan`` and ``test_scan_chains.py`` in ``ci-flow``

The lines of the tool for ``scan_en``, slow corner::

  # constraints of 408b5cb
  == scan_en, capture, slow_1p08V_125C
  No paths found.
  No paths found.

  # constraints of run 013
  u_core.u_capture.u_symbol_fifo.storage[3][4]$_DFFE_PP_/SCE (sg13g2_sdfrbpq_1)   39.16   25.41   13.75 (MET)
  u_core.u_ex3.g_512.u_macro/A_BIST_MEN (RM_IHPSG13_2P_512x32_c2_bm_bist)   41.02   28.27   12.75 (MET)
  u_core.u_tap.dr_shift[30]$_SDFFCE_PP0P_/SCE (sg13g2_sdfrbpq_1)   39.57   24.88   14.69 (MET)
  u_core.u_ex0.read_q[11]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)    3.87   22.40   18.53 (MET)

and for the bus hold at the fast corner, against 6 ns and then 8.68 ns::

  out_data[4] (output)                    1.07    3.08    2.01 (MET)
  out_data[4] (output)                    3.75    3.08   -0.67 (VIOLATED)

The scan_en tree is about 5.4 ns from the pin at the slow corner. The flow
times it as a ``clk`` input with no delay during repair, as a loose guard; the
20 ns budget is judged only in sign-off's ``capture`` timing.

CI ran the chain check on its placed database in ``ci-flow`` at 0be227f and
be466bc, each from a clean clone with an empty HOME, beside a ``make
signoff`` run, and passed. Its test fed the check a chain cut, a lockup latch
removed, a latch on the wrong clock and unbalanced chains, and the check
failed each (``.ci/run`` at be466bc)::

  chain 3: broken after u_core.u_tap.dr_shift[31]$_SDFFCE_PP0P_, which reaches nothing
  chain 0: clk to ch_clk after u_core.u_capture.u_symbol_fifo.g_wr_gray_sync[1].u_sync.stage2$_DFF_PN0_ with 0 latches
  chain lengths differ by 1.16%, over 1.0%

The placed database has no routed wire, so the scan wire share is reported
as not judged there and is judged on the final database only.

Not checked
-----------

- The power check of this run (frame energy and the drop at 1.25 times the
  corrected power) was still running in ``make signoff`` when the record
  was written.
- The ECO tools' test failed its good revision on run 013's routed database
  before fill: two antenna diodes from the ECO stage's last repair had
  their supply pins off the nets, and the trial's global connect joined
  them, so VDD and VSS changed pins. The test now connects its start first
  (085b56f) and passed.

- The 40 ns of ``spi_miso`` rests on the clock spread between the SCLK
  synchronizer and the MISO register, which sign-off's SPI bounds ignore. It
  is held by the register spread target of *Clocking* (0.6 ns), which
  ``make check-clock-tree`` judges at the slow corner, and was -0.027 ns here.
- The bus hold is left out of every repair of the flow, so a layout that cut
  it below 6 ns would be found at sign-off only.
