002 Trial netlist through placement
===================================

``make place check-floorplan THREADS=4`` on the RTL of 290c3c5 with the flow
of 4b4369d: synthesis, floorplan with the pad ring, scan flop replacement,
power grid, timing- and routability-driven global placement at density 0.6,
repair and detailed placement. About four minutes in all, 139 s of it in
global placement.

- Die 2,820 um square, core 2,089.92 x 2,090.34 um.
- 7,416 flops replaced by scan flops: 7,261 on ``clk``, 63 on ``ch_clk``,
  92 on ``tck``.
- Utilization at placement 47.7%: 0.767 mm2 of cells (tie cells included)
  plus 1.288 mm2 of macros over the core less the keep-out. The clock tree,
  repair and hold buffers are still to come, so this is an estimate.
- check_placement clean; the floorplan check passes.

Placed timing, slow corner, ideal clocks, 5% derates:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - func
     - +0.991
     - 0
     - -0.667
     - -108.2
   * - bist
     - +0.991
     - 0
     - -0.667
     - -108.2
   * - shift
     - +2.110
     - 0
     - +0.479
     - 0
   * - capture
     - +2.110
     - 0
     - -0.667
     - -108.2

The worst setup path is an SRAM read into its read register, with 6.9 ns of
clock-to-output at the slow corner. The hold misses are the SRAM inputs'
0.91 ns slow-corner hold, which the early SRAM clock branches of the clock
tree are meant to cover (design review R11).

A trial global route of this database ended with no overflow after five
rip-up iterations. Its first pass had 13,166 overflows, mostly vertical
routes trying to cross the CH and EX macro rows, which block Metal1 to Metal4
and leave no vertical signal layer over the macros, so those nets detour
through the spine. Smaller hot spots were the CH pin channels and the spine.

What changed in the flow on the way:

- The timing-driven placer's own buffers turned ``scan_en`` into a chain 83
  buffers deep. Detailed placement now removes them and repairs, which gives
  a tree at most 10 deep with the same slack; dropping the placer's buffering
  altogether cost 3.3 ns of setup.
- A partial placement blockage along each bank's pin edge counted as fixed
  area inside the engine regions and made the global placer diverge. The
  channels are made by keeping one row in three along the pin edge instead.
- Density 0.45 gave 7% more route wire for the same slack, so 0.6 stays.

Not run here: clock tree, routing, IR drop, current density.
