005 Whole flow with stitched chains, and sign-off without DRC and simulation
===========================================================================

``make gds THREADS=8`` from a clean build folder on commit 5551462 (the RTL
with the kept collar registers, the keep-out margin, ports on Metal5, scan
stitching and the back-end stages), then ``signoff run`` with every check
except bench, coverage, mutants and gate simulation (run by CI on the same
RTL) and DRC (71 minutes in run 004), on twelve cores in about 20 minutes.
The project's own checks ran on the same final layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 005
   * - setup WNS, slow corner, func / capture
     - -1.864 / - ns
     - +0.730 / +2.126 ns
   * - hold WNS, func, slow / fast
     - -0.152 / -0.164 ns
     - -0.268 / -0.192 ns
   * - hold WNS, capture, slow
     - -1.375 ns
     - -1.260 ns
   * - pins over slew limit, slow corner
     - 561
     - 36
   * - router violations, opens, shorts, nets above Metal5
     - 0, 0, 0, 49
     - 0, 0, 0, 0
   * - antenna
     - 28 nets
     - pass
   * - LVS, equivalence, crossings, grid
     - pass
     - pass
   * - utilization (sign-off's, cells, taps and macros over the core)
     - 49.2%
     - 50.2%
   * - utilization (floorplan check, without fill, over the core less the
       keep-out)
     - -
     - 51.0%
   * - static IR drop, VDD / VSS (whole workload average)
     - 0.58% / 0.34%
     - 0.57% / 0.35%
   * - power, typical corner
     - 79.6 mW
     - 79.8 mW
   * - routed signal wire
     - 2.57 m
     - 2.69 m

Own checks on the final layout (``make check-floorplan-final
check-scan-final check-x-final``, and ``checks/keepout_gds.py`` on the GDS):

- floorplan check: 0 failures, utilization 51.0%;
- scan chains: eight chains of 945 to 946 flops, 0.11% spread, four lockup
  latches, routed scan wire 131.1 mm of 2,710.7 mm, 4.84% (limit 5%);
- scan shift simulation on the final netlist: 1,010 bits through each chain,
  no mismatch;
- four-state check on the final netlist: no control output unknown from
  200 ns to 4,200 ns;
- keep-out: no shape below TopMetal1 in the square (the same check failed on
  run 004's GDS).

The misses, each in ``signoff/pending``:

- Hold in func and bist, -0.268 ns at seven endpoints at the slow corner,
  from the survivor RAM read registers into engine 3's scan inputs: a
  post-route hold ECO is the next step.
- Hold in shift and capture, -1.26 ns, the channel FIFO's Gray pointer into
  its ``clk`` synchronizers. All three clock pads run at 25 MHz in test mode,
  so that crossing is timed there, and the flow repairs hold in func only.
- Output-bus port skew 0.558 ns (limit 0.5 ns), one clock pin at 155 ps
  slew at the typical corner (limit 150 ps).
- 36 pins over their slew limit at the slow corner, worst the BIST_EN pins of
  ``u_ex3`` at 3.0 ns, and the pads' outside pins 0.25 pF over the SDC's
  10 pF.
- The RTL comparison: 13 registers of the write position differ, because
  synthesis folds the low bits of a gap register that has no reset.

Not run in this run: DRC (run 004: density only), gate simulation, and the
recorded figures file.
