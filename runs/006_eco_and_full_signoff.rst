006 Routed ECO in every mode and the first whole sign-off run
=============================================================

``make gds THREADS=8`` from synthesis on the RTL of commit b0133ca (the
write-gap change) with the flow of commit 5afcfcb, then ``make signoff
THREADS=12``: the whole sign-off run with ``--record``, the hand-off views
and the project's own checks. The stages up to detailed routing ran once;
the ECO stage was run five times on the same routed database while it was
written, and the figures below are from its last version, the one
committed.

Cause and fix
-------------

Run 005 missed hold in every mode. The flow repaired hold only against the
functional constraints with the test pins free, but in the test modes the
tester drives all three clock pads at 25 MHz, and the channel FIFO's Gray
pointers then reach their ``clk`` synchronizers 1.26 ns too early. A new
stage, ``flow/eco.tcl``, works on the routed database with each mode at the
slow and fast corner as a scene of its own, so that one ``repair_timing
-hold`` sees all eight. It also takes the electrical misses that only
extracted wires show (clock nets over eight loads, register clock pins and
SRAM inputs with too much slew, drivers over their capacitance limit), and
buffers the output-bus registers that the tree clocks early. Parasitics
come from a separate extraction session, because extraction rewrites the
wires that the detailed router reads.

Two trials failed on the way. With ``repair_design`` on the extracted nets
alone, the new nets had no parasitics and the repair built weak buffer trees
on the reset net, which missed recovery by 0.48 ns once routed. Estimating
parasitics from the global routes is not possible on a database loaded from
disk, so slew and capacitance are now repaired on placement estimates, and
the drivers that extraction shows over 85% of their limit are upsized
first.

The global-route stage's hold repair took 73 minutes and inserted eight
buffers in this run, since the tree stage had fixed nearly all hold paths;
the ECO stage fixes the rest in under a minute. It is kept for this record.

Results
-------

The whole sign-off run ended ``SIGNOFF OPEN navelwort (not signed off): 28
passed; open: electrical; not applicable: frozen, rebuilt, levels, faults,
record``. Its figures are in ``runs/signoff.csv``, written by the run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 006
   * - setup WNS, slow corner, func and bist / shift and capture
     - +0.730 / +2.126 ns
     - +0.792 / +0.987 ns, TNS 0 everywhere
   * - hold WNS, every mode, slow / typical / fast
     - -1.260 ns (capture)
     - +0.110 / +0.019 / +0.008 ns
   * - port skew, clock slew at the typical corner
     - 0.558 ns over, 155 ps
     - pass, worst clock slew 116 ps
   * - electrical
     - 36 slew pins, pad loads
     - only the two tri-state pads at 10.25 pF (tables end at 10 pF)
   * - RTL comparison
     - 13 registers differ
     - pass
   * - router violations, overflow, antenna, LVS, equivalence, crossings
     - 0, 0, pass, pass, pass, pass
     - 0, 0, pass, pass, pass, pass
   * - DRC (kit decks, density on)
     - not run (run 004: 45 density markers)
     - 0 counted; 953 Pad.fR markers at the bond pads, inside black boxes
   * - gate simulation, bench, coverage, mutants
     - not run in 005
     - pass; 99.57% lines, 97.47% branches; 30 of 30, 19 of 20
   * - power (decoding window, typical)
     - 79.8 mW (whole run)
     - 153.5 mW
   * - static IR drop VDD / VSS (limit 1.6%)
     - 0.57% / 0.35% (whole run)
     - 1.141% / 0.648% (decoding window)
   * - utilization (floorplan check), cell area
     - 51.0%, 0.907 mm2
     - 51.4%, 0.924 mm2
   * - hold buffers
     - 4.60%
     - 5.40% (6,848)

The project's own checks after the run (``make signoff``):

- power comparison: decoding 148.1 mW and BIST 47.8 mW less pads 43.2 mW;
  decoding is heavier and is the ``[power]`` window; drop at 1.25 times
  decoding 1.431% VDD and 0.812% VSS (limit 2%); at the BIST power the drop
  scales to about 0.33% VDD and 0.19% VSS;
- current density: **fails**, Metal1 at 123.4% of the DC limit on VDD (a
  0.26 um cell pin where it joins a followpin) and 80.7% on VSS (a 0.44 um
  followpin), with every layer from Via1 up under 70% (worst TopVia2 66.1%);
  the decoding window's power is twice the whole-run average that run 005
  measured against;
- scan chains: eight of 945 to 946 flops, 0.11% spread, four lockup latches;
  scan wire **5.20%** (limit 5%), a miss;
- scan shift simulation, four-state check, keep-out, TopMetal2 spacing, hold
  buffers (5.40%), utilization (51.4%): pass.

RTL freeze
----------

The RTL is frozen at commit b0133ca, the last change that a report called
for (the RTL comparison of run 005). Later RTL changes need a reason from a
report, a review or a failing test.
