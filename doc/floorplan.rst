Floorplan
=========

The chip is one square die with the pad ring in the RTL. The core holds ten
SRAM macros in two columns of five, flush with the west and east core edges,
with the logic in the bands between the macro rows and in the spine between
the columns. A 250 um keep-out takes the south-west core corner. Every number
below is set once in the flow's settings, and the floorplan scripts derive
the rest from the netlist and the kit's views.

Core and die
------------

Utilization is counted as standard-cell area (without fill and decap) plus
macro area, over the core less the keep-out, and the specification's target
is 52% on the routed database. We size the core for the cell area expected
after the clock tree, timing repair and hold buffers, not for the area at
synthesis.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (mm2)
   * - Standard cells, final estimate
     - 0.94
   * - Macros (4 x 0.0963, 4 x 0.1507, 2 x 0.1501)
     - 1.288
   * - Keep-out (250 um square)
     - 0.0625
   * - Core needed: (0.94 + 1.288) / 0.52 + 0.0625
     - 4.347

That is a square of 2,085 um, which we round to a 2,090 um core (51.7% at
the estimate). The core corner is snapped to the row grid (3.78 um) and the
site grid (0.48 um), which keeps it on the routing tracks too, so the core is
2,089.92 um wide (4,354 sites) and 2,090.34 um high (553 rows), from
(364.80, 366.66).

The die follows from the pad stack on each side:

.. list-table::
   :header-rows: 1

   * - Layer of the stack
     - Width (um)
   * - Seal-ring offset
     - 70
   * - Bond pad
     - 70
   * - Pad cell
     - 180
   * - Core ring and pad escape channel
     - 45
   * - Per side
     - 365

The die is 2,090 + 2 x 365 = 2,820 um square. After snapping, the gap between
the inner edge of the pads and the core is 43.0 to 46.7 um.

Pad ring
--------

The 73 pads stand in rows 140 um in from the die edge (seal-ring offset plus
bond pad), with the kit's corner cells, and the bond pads outside them. Each
side has 2,180 um between the corners. The floorplan finds every pad
instance by the end of its name (``u_pad_clk``, ``u_pad_vdd_west_0``) and
places it in the order of the pad list in the specification, in evenly spaced
slots.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads
     - Slot pitch (um)
     - Fill per gap (um)
   * - West
     - 15
     - 145.3
     - 65.3
   * - North
     - 18
     - 121.1
     - 41.1
   * - East
     - 18
     - 121.1
     - 41.1
   * - South
     - 22
     - 99.1
     - 19.1

Even spacing puts an I/O filler on both sides of every pad. This matters for
the kit's supply pads, which break its rules where they abut another pad.
The pad rails are then joined by abutment. On the west side the three slots
nearest the keep-out hold supply pads, so the lowest signal pad
(``ch_soft[0]``) starts about 26 um above the keep-out's north edge.

Macros
------

Rows are counted from the south. Every SRAM has its pins on its bottom edge,
so R0 faces them down and MX faces them up, and only those two orientations
are used. Every pin edge faces a logic band.

.. list-table::
   :header-rows: 1

   * - Row
     - West
     - East
     - Orientation
     - Bottom edge y (um)
   * - 4
     - ``u_sv0``
     - ``u_sv1``
     - R0, pins down to the engine 0 and 1 band
     - 2,320.03 (flush with the north core edge)
   * - 3
     - ``u_ex0``
     - ``u_ex1``
     - MX, pins up to the engine 0 and 1 band
     - 1,705.86
   * - 2
     - ``u_ch0``
     - ``u_ch1``
     - R0, pins down to the middle band
     - 1,494.52
   * - 1
     - ``u_ex2``
     - ``u_ex3``
     - R0, pins down to the engine 2 and 3 band
     - 889.19
   * - 0
     - ``u_sv2``
     - ``u_sv3``
     - MX, pins up to the engine 2 and 3 band
     - 366.66 (flush with the south core edge)

Rows 2 and 3 stand back to back, 20 um apart (two halos), since neither has
pins on that side. The remaining height is shared equally by the three logic
bands (below rows 1, 2 and 4) and rounded down to whole standard-cell rows:
2,090.34 - 904.9 - 20 = 1,165.4 um, or 385.56 um (102 rows) a band. The
north band takes the rounding remainder and is 394.4 um.

The west column starts at the west core edge, except ``u_sv2``, which starts
10 um east of the keep-out at x = 624.96 um. The east column ends at the east
core edge. The spine between the columns is then:

.. list-table::
   :header-rows: 1

   * - Row
     - Spine width (um)
   * - SV, north
     - 684.3
   * - EX
     - 718.9
   * - CH
     - 521.0
   * - SV, south (beside the keep-out)
     - 424.1

Macros are placed by query (the instance whose name ends in ``u_sv0``, a
generate scope if any, and ``u_macro``), on the manufacturing grid, and fixed.
Rows are removed under each macro and 10 um around it.

Keep-out
--------

