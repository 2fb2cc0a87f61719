Clock trees
===========

The chip has three clock pads and one forwarded clock. ``clk`` gets a tree
designed from the floorplan: a trunk from the west clock pad to the spine,
one branch from there to each group of sinks, and OpenROAD's tree builder
below the branch ends. ``ch_clk`` and ``tck`` are small and get the tree
builder's trees from their pads. ``out_clk`` is a generated clock (``clk`` /
4) on its output port and gets no tree of its own. It leaves through the
same pad type as the output bus, so the bus is timed against the clock at
the port.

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

The core clock
--------------

``clk`` reaches about 7,400 registers and 36 SRAM clock pins. Each engine
has a clock gate for its registers, and engines 1 to 3 a second gate behind
it for the handover store. The sinks fall into groups that the floorplan
keeps apart:

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Where
   * - ungated registers
     - about 1,800
     - the spine and the bands (capture, crossbar, address generator,
       iteration control, output, BIST, SPI)
   * - engine 0 to 3, behind the engine's gate
     - 1,117 each
     - the engine's quarter, its ACS array at the outer half of the band
   * - handover store of engines 1 to 3, behind the second gate
     - 384 each
     - beside the engine
   * - SRAM clock pins, west and east column
     - 18 each
     - the pin edges of the five macros of each column

The tree is built in ``flow/clock_tree.tcl`` by query, ahead of the tree
builder:

#. Each clock gate goes to the centroid of the registers that it clocks. The
   placer leaves the four engine gates at the spine, where their large input
   net pulls them, so that each engine tree started up to 800 um from its
   registers.
#. The trunk runs from the pad to one buffer at the core centre, with a
   ``sg13g2_buf_16`` every 350 um.
