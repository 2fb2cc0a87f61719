Clock trees
===========

The chip has three clock pads and one forwarded clock. Each pad clock gets
its own tree from OpenROAD's tree builder, built after detailed placement on
the functional constraints. ``out_clk`` is a generated clock (``clk`` / 4) on
its output port and gets no tree of its own. It leaves through the same pad
type as the output bus, so the bus is timed against the clock at the port.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Registers and macros
   * - ``clk``
     - 8.68
     - the decoder, the banks and the output formatter, ten SRAMs
   * - ``ch_clk``
     - 34.72
     - channel capture, up to its FIFO
   * - ``tck``
     - 50.0
     - the TAP, with its falling-edge stages behind ``tck_clock``
   * - ``out_clk``
     - 34.72
     - none, generated on the ``out_clk`` port

Tree settings
-------------

Every cell in the kit's Liberty has a fanout limit of 8, clock nets included,
so the leaf clusters take at most 8 sinks. The builder uses the kit's plain
buffers, since the kit has no dedicated clock buffers.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - Buffers
     - ``sg13g2_buf_2``, ``_4``, ``_8``, ``_16``
   * - Root buffer
     - ``sg13g2_buf_16``
   * - Sink cluster size
     - 8
   * - Sink cluster diameter
     - 60 um
   * - Distance between buffers
     - 100 um
   * - Non-default rule
     - none

We build the trees without a non-default rule on the root nets, to keep
repair after the tree clear of OpenROAD's ODB-0445 stop on such rules.

The builder separates macro sinks from register sinks on each clock net.
The ten SRAMs' clock pins end up on a short tree of their own, and the
register tree behind each engine's clock gate is built and balanced
separately. We do not move the SRAM clock pins by hand.

Repair after the tree
---------------------

Once the tree is built, we set ``clock_tree_built`` and read the functional
constraints again, so that the clocks are propagated and the port budgets
count from the clock at the registers. ``scan_en`` and ``test_mode`` are
left free during repair, as in placement, so that scan paths are repaired
too. Setup and hold are repaired in one session with the slow and fast
corners loaded, with a hold margin of 0.03 ns, followed by detailed
placement. The routing stage repeats the repair on global-route parasitics,
which see detours that the placement estimate misses.

Note that a session with two corners mixes the latencies of a generated
clock. Only ``out_clk`` is generated, and its bus has about 7 ns of hold
margin, so this does not drive any repair. The clock report is written in a
separate session for each corner.

SRAM clock
----------

The Specification (section Timing) asks for the SRAM clock branches to be
tapped ahead of the register leaves, so that SRAM input hold is met mostly by
skew. The tree builder gives more than the planned 0.8 ns. It reports 5
buffers on the path to the SRAM clock pins and 14 to 15 on the path to the
top-level register leaves.

The tree stage estimates wires with the per-layer resistance and capacitance
that the IHP platform of OpenROAD-flow-scripts correlated against extraction,
because the technology LEF gives about half the capacitance. Figures from the
first tree, at placement parasitics, for ``clk``:

.. list-table::
   :header-rows: 1

   * - Item
     - Slow, 1.08 V, 125 C
     - Fast, 1.32 V, -40 C
   * - Flop clock arrival, mean (ns)
     - 4.21
     - 2.17
   * - Flop clock arrival, range (ns)
     - 2.20 to 4.83
     - 1.24 to 2.63
   * - SRAM clock arrival, late (ns)
     - 2.12 to 2.35
     - 1.16 to 1.38
   * - SRAM clock ahead of the flop mean (ns)
     - 1.86 to 2.09
     - 0.80 to 1.01
   * - Worst SRAM input setup slack (ns)
     - 0.34
     - 4.62
   * - Worst SRAM input hold slack (ns)
     - 0.34
     - 0.02

The early clock costs SRAM input setup and DOUT hold, as the Specification
notes. At 1.9 to 2.1 ns ahead, SRAM input setup keeps only 0.34 ns at the
slow corner, and the DOUT paths need hold buffers. Repair after the tree
inserted 2,712 hold buffers, 19,690 um2 or 2.3% of the cell area, against a
budget of 8%.

The register leaves of ``clk`` spread by about 2.6 ns at the slow corner.
The spread should come down in a later pass, and the SRAM branch should then
be brought back towards 0.8 ns.

Repair on the routed database
-----------------------------

The flow repairs hold once more after detailed routing, in a scripted ECO
stage (``flow/eco.tcl``, ``make eco``) that reads ``6_3_route.odb`` and
writes ``6_4_eco.odb``. Earlier repairs see only the functional constraints
with ``scan_en``, ``test_mode`` and the collars' BIST enables left free. In
the test modes the tester drives all three clock pads at 25 MHz, so the
channel FIFO's Gray pointers are timed into their synchronizers there, and
only a repair that reads the test constraints sees those paths.

- Parasitics are extracted in a separate OpenROAD session, because
  extraction rewrites the routed wires that the detailed router reads
  afterwards. The rules are nominal, so the slow scenes take the capacitance
  times 1.12 and the fast ones times 0.88, as sign-off does.
- Each of the four modes at the slow and the fast corner is a scene of its
  own (``define_scene``, ``read_sdc -mode``), and one ``repair_timing -hold``
  with a 0.05 ns margin sees all eight.
- An output-bus register that the tree clocks more than 0.3 ns ahead of the
  mean of the ``clk`` registers gets a clock buffer of its own, since port
  budgets and port skew count from that mean.
- A clock net with more than eight loads is split into buffers of its
  driver's type, eight loads each, and a register clock pin with more than
  150 ps of slew at the slow corner gets a buffer next to it. Sign-off's
  clock slew limit is 150 ps at the typical corner.
- A buffer whose output drives nothing is removed.
- Slew and capacitance are repaired last, on placement estimates.
- Only new cells move in legalization. Nets whose pins changed lose their
  wires, the incremental global router routes them, and the detailed router
  and up to three rounds of antenna repair finish them.

``repair_design`` runs on placement estimates rather than on the extracted
parasitics, because the new nets have none until they are routed. A trial
on the extracted nets alone built weak buffer trees on the reset net that
missed recovery by 0.48 ns once routed.

Reports
-------

The tree stage writes ``clock_tree_CORNER.rpt`` for the slow and fast
corners into the build's report folder. Each report holds the flop arrivals,
each SRAM clock pin against the flop mean, the worst setup and hold slack at
each SRAM's inputs, the hold-buffer count and area, and the worst paths.
