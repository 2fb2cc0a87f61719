Runs
====

One line per run that reached a stage worth recording. Timing is at the slow
corner unless stated. Area is standard-cell area without pads and macros, in
mm2. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL / flow
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
   * - 001 first synthesis, depth 32
     - working tree before 290c3c5
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 0.643
   * - 001 trials, depth 28 and 30
     - working tree before 290c3c5
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
   * - 002 trial netlist placed, depth 30
     - 290c3c5 / 4b4369d
     - detailed placement, ideal clocks
     - +0.991 (func)
     - 0
     - -0.667 (func)
     - 0 (trial global route)
     - -
     - 0.767
   * - 003 placed with scan chains stitched
     - 290c3c5 / commit of record 003
     - detailed placement, ideal clocks
     - +0.991 (func)
     - 0
     - -0.666 (func)
     - -
     - -
     - -
   * - 004 first routed layout, whole sign-off
     - 290c3c5 / flow before 9637f48
     - GDS, sign-off run
     - -1.864 (func)
     - -24.03
     - -0.164 (func, fast); -1.375 (capture)
     - 0
     - 45 (density only)
     - 0.863
   * - 005 whole flow, stitched, sign-off without DRC and simulation
     - 5551462
     - GDS, sign-off run
     - +0.730 (func)
     - 0
     - -0.268 (func, slow); -1.260 (capture)
     - 0
     - not run (004: 45, density)
     - 0.907
   * - 006 routed ECO in every mode, whole sign-off
     - b0133ca / 5afcfcb
     - GDS, whole sign-off run
     - +0.792 (func)
     - 0
     - +0.008 (fast, every mode)
     - 0
     - 0 counted (953 Pad.fR at the bond pads, inside black boxes)
     - 0.924
   * - 007 designed clock tree, new grid and stitch, whole sign-off
     - 351432a / d8d7507
     - GDS, whole sign-off run (SIGNOFF PASS)
     - +0.686 (func)
     - 0
     - +0.045 (fast)
     - 0
     - 0 counted (953 Pad.fR, as the kit's own pad arrangement gives)
     - 0.874
   * - 008 clean checkout, clock tree set again on the routed database,
       whole sign-off and every own check
     - 351432a / f963835
     - GDS, whole sign-off run (SIGNOFF PASS), own checks pass
     - +0.884 (func)
     - 0
     - +0.049 (fast)
     - 0
     - 0 counted (953 Pad.fR, as the kit's own pad arrangement gives)
     - 0.874
   * - 009 release 1.1: release 1.0 rebuilt, functional ECO and spare
       groups, whole sign-off of 1.1 and every own check
     - patched 351432a / 560268a
     - GDS, whole sign-off run of ``navelwort_1p1``, own checks pass
     - +0.878 (func)
     - 0
     - +0.049 (fast)
     - 0
     - 0 counted (953 Pad.fR, as the kit's own pad arrangement gives)
     - 0.885
   * - 010 release 1.2: releases 1.0 and 1.1 rebuilt from an empty build
       folder, metal-only revision on the 1.1 masks, whole sign-off of 1.2
       and every own check
     - twice patched 351432a / 0b1957b
     - GDS, whole sign-off run of ``navelwort_1p2``, mask comparison
     - +0.878 (func)
     - 0
     - +0.049 (fast)
     - 0
     - 0 counted (953 Pad.fR, as the kit's own pad arrangement gives)
     - 0.885
   * - 011 mainline baseline for release 2.0: releases 1.1 and 1.2 folded
       in, silicon revision 3, release 1.0's flow from an empty build folder,
       whole sign-off and every own check, power baseline
     - c71541d / 6282cd3
     - GDS, whole sign-off run (SIGNOFF PASS), own checks pass, frame energy
       30.249 uJ
     - +0.799 (func)
     - 0
     - +0.025 (fast)
     - 0
     - 0 counted
     - 0.878
   * - 012 pin checks at their promised figures: ``scan_en`` in capture,
       SPI bounds for the 40 ns of ``spi_miso``, 6 ns of bus hold; stopped in
       DRC after the electrical check failed
     - 474a6ae
     - GDS, sign-off stopped (electrical: two macro input slews over)
     - +0.805 (func)
     - 0
     - +0.076 (fast)
     - 0
     - not run
     - -
   * - 013 pin checks with the flow fixes of run 012, whole sign-off and
       every own check
     - dce3f85 / 67b0820
     - GDS, whole sign-off run (SIGNOFF PASS), own checks pass except the
       power check, not ended when recorded
     - +0.773 (func)
     - 0
     - +0.052 (fast)
     - 0
     - 0 counted (953 Pad.fR, as the kit's own pad arrangement gives)
     - 0.880
   * - 014 clean checkout of 9906ec0 at seven threads, and the same flow
       at four threads beside it
     - 9906ec0
     - GDS, whole sign-off run (SIGNOFF PASS, record equal to run 013's);
       ``make signoff`` exit 2 on the power check's scratch copies, fixed at
       fbd71b9; the 13 own checks at fbd71b9 on its build pass
     - +0.773 (func)
     - 0
     - +0.052 (fast)
     - 0
     - 0 counted
     - 0.880
   * - 015 ``make signoff`` at fbd71b9, default four threads, on a copy
       of run 014's build folder (no stage rerun)
     - 9906ec0 / fbd71b9
     - whole sign-off run (SIGNOFF PASS, record equal to run 014's); own
       checks still running when recorded
     - +0.773 (func)
     - 0
     - +0.052 (fast)
     - 0
     - 0 counted
     - 0.880