The keep-out holds the process monitor and the temperature diode at the
south-west core corner, so it must stay free of cells and of every wire below
TopMetal1. It is 250 um square from the core corner. We remove its rows
before the power grid is built, so that no followpin or via stack reaches it,
and add a placement blockage and routing blockages on Metal1 to Metal5. The
TopMetal1 and TopMetal2 straps of the grid may cross it.

Pin channels
------------

The bank and survivor buses leave each macro over about 700 um of pin edge.
We keep a 40 um channel along every pin edge in which only one standard-cell
row in three is kept, which leaves the tracks to those buses but still gives
room for buffers. A placement blockage with a density limit would do the same
job, but the global placer counts every such blockage as fixed area inside
each engine region and then diverges, so the channel is made from rows.

Engine regions
--------------

The ACS and register-exchange array of each engine (``u_acs`` under
``u_engine0`` to ``u_engine3``) is held in the outer half of its band, away
from the bank channel, by an inclusive region. Other cells may also be
placed there.

.. list-table::
   :header-rows: 1

   * - Engine
     - Region (um)
   * - 0, north-west
     - (374.8, 2127.2) to (1057.6, 2270.0)
   * - 1, north-east
     - (1761.9, 2127.2) to (2444.7, 2270.0)
   * - 2, south-west
     - (635.0, 553.6) to (1317.8, 696.4)
   * - 3, south-east
     - (1761.9, 553.6) to (2444.7, 696.4)

The floorplan stage prints how many cells went into each region and fails
when an engine matches none.

Tracks
------

Metal1 to Metal5 get tracks at 0.48 um in x and 0.42 um in y from the die
origin, which fit the cells' pin grid. TopMetal1 and TopMetal2 keep the pitch
of the technology LEF. Signals are routed on Metal2 to Metal5. Metal1 carries
only the cells' own pins and the followpins.

Power grid
----------

The grid is on TopMetal1 (vertical) and TopMetal2 (horizontal), with a core
ring on both layers that takes its supply from the VDD and VSS pads.

.. list-table::
   :header-rows: 1

   * - Part
     - Layer
     - Width (um)
     - VDD to VSS spacing (um)
     - Pitch (um)
   * - Core ring, 4 um outside the core
     - TopMetal1, TopMetal2
     - 10
     - 5
     -
   * - Straps
     - TopMetal1
     - 6
     - 3
     - 80
   * - Straps
     - TopMetal2
     - 8
     - 5
     - 80
   * - Followpins
     - Metal1
     - 0.44
     -
     - 3.78
   * - SRAM stripes
     - Metal5
     - 2
     -
     - 15

The SRAM supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) stand upright on
Metal4, where the core grid never reaches. Metal5 stripes cross each macro,
connect to those pins and rise to the TopMetal1 straps above.

TopMetal2 lines wider than 5 um need 5 um to a neighbour that runs beside
them for more than 50 um. The ring lines and the TopMetal2 strap pairs are
wider than 5 um and keep exactly 5 um between VDD and VSS. Pairs are 59 um
apart, and the first and last straps lie about 30 um inside the ring. The
floorplan check measures the rule on every TopMetal2 line of the grid,
including the stubs that join the ring to the pads.

Scan replacement
----------------

Every flop is swapped for its scan twin (``sg13g2_dfrbp_1`` to
``sg13g2_sdfrbp_1``, and so on) before the power grid is built, because the
tool's own scan replacement crashes on this database. SCE takes the net from
the ``scan_en`` pad. Until the chains are stitched from placement, SCD takes
the flop's own Q, so a shift holds every flop and no input floats. The stage
reports the flops by clock pad.

Placement
---------

Global placement is timing-driven (with the ``func`` constraints) and
routability-driven, at a target density of 0.6. The placement stages leave
``scan_en`` and ``test_mode`` free, so that scan paths count and the scan
enable is buffered. At a density of 0.45 the engines spread further into
their bands, but global routing needed 7% more wire for the same slack, so
we keep 0.6 and let the logic gather along the spine.

The timing-driven placer keeps the buffers of its own estimate, and on the
scan enable these formed a chain of about 80 buffers. Before legalization we
remove the buffers behind the ``scan_en`` pad, and design repair then builds
a tree of at most 10 levels for it, with repeaters on the other long nets.
The floorplan check follows that tree back to the pad.

Placed timing is reported at the slow corner for every mode, each in its own
session with its own constraints, with 5% OCV derates on cells and nets and
the specification's uncertainty. The clocks are still ideal at this point,
so SRAM input hold shows up as a violation until the early SRAM clock
branches are built with the tree.

Floorplan check
---------------

``checks/floorplan_check.py`` reads the placed database and the flow's
settings. It fails, with one line for each violation, when:

- the die is not square or not the planned size, or utilization at placement
  is already above 52% (at placement the figure is only an estimate, since
  the tree and repair come later),
- a cell, a row, a supply wire below TopMetal1 or a signal wire lies in the
  keep-out, or its placement and routing blockages are missing,
- a pad is not on its planned side, or a west signal pad reaches the height
  of the keep-out,
