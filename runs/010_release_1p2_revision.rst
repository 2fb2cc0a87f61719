010 Release 1.2, a metal-only revision on the masks of release 1.1
====================================================================

Release 1.2 changes only Metal1, Via1, Metal2, Via2 and Metal3 of release
1.1 (run 009). The verdict comes from ``make signoff THREADS=8`` in a fresh
clone with an empty build folder, at the design, flow and sign-off files of
commit 0b1957b (the clone was moved there from 2e252d9 before make reached
the revision; see the last table of this section). There make rebuilt
release 1.0 up to its routed database and release 1.1 up to its final
database and GDS, checked that GDS against the committed digest of run
009's masks (all 57 layers and datatypes equal), applied the revision, and
ran the sign-off and every own check.

Earlier clones found faults of the revision script, each fixed before the
next try:

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Result
   * - ``make RELEASE=1.1 gds THREADS=8`` in a fresh clone with an empty
       build folder
     - fd12450
     - release 1.0's ``6_5_hold.odb`` byte for byte equal to run 009's (and
       so to run 008's), release 1.1's GDS built
   * - ``make signoff THREADS=8`` in that clone
     - b12367b
     - the rebuilt 1.1 GDS passed the mask check; stopped by hand, since
       make would not have built the synthesis of the 1.2 RTL that
       sign-off's equivalence check reads (fixed in 64a0642)
   * - the same
     - 64a0642
     - the revision's timing report stopped on the extracted SPEF: the old
       bit 28 term's output net had lost every pin (fixed in 8655e00, the
       gate keeps its output net)
   * - the same
     - 8655e00
     - sign-off failed ``electrical``: the "capture" and read-strobe buffers
       drove nine loads, one over the limit; stopped by hand
   * - ``make signoff THREADS=8`` in a second clone on a copy of the first
       clone's build folder (make rebuilt nothing of 1.0 and 1.1, the GDS
       included, although the checkout was newer than the build)
     - 2e252d9
     - sign-off failed ``routing`` and ``lvs``: branches crossed the old
       wiring of other changed nets, which the scratch session did not
       hold, a cut left a wire whole where it should have removed it all,
       and two via pads fell under their minimum area; gatesim passed 20
       of 20; stopped by hand
   * - the revision on release 1.1's database of run 009, as a trial, and
       ``signoff run --only`` routing, frozen, equiv, rtl, structure,
       electrical and antenna on it
     - 0b1957b
     - all pass; the final DEF equals the one of the run below

The run that gives the figures of this record:

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Result
   * - ``make signoff THREADS=8`` in a fresh clone with an empty build
       folder
     - 2e252d9, moved to 0b1957b while make built release 1.0's routed
       database, before it reached the revision (the later commits change
       only the revision scripts and ``make ci``)
     - release 1.0's ``6_5_hold.odb`` and release 1.1's GDS rebuilt, the
       1.1 masks equal to the digest; the revision with no violation;
       SIGNOFF PASS for ``navelwort_1p2``, 30 checks pass, lock, rebuilt,
       levels and record not applicable; every own check passes, the mask comparison included; make ended without an error 3 hours 3 minutes after it started, releases 1.0 and 1.1 rebuilt
   * - ``signoff run signoff/navelwort_1p2.toml --release`` on that build,
       with the ``runs/signoff.csv`` that the run above recorded
     - 0b1957b and that file
     - no verdict: stopped by hand after 30 minutes, with 23 checks passed and none failed (record, DRC, power, IR, gatesim, mutants and faults not yet reached), to leave the machine to CI before the landing
   * - ``signoff run signoff/navelwort_1p2.toml --release -j 8`` again on
       that build, from the project's checkout
     - e20f697 (design, flow and sign-off files of 0b1957b, and the
       ``runs/signoff.csv`` of the run above)
     - SIGNOFF PASS, 32 checks pass (lock, and record: 22 of 22 figures
       within 2% of ``runs/signoff.csv``), rebuilt and levels not
       applicable; 42 minutes

The change
----------

