004 First routed layout and first whole sign-off run
====================================================

The placed database of run 002 (scan flops replaced, chains not yet
stitched) was taken through the first versions of ``flow/cts.tcl``,
``flow/route.tcl``, ``flow/finish.tcl`` and ``flow/gds.py``: clock trees,
repair at the slow and fast corners, global route, antenna repair, detailed
route on eight threads, filler cells, and a GDS with seal ring and fill.
Global route to final database took about 20 minutes. ``signoff run`` then
ran every check on that layout (71 minutes on six cores, most of it DRC). The
RTL was that of 290c3c5. This run decided the fixes of commit 9637f48 and the
work listed at the end; its layout is not the design's final one.

Figures from the run's report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die, core
     - 2,820 um square; 2,089.92 x 2,090.34 um
   * - utilization (cells, taps and macros over the core)
     - 49.2%
   * - router violations, routed signal wire
     - 0; 2.57 m
   * - DRC markers
     - 45, all density rules (below)
   * - LVS
     - pass (macros and pads as the kit's black boxes)
   * - equivalence with the synthesized netlist
     - pass
   * - setup WNS, func, slow
     - -1.864 ns, 26 endpoints
   * - hold WNS, func, slow / fast
     - -0.152 / -0.164 ns
   * - hold WNS, capture, slow
     - -1.375 ns
   * - power (bench workload, typical corner)
     - 79.6 mW, 26.8 mW of it in the clock network
   * - static IR drop, VDD / VSS
     - 0.58% / 0.34% (limit 1.6%)

What failed and why:

- Setup. The worst path ran from ``u_sv2``'s collar capture register to
  ``u_ex0``'s ``A_BIST_MEN``. Synthesis had merged the ten collars' equal
  capture registers into one flop beside ``u_sv2``, which then drove every
  macro across the die. Fixed in 9637f48: the 60 capture registers are kept,
  and synthesis asserts their count.
- DRC. Only density: GatPoly and Metal1/Metal2 global density, and the
  800 um window coverage on Metal1 to Metal5 (1 + 1 + 2 + 1 + 19 + 9 + 8 + 4
  markers). The fill of ``flow/gds.py`` does not yet reach the density the
  kit asks for. No spacing or width rule failed.
- Routing. 49 port nets had their shapes on TopMetal2 over the bond pads,
  above the signal layers. Fixed in 9637f48: the ports' shapes are placed on
  Metal5.
- Antenna. 28 nets over the ratio, worst 333.9 on Metal4 at a bank read data
  input; one repair pass was not enough.
- Electrical. 561 pins over their slew limit at the slow corner (worst the
  banks' ``B_ADDR`` inputs, 2.8 ns), 37 over capacitance (worst the engine
  clock-enable register, 681 fF), and the ``ch_clk`` root buffer at fanout
  16. Repair after routing was not run in this version of the flow.
- Clocks. Port-register skew 0.68 ns on the output bus (limit 0.5 ns), and
  three clock pins at 200 ps slew at the typical corner (limit 150 ps).
- Hold in ``shift`` and ``capture``: the channel FIFO's Gray pointer into its
  ``clk`` synchronizers, -1.375 ns. With all three clock pads at 25 MHz in
  test mode the crossing is timed for hold there, and the flow repaired hold
  in ``func`` only.
- The keep-out check (``checks/keepout_gds.py``) failed on this GDS: 27
  filler-cell n-well shapes reached 0.16 um into the square. Fixed in 9637f48
  by keeping cells 2 um off its edges. The check passes on the seal ring's
  die marker, which draws no material.
- The bench's ``iterations`` run failed in this run because the bench was
  being extended at the time it was read; the extended bench passes (a689164,
  416ec0a).