- a macro is off the grid, outside the core, overlapping another, not fixed,
  turned other than R0 or MX, or faces its pin edge to a macro, the core
  edge, the keep-out or anything without rows,
- signals may be routed above Metal5, supply straps and rings leave TopMetal1
  and TopMetal2, or two TopMetal2 lines break the 5 um rule above,
- a flop has no scan twin, or a scan flop's SCE is not driven from the
  ``scan_en`` pad through buffers.

Spare cells
-----------

Release 1.0 has no spare cells. From release 1.1 on, the routed database
carries groups of unused gates spread over the logic of every unit, so that
a later logic fix can be made by changing metal and vias alone. The groups
are inserted by ``flow/eco_spares.py`` after the functional ECO and before
fill, on free sites only. Every cell already placed keeps its place, and
``check_placement`` must pass afterwards.

A group contains ten gates and two tie cells, all of drive strength 1. Every
gate input is tied low through a ``sg13g2_tielo`` of its own group, each tie
driving ten inputs, and every gate output is left without a net.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per group
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 2
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 2
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
   * - ``buf``
     - ``sg13g2_buf_1``
     - 1
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
   * - ``a21oi``
     - ``sg13g2_a21oi_1``
     - 1
   * - ``o21ai``
     - ``sg13g2_o21ai_1``
     - 1
   * - ``tie``
     - ``sg13g2_tielo``
     - 2

A group takes 25.92 um of row, or 98.0 um2. There are no flops. A spare flop
would need a branch of the clock tree and a place in a scan chain, and the
floorplan check fails on a scan flop whose SCE is not driven from the
``scan_en`` pad.

Grid
~~~~

We lay 150 um tiles over the core from its south-west corner, 14 columns by
14 lines, and sort the standard cells of each unit into tiles by their
centre. A tile gets a group for a unit when that unit's cells in it cover at
least 2,000 um2 (about 9% of the tile) or at least 10% of the unit's own cell
area. The second rule gives the small output formatter a second group. The
group is placed at the free sites nearest the area-weighted centre of those
cells, inside the tile, the largest cells first. No spare leaves a one-site
hole beside it.

.. list-table::
   :header-rows: 1

   * - Region
     - Units below ``u_core``
     - Groups
   * - ``engine0``
     - ``u_engine0``
     - 19
   * - ``engine1``
     - ``u_engine1``
     - 26
   * - ``engine2``
     - ``u_engine2``
     - 23
   * - ``engine3``
     - ``u_engine3``
     - 23
   * - ``spine``
     - ``u_xbar``, ``u_agu``, ``u_ctrl`` (iteration control), ``u_reset_sync``
     - 11
   * - ``capture``
     - ``u_capture``
     - 5
   * - ``output``
     - ``u_output``
     - 2
   * - ``tap``
     - ``u_tap``, ``u_mbist``, ``u_spi``, ``u_csr``
     - 4

On release 1.0's repaired database (run 008, rebuilt exactly in run 009)
this gives 113 groups, 1,356 cells and 11,071.5 um2, which is 1.27% of the
874,101.7 um2 of standard cells without fill. Groups span about 19 um (median), and the largest 45 um. The engines
are spread over 27 to 37 tiles each, partly into the spine, so they hold 91
of the groups.

Forbidden places
~~~~~~~~~~~~~~~~

No spare may stand in the cell-free box of the keep-out (the 250 um square
and its 2 um margin), or overlap the pin channel of any of the ten macros
(the 40 um strip along the pin edge, over the macro's width), the rows kept
in it included. That room is kept for buffers beside the SRAM pins, which a
later fix may need. Rows of the spine at the same height, outside the
macro's width, may take spares.

Finding them
~~~~~~~~~~~~

Spares are top-level instances named
``spare_<region>_g<number>_<kind>_<letter>`` (``spare_engine2_g07_nand2_a``,
``spare_engine2_g07_tie_b``), and the tie nets are named after their group
(``spare_engine2_g07_lo_a``). Groups are numbered within each region by
tile, line by line from the south and from west to east within a line. In an
OpenROAD Python session the free NAND gates of engine 2 are, for example:

.. code-block:: python

   [inst for inst in block.getInsts()
    if inst.getName().startswith("spare_engine2_") and "_nand2_" in inst.getName()
    and inst.findITerm("Y").getNet() is None]

Check
~~~~~

``checks/floorplan_check.py`` prints the groups, cells and area of every
region and fails on a spare in the keep-out box or a pin channel, on a spare
flop or latch, on a gate spare that drives a net, on a spare input left open
and on a name it cannot parse. With ``--spares`` it also fails when a region
has no group, which is how the release 1.1 database is checked. Without it
the release 1.0 database, which has no spares, passes as before.

A spare that a revision takes into use keeps its name, since the frozen
comparison matches cells by name. The revision writes the list of the spares
that it used (``reports/spares_used.txt`` of its build), and ``--used-spares``
reads it: a listed spare must drive a net, a listed name must be a spare of
the database, and every other spare is judged as above. Release 1.2 is
checked with ``--spares --used-spares``.
