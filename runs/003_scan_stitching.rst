003 Scan chains stitched from placement
=======================================

``make place check-floorplan check-scan THREADS=4`` from a clean build
folder, now with ``flow/scan_stitch.py`` between global and detailed
placement.

- 7,416 scan flops in eight chains of 927 each (0.00% spread), four lockup
  latches where a chain passes between the ``clk``, ``ch_clk`` and ``tck``
  trees. Both ``ch_clk`` and ``tck`` sit in the middle of a ``clk`` chain,
  since a clock change was priced at about 1 mm of wire.
- Each chain's last flop drives its ``scan_out`` pad through an AND with
  ``test_mode``, so the pin stays 0 in operation as the interface states.
- Scan wire 79.07 mm of 2,334.99 mm, 3.39%, estimated on the placement
  (spanning-tree half-perimeters); the routed figure comes with routing.
- The scan shift simulation passed 991 bits through each chain with no
  mismatch (zero-delay netlist simulation: order and connections, not shift
  timing).
- Placed timing is unchanged from run 002: func setup +0.991 ns, hold
  -0.666 ns at the SRAM inputs; shift hold +0.350 ns.