#. From the centre, each group gets its own branch of the same repeaters:
   one to each engine gate, one to each SRAM column, and one to each of the
   three columns of ungated registers (those more than 500 um west or east
   of the core's centre line, and those along the spine between them). A branch that feeds the tree builder ends in two
   inverters, because the builder skips a net that a buffer drives.
#. The tree builder builds below the branch ends, with leaf clusters of at
   most eight sinks (the kit's fanout limit) within 100 um, and SRAM clusters
   of four within 150 um.
#. A buffer next to each gate drives the trees hung on the gate's output,
   since ``sg13g2_slgcp_1`` is the only scan clock gate in the kit and is
   weak. Without it the engine gate's output slew reached 0.8 ns.
#. The tree builder hangs a few registers straight on a net that also
   feeds further tree buffers. Each of them that arrives more than 0.05 ns
   before its group's mean gets a ``sg13g2_buf_4`` leaf of its own, raised
   like a branch until it is within 0.05 ns of that mean.
#. Balancing then adds ``sg13g2_buf_4`` stages at the head of each early
   branch, one at a time, until the branch's mean register arrival at the
   slow corner is within 0.05 ns of the latest branch. Handover stores are
   first balanced against their own engine. The SRAM branches are set the
   same way to 0.8 ns ahead of the register mean.
#. On the routed database, the ECO stage sets the tree again on its own
   extraction, once in each pass (``flow/eco.tcl``, clock insertion and
   spread). While the latest ``clk`` register arrives after 4.15 ns and its
   path carries a balancing stage, the stage nearest to it is taken out.
   Then every register that arrives more than 0.5 ns before the latest is
   delayed: the tree is walked from the pad, and the highest buffer or gate
   whose registers are all early gets ``sg13g2_buf_4`` stages at its input
   (0.13 to 0.19 ns each), as many as lift its earliest register to that
   bound while its latest stays a stage's 0.2 ns before the latest
   register; early registers on a net that cannot be delayed whole get
   stages next to their clock pins. SRAM branches are not delayed. The
   placement estimates that the tree stage balances on move the branches
   apart by up to 0.2 ns once routed, which this step takes back.

Targets
-------

The targets hold at the slow corner on the final database with extracted
wires. The insertion delay is counted from the clock pad's input.

* Insertion delay: the pad takes about 0.5 ns, the trunk to the centre
  about 0.9 ns (five stages of 350 um), a branch to an engine gate about
  0.5 ns, the gate with its buffer about 0.5 ns, and a tree builder's tree of
  1,100 sinks about 1.1 ns (five to six binary levels and the leaf). That is
  about 3.6 ns. We allow the latest register 4.2 ns.
* Register spread: the tree builder's trees spread by about 0.4 ns inside
  one branch, and balancing leaves 0.05 ns between branches. We allow
  0.6 ns from the earliest to the latest register.
* SRAM offset: the SRAM input hold time at the slow corner (1.03 to 1.09 ns)
  is mostly covered if the SRAM clock arrives about 0.8 ns ahead of the
  registers that launch the inputs, while the SRAM input setup (MEN and WEN
  up to 0.97 ns) and DOUT hold pay for it. We allow 0.6 to 1.0 ns between
  the register mean and the SRAM mean.
* ``ch_clk`` (64 sinks) may spread by 0.3 ns and ``tck`` (about 100 sinks)
  by 0.5 ns.

``make check-clock-tree`` measures every clock at every corner and mode on
the final database, with the SPEF of the hand-off views, and fails where a
target is missed at the slow corner (``checks/clock_tree``). The TAP's
falling-edge stages, the clock gates and the SRAM pins are reported apart
from the registers.

Results
-------

Run 008 on its final database, with the SPEF of the hand-off views
(``make check-clock-tree``; every mode gives the same tree):

.. list-table::
   :header-rows: 1

   * - Item (ns)
     - Slow
     - Typical
     - Fast
   * - ``clk`` registers, mean
     - 3.837
     - 2.463
     - 1.682
   * - ``clk`` registers, earliest to latest
     - 3.668 to 4.138
     - 2.347 to 2.680
     - 1.603 to 1.903
   * - SRAM clock ahead of the register mean
     - 0.800
     - 0.505
     - 0.335
   * - ``ch_clk`` registers, spread
     - 0.113
     - 0.086
     - 0.069
   * - ``tck`` registers, spread
     - 0.065
     - 0.045
     - 0.034

Every target is met at the slow corner: the ``clk`` registers spread
0.470 ns (target 0.6 ns) with the latest at 4.138 ns (target 4.2 ns).

In run 007 one branch fed every ungated
register, and its far leaves (the read registers of ``u_sv1``) made the
registers spread 0.874 ns with the latest at 4.255 ns. Four trees were then
built on run 007's placement and judged at the tree stage on placement
estimates: that single branch (3.53 to 4.20 ns), four quadrant branches
(3.51 to 4.56 ns), run 006's leaf settings (3.74 to 4.71 ns) and one branch
per column of ungated registers (3.56 to 4.07 ns). The per-column tree,
taken to a final database in a scratch build, spread 0.700 ns. Three
registers on inner tree nets came 0.17 ns before the next earliest, and its
latest register came at 4.198 ns. Run 008 added their
leaves and the ECO's clock steps, which took one balancing stage out in
each pass and delayed four early subtrees.
Hold buffers went from 6,848 in run 006 to 1,921 in run 007 and 2,061 in
run 008 (1.72% of cell area).

Repair after the tree
---------------------

Once the tree is built, we set ``clock_tree_built`` and read the functional
constraints again, so that the clocks are propagated and the port budgets
count from the clock at the registers. ``scan_en`` and ``test_mode`` are
left free during repair, as in placement, so that scan paths are repaired
too. Setup and hold are repaired in one session with the slow and fast
corners loaded, with a hold margin of 0.03 ns, followed by detailed
placement. The routing stage repairs slew, capacitance and setup again on
global-route parasitics, which see detours that the placement estimate
misses. It no longer repairs hold: in run 006 that took 73 minutes for eight
buffers, and the ECO stage below repairs hold on extracted wires in every
mode.

Note that a session with two corners mixes the latencies of a generated
clock, and so do the scenes of one session. Only ``out_clk`` is generated.
At the fast corner it takes the slow corner's latency (about 8 ns at the pin
against 3.5 ns), so hold repair would see a 3 ns miss on a bus that holds
7.7 ns at the slow corner and 8.0 ns at the fast one (run 013) against the
6 ns that *Interface* promises. The placement,
tree and routing repairs and the ECO stage therefore leave the bus hold of
``func`` and ``bist`` to sign-off, which times one corner at a time. The
clock report of the tree stage is written in a separate session for each
corner.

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

A second pass of the same script (``ECO_PASS=hold``, ``6_5_hold.odb``)
extracts the result of the first, upsizes cells on paths with less than
0.6 ns of setup slack, repairs hold again with the same margin, and routes
its changes. Rerouting the first pass's changes had moved a few shift and
SRAM input paths below zero (run 007: -0.099 ns) and lengthened the net of
a weak driver on the handover bus, so that its path fell from +0.59 to
+0.30 ns. Sizing keeps every net, so the extraction stays valid for it.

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