The second patch (``eco/release_1p2.patch``, applied by make after 1.1's)
changes two units of the RTL. The version field of ``IDCODE`` goes from 1 to
2, so it reads 0x25CCC001, and ``csr`` gains a read-only register
``REVISION`` at the unused address 0x0B that reads 0x0002. Both are
combinational. The patch also carries the bench (the ``tap`` run expects
0x25CCC001, the ``spi`` run reads 0x0002 at 0x0B and sweeps the unused
addresses from 0x0C), *Interface* and *Test description*. On release 1.1's
RTL the ``tap`` and ``spi`` runs fail::

    ERROR at 2133.700 ns: IDCODE after trst_n: IDCODE 15ccc001, expected 25ccc001
    ERROR at 36107.301 ns: reset value: register 0b reads 0000, expected 0002 under mask ffff

The ``resets`` and ``bist`` runs, which read IDCODE after ``trst_n``, fail
there too. On the twice-patched RTL every bench run passes.

How each gate-level change was derived
--------------------------------------

Sign-off's equivalence check compared release 1.1's final netlist with the
synthesis of the twice-patched RTL (``build/navelwort_1p2/1_synth.v``) and
named three registers::

    FAIL  equiv        5 of 6 items passed, 36 s
          fail registers: 3 of 7555 registers' next states differ from the
          synthesised netlist: u_core.u_spi.shift_out[1],
          u_core.u_tap.dr_shift[28], u_core.u_tap.dr_shift[29]

IDCODE bits 28 and 29. In the 1.1 netlist each bit of the data register has
a hold gate, an ``o21ai_1`` on its own inverted output and the enable, whose
third input (B1) is a term that is 0 while the bit captures or shifts. Bit
28 (capture 1) takes an ``o21ai_1`` on "capture" or bit 29 and the enable.
Bit 29 (capture 0) takes a ``nand3_1`` on the enable, "not capture" and bit
30. Release 1.2 needs bit 28 to capture 0 and bit 29 to capture 1, so each
hold gate gets a new term from spares at B1:

- Bit 28: ~(enable and not capture and bit 29), from an INV of the enable,
  a NOR2 of that and "capture", and a NAND2 of that and bit 29.
- Bit 29: ~(enable and (capture or bit 30)), from one O21AI.

The old term gates keep their inputs and their output nets, which lose their
loads. Bit 28's old output net runs up to Metal4, so its Via3 stays and gets
a Metal3 pad of minimum area. "Capture" and the enable each come from a
buffer that already drives eight loads, the Liberty fanout limit, so the new
gates take them ahead of the buffers (``u_core.u_tap.state[7]`` and the
enable's first buffer).

Two other ways were tried and dropped. Trading the two old terms between the
bits, with no gate added, left shorts in a crowded corner of the TAP in both
trials. Feeding new terms into the old term gates' inputs met the old nets'
Metal2, which runs on over those pins to other loads.

Read data bit 1. The read multiplexer's bit 1 is the ``nand4_1`` of the
active-low terms of each address, and a ``nand2_1`` after it gates the bit
with the read strobe into the shift register. A spare NOR2 decodes 0x0B
from the existing partial decode of addresses 0x08 to 0x0B (active low, the
one that 0x09 and 0x0A use) and the existing NAND(a0, a1), and a spare
O21AI takes the ``nand2_1``'s place as ~((bit 1 or decode) and read). The
``nand2_1`` keeps its inputs and loses its output. The read strobe's buffer
already drives eight loads, so the O21AI takes the strobe from the register
``u_core.u_spi.reg_rd`` ahead of it.

The equivalence check of the revision's final netlist passes against the
twice-patched synthesis, and the RTL comparison passes against the
twice-patched RTL. Against release 1.1's synthesis and RTL both fail on the
same three registers (``rtl``: 3 of 7,692 registers, the RTL's count).

Spares
------

``flow/eco_release_1p2.py`` takes, for each change, the spare group with
free gates of the kinds it needs nearest to the pins they join, among the
spares that it can reach. A spare is free while its inputs sit on its
group's tie nets and its output is open. It is reachable when every pin
still has room for a Via1 on a Metal2 track, with its Metal2 pad and cut at
their spacing from every other shape, once its inputs are cut from the tie
net. Two things block spares: neighbours' Metal2 over outputs that were
never routed, and a tie net that runs on over a spare to the next one.
597 of the 1,130 gate spares pass. The O21AI of the group beside the read
multiplexer (``spare_tap_g03_o21ai_a``) passes too, but the router reached
its output only across a neighbour's Metal2 in a trial, so the script lists
it as unreachable.

.. list-table:: Spares used (``reports/spares_used.txt``)
   :header-rows: 1

   * - Spare
     - Function
     - Where
   * - ``spare_tap_g04_inv_a``
     - enable of bits 28 and 29, inverted
     - the TAP group, about 20 um east of the hold gates; 101.5 um of pin
       distance for the three
   * - ``spare_tap_g04_nor2_b``
     - enable and not capture
     - same group
   * - ``spare_tap_g04_nand2_b``
     - bit 28 term
     - same group
   * - ``spare_engine0_g15_o21ai_a``
     - bit 29 term
     - the nearest group with a reachable O21AI (the TAP group's fails the
       reach test); 335.9 um of pin distance
   * - ``spare_tap_g02_nor2_a``
     - address 0x0B
     - about 100 um west of the read multiplexer, the nearest group with a
       reachable NOR2 and O21AI; 539.4 um of pin distance for the two
   * - ``spare_tap_g02_o21ai_a``
     - read bit 1 gated, with 0x0B ORed in
     - same group

The group beside the read multiplexer (``spare_tap_g03``) has reachable
NOR2s but no reachable O21AI. A trial that took its NOR2 and the O21AI of
``spare_engine1_g07`` still had five violations when it was stopped, and
the run keeps both gates of the change in one group.

The routing of the branches
---------------------------

A cut removes wiring only on Metal1 to Metal3: the paths that touch a pin
that leaves its net, then, one at a time, each neighbouring path whose
removal leaves the kept pins and the rest of the wiring joined as before,
so that no wiring is left floating. A via goes together with the patches
that serve it alone, and a patch stays while a via it serves stays. Nothing
above Metal3 is removed. Where a cut leaves a Via3 with nothing else on
Metal3, its Metal3 pad gets a patch of the layer's minimum area (0.72 um
along the layer, once in this run, on the old bit 28 term).

The branches are routed in a scratch session (``flow/eco_branches.py``)
that reads the revised design from its DEF. Every net within 25 um of a
branch is held as special wiring, and every other net loses its wiring in
that session only. A branch net keeps only its new pins. Where it has old
wiring, its Metal2 or Metal3 segment of 2 um or more nearest to the new
pins (its longest, where none is that long) becomes a pin of the net, and
the rest of the old wiring, but for the paths that touch that segment, is
held under a net of its own, so that every branch keeps clear of it. Open
pins near a branch get a special net of their own, because the router
lands vias on a pin that is on no net. The router works on Metal2 and
Metal3 with pin access from Metal1, and must leave no violation, stay
inside the held windows and join every pin. The branch wiring is then
appended to each net's wire path by path, so that every old path keeps its
encoding.

The joined database is checked three ways before it is written:

- Against the old wiring of the same net, which the router saw as another
  net's: a new cut must equal an old one or keep the Via1 or Via2 spacing
  from it, and a new metal shape must touch an old one or keep the spacing.
  Where they come closer without touching, a patch fills the gap, as the
  router does between its own shapes. Four patches in this run::

    Metal2 patch (1392.375, 2107.240) to (1392.585, 2107.415) um, TAP enable ahead of its buffer
    Metal2 patch (1459.580, 1816.180) to (1459.780, 1816.355) um, reg_rd
    Metal2 patch (1459.575, 1816.225) to (1459.785, 1816.355) um, reg_rd
    Metal3 patch (1376.305, 2123.420) to (1376.495, 2123.620) um, dr_shift[29]

- The router's own checker (``drt::check_drc``) over the wiring of every
  changed net with 5 um around it: no marker.
- Every changed net joins all its pins through its wiring.

.. list-table:: Nets whose pins change (run 010)
   :header-rows: 1

   * - Net
     - Pins
     - Paths cut
     - Branch Metal2 (um)
     - Branch Metal3 (um)
     - Vias
     - Worst antenna ratio (limit 200)
   * - TAP enable of bits 28 and 29 (after its buffer)
     - 0 off, 1 on
     - 0
     - 4.1
     - 0.0
     - 1
     - 17.1 (Metal2)
   * - TAP enable of bits 28 and 29 (ahead of its buffer)
     - 0 off, 1 on
     - 0
     - 27.4
     - 84.5
     - 5
     - 15.0 (Metal2)
   * - tie ``spare_engine0_g15_lo_a``
     - 3 off, 0 on
     - 14
     - 
     - 
     - 
     - 1.5 (Metal2)
   * - tie ``spare_tap_g02_lo_a``
     - 3 off, 0 on
     - 15
     - 
     - 
     - 
     - 0.7 (Metal2)
   * - tie ``spare_tap_g02_lo_b``
     - 2 off, 0 on
     - 10
     - 
     - 
     - 
     - 7.2 (Metal2)
   * - tie ``spare_tap_g04_lo_b``
     - 5 off, 0 on
     - 18
     - 
     - 
     - 
     - 1.1 (Metal2)
   * - NAND(a0, a1)
     - 0 off, 1 on
     - 0
     - 10.1
     - 74.4
     - 3
     - 7.6 (Metal2)
   * - SPI read strobe (``reg_rd``, ahead of its buffer)
     - 0 off, 1 on
     - 0
     - 44.2
     - 97.5
     - 7
     - 13.2 (Metal2)
   * - new: address 0x0B
     - 0 off, 2 on
     - 0
     - 0.0
     - 19.6
     - 4
     - 0.5 (Metal2)
   * - read bit 1 gated (new driver)
     - 1 off, 1 on
     - 8
     - 31.5
     - 101.5
     - 8
     - 43.5 (Metal3)
   * - read bit 1 (NAND4 output)
     - 0 off, 1 on
     - 0
     - 15.5
     - 108.8
     - 8
     - 43.5 (Metal3)
   * - decode of 0x08 to 0x0B, active low
     - 0 off, 1 on
     - 0
     - 14.5
     - 76.7
     - 3
     - 10.9 (Metal2)
   * - old bit 28 term
     - 1 off, 0 on
     - 4
     - 
     - 
     - 
     - no gate
   * - ``dr_shift[29]``
     - 0 off, 1 on
     - 0
     - 8.9
     - 11.0
     - 4
     - 3.2 (Metal2)
   * - old bit 29 term
     - 1 off, 0 on
     - 7
     - 
     - 
     - 
     - no gate
   * - ``dr_shift[30]``
     - 0 off, 1 on
     - 0
     - 39.1
     - 54.7
     - 6
     - 4.4 (Metal2)
   * - TAP "capture" (``state[7]``, ahead of its buffer)
     - 0 off, 2 on
     - 0
     - 30.6
     - 90.3
     - 7
     - 43.9 (Metal2)
   * - new: bit 28 term
     - 0 off, 2 on
     - 0
     - 8.4
     - 23.5
     - 4
     - 0.5 (Metal2)
   * - new: bit 29 term
     - 0 off, 2 on
     - 0
     - 34.9
     - 53.8
     - 8
     - 0.8 (Metal2)
   * - new: enable inverted
     - 0 off, 2 on
     - 0
     - 4.6
     - 4.3
     - 4
     - 4.1 (Metal2)
   * - new: enable and not capture
     - 0 off, 2 on
     - 0
     - 3.8
     - 4.8
     - 4
     - 0.9 (Metal2)

The new branches add 277.6 um of Metal2 and 805.3 um of Metal3 in all. The
scratch session took 73 s of the revision stage (``branch_route_s`` in
``reports/eco_1p2.json``) and ended with no violation. The antenna ratios
above are OpenROAD's ``check_antennas -net NAME -verbose`` on the final
database, the worst cumulative area ratio of any gate pin of the net on
Metal2 or Metal3.

Antennas were met by wiring alone. ``check_antennas`` finds no violation on
the revised database, and the worst cumulative area ratio of any changed
net is 43.9 against 200 (22.0%, Metal2, ``state[7]``, whose branch runs 90
um on Metal3 to the O21AI of bit 29). Sign-off's antenna check passes.

.. image:: ../doc/images/navelwort_revision.png
   :width: 700

The picture (``make picture-revision RELEASE=1.2``, from run 010's final
DEF) marks the used spares in red, outlines the cells whose pins changed,
and draws the new branches by layer. The old wiring of the changed nets is
not drawn.

Frozen layout and targets
-------------------------

``signoff/navelwort_1p2.toml`` starts its frozen check from release 1.1's
``6_final.odb``, fill cells included, and keeps outline, pins, pin order,
placement, base layers and the clock tree. Its ``layers`` are Via3, Metal4,
Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2, the names of the
kit's technology LEF, and ``except`` is empty. The targets were written
before the run from the change: 21 nets change their pins (5 new nets, 12
existing nets that gain or lose a pin, and 4 tie nets of the spare groups).

.. list-table::
   :header-rows: 1

   * - Figure (fill included)
     - Target
     - Run 010
   * - cells added
     - 0
     - 0
   * - cells removed
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 21 (at least and at most)
     - 21

The frozen check passes all 14 of its items: outline, pins, pin order,
placement, base layers and clock tree are release 1.1's, and nothing
changed on Via3 or above. Sign-off's wire figures agree: Metal4 and Metal5
hold 479,279.5 um and 262,312.7 um of wire, as in run 009, while Metal2
gains 244.6 um and Metal3 786.7 um, with 43 more vias.

Masks
-----

``checks/gds_masks.py`` digests every layer and datatype of a GDS as a
sorted list of its shapes, texts and cell placements, with the DEF's via
cells flattened into the top, so that the same masks streamed twice give
the same digest (run 009's two streams of the 1.1 GDS do). The digest of
run 009's 1.1 GDS is committed as ``eco/release_1p1_masks.txt``. In this
run:

- The rebuilt 1.1 GDS (``make RELEASE=1.1 gds`` from an empty build
  folder) equals the digest on all 57 layers and datatypes, 41 s.
- The 1.2 GDS equals release 1.1's on the 49 layers and datatypes outside
  Metal1 (8/0, 8/22), Via1 (19/0), Metal2 (10/0, 10/22), Via2 (29/0) and
  Metal3 (30/0, 30/22). On those eight, as information::

    8/0: 7 only in OLD, 11 only in NEW
    8/22: 0 only in OLD, 0 only in NEW
    10/0: 54 only in OLD, 123 only in NEW
    10/22: 145 only in OLD, 118 only in NEW
    19/0: 7 only in OLD, 11 only in NEW
    29/0: 14 only in OLD, 53 only in NEW
    30/0: 23 only in OLD, 123 only in NEW
    30/22: 205 only in OLD, 131 only in NEW

- The pin (2), text (25) and resistor-marker (29) datatypes of Metal1 to
  Metal3 are compared and equal. They lie inside the library cells.

The test ``tests/checks/test_gds_masks.py`` (in CI) writes a small GDS and
shows both checks failing on a copy with one Activ fill shape moved by 5 nm
and one Metal4 fill shape moved by 1 nm, and passing a copy where only a
Metal2 wire, a Via1 via and a Metal2 fill shape changed.

Timing against run 009
----------------------

Every slack of sign-off's 24 mode and corner scenes is within 0.04 ps of
run 009's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - Run 010
   * - Setup, slow corner, ``func`` and ``bist``
     - +0.8777 ns
     - +0.8776 ns
   * - Setup, slow corner, ``shift`` and ``capture``
     - +0.9817 ns
     - +0.9817 ns
   * - Hold, fast corner (``func``, ``bist``, ``capture``; ``shift``)
     - +0.0495 ns; +0.0658 ns
     - +0.0495 ns; +0.0658 ns
   * - Hold, slow corner (``func``, ``bist``, ``capture``; ``shift``)
     - +0.0946 ns; +0.2121 ns
     - +0.0946 ns; +0.2121 ns
   * - Power, decoding window
     - 147.995 mW
     - 147.996 mW

The paths through the rewired gates end at the three registers that
changed. Their slacks in ``func`` mode, read with OpenSTA on each release's
final database and hand-off SPEF (``flow/settings.tcl`` and the kit views,
``constraints/func.sdc``):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup, slow (1.1 / 1.2)
     - Hold, slow (1.1 / 1.2)
     - Hold, fast (1.1 / 1.2)
   * - ``u_core.u_tap.dr_shift[28]`` (``tck``)
     - +19.827 / +19.414 ns
     - +0.657 / +0.683 ns
     - +0.235 / +0.246 ns
   * - ``u_core.u_tap.dr_shift[29]`` (``tck``)
     - +19.782 / +19.732 ns
     - +0.656 / +0.722 ns
     - +0.231 / +0.262 ns
   * - ``u_core.u_spi.shift_out[1]`` (``clk``)
     - +5.022 / +4.416 ns
     - +0.694 / +0.694 ns
     - +0.252 / +0.252 ns

The 0.6 ns lost on read bit 1 is the 100 um run to the spare group and back.

Own checks
----------

Every own check of release 1.1 ran on the 1.2 database in the same
``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 010
   * - floorplan (``--spares --used-spares``)
     - 0 failures; utilization 50.5%; 113 groups in eight regions; 6 used
       spares listed, each driving a net, every other spare as before
   * - scan chains
     - 944 to 945 flops, spread 0.11%, the same 4 lockup latches; scan wire
       89.34 of 2,664.39 mm, 3.35%; the shift order that
       ``flow/scan_order.py`` writes equals release 1.1's row for row
   * - scan shift, four-state X check
     - pass
   * - keep-out, TopMetal2 spacing, hold buffers
     - pass; hold buffers 2,061, 1.69% of cell area
   * - clock trees
     - pass; ``clk`` registers 3.668 to 4.140 ns at the slow corner, spread
       0.471 ns, SRAMs 0.801 ns ahead
   * - hand-off views read back
     - pass, and the test's broken views fail
   * - current density
     - pass, every segment and via under 70% of the DC limit
   * - power comparison, own-check tests, mask comparison
     - pass; decoding window 148.5 mW, static drop 1.024% (VDD) and 0.557% (VSS) at 1.25 times it; every own check fails on its bad inputs; the 1.2 GDS equals 1.1's on 49 of 49 compared layers and datatypes
