009 Release 1.1, a functional ECO with spare groups on release 1.0
====================================================================

Release 1.1 is built as an ECO on the layout of release 1.0 (run 008). The
run started in a fresh clone of commit f601525 with an empty build folder,
where ``make eco THREADS=8`` rebuilt release 1.0 up to its routed and
repaired database. ``6_5_hold.odb`` came out byte for byte equal to run
008's, in 45 minutes. The clone then moved to commit 06afe92 for ``make
RELEASE=1.1 views THREADS=8`` (patched copy, synthesis of the patched RTL,
the ECO, fill, GDS and views, 8 minutes), and to commit d7bba7b for ``make
signoff THREADS=8``. The later commits change the bench, the patch's bench
and document hunks, the sign-off configuration's goals and faults, and
documents. None of them is an input of a layout stage, and make rebuilt no
layout stage at d7bba7b.

The change
----------

The patch (``eco/release_1p1.patch``) changes one unit of the RTL.
``bist_request`` now refuses a start on the ``tck`` side while its
synchronized ``running`` is high. The request is not raised, and the refusal
flag is set at the falling edge of TCK in Update-DR, so ``BIST_STATUS``
reads 0x2800 at the next Capture-DR. No register, crossing, chain or clock
is added. The patch also carries the text of *Interface* for release 1.1
and the bench run ``bist_busy``.

How the netlist change was derived
----------------------------------

The patched RTL is synthesized by the project's own script into
``build/navelwort_1p1/1_synth.v``. Sign-off's equivalence check compared
release 1.0's final netlist (run 008) with that synthesis, register by
register, and named the two registers whose next state differs::

    FAIL  equiv        5 of 6 items passed, 24 s
          fail registers: 2 of 7555 registers' next states differ from the
          synthesised netlist: u_core.u_tap.u_request.bist_req,
          u_core.u_tap.u_request.refused

In the 1.0 netlist the two registers' D cones share one ``nor2_1`` whose
output is "core ready and start" (the raw core-reset term and the inverted
start on its inputs). Release 1.1 needs "core ready and start and not
running" in both cones, and nowhere else, so the ``nor2_1`` is replaced by a
``nor3_1`` with the synchronized ``running`` on its third input. The ECO
script (``flow/eco_release_1p1.py``) finds the gate from the two registers
and checks its master and its loads before it changes anything. The same
equivalence check on the ECO's final netlist then passes against the
patched synthesis, and the RTL comparison passes against the patched RTL.
Against release 1.0's synthesis and RTL both fail on the same two registers.

The ECO
-------

The script reads release 1.0's ``6_5_hold.odb`` and writes a database after
each step:

.. list-table::
   :header-rows: 1

   * - Step
     - Database
     - Result
   * - ``nor2_1`` removed, ``nor3_1``
       ``u_core.u_tap.u_request.start_accept_eco_1p1`` placed in the free
       sites nearest to it, spare groups inserted, supplies connected,
       ``check_placement``
     - ``6_6_eco_change.odb``
     - NOR3 at (1391.52, 1942.92) um, one site west of the old gate; 113
       groups, 1,356 cells, 11,071 um2 (1.27% of the cell area without
       fill); no start cell moved
   * - Wires taken off the nets whose pins changed, incremental global
       route
     - ``6_7_eco_grt.odb``
     - 230 nets (the NOR3's four and 226 tie nets)
   * - Detailed route, antenna check
     - ``6_8_eco_route.odb``
     - 0 violations after 248 s; 0 antenna violations, so no repair round
   * - Extraction and timing in every mode at both corners, as the 1.0 ECO
       stage reads it
     - none
     - setup +0.633 ns, hold +0.019 ns (1.0's ECO stage: +0.640, +0.019)

Nothing needed repair: the ECO's own timing met in every scene and the
router left no violation. Fill, GDS and views then ran with release 1.0's
scripts on ``6_8_eco_route.odb``. The ECO stage took 4 minutes 48 seconds
with its timing report, and the whole 1.1 build from the 1.0 database to the
views 8 minutes.

.. image:: ../doc/images/navelwort_eco.png
   :width: 600

The picture (``make picture-eco RELEASE=1.1``) marks each spare group by
region and the changed cell.

Frozen layout and targets
-------------------------

The sign-off configuration ``signoff/navelwort_1p1.toml`` starts its frozen
check from release 1.0's ``6_5_hold.odb`` and keeps outline, pins, pin
order, placement and the clock tree. Its only exception is the removed
``nor2_1``. The targets were written from the patch and the spare count
before the run.

.. list-table::
   :header-rows: 1

   * - Figure (without fill)
     - Target
     - Run 009
   * - cells added
     - 1,357 to 1,367
     - 1,357
   * - cells removed
     - 1
     - 1
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 230 to 1,000
     - 612

The detailed router rewired 382 nets beside the 230 whose pins changed.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 008 (1.0)
     - Run 009 (1.1)
   * - Setup, slow corner, ``func`` and ``bist``
     - +0.884 ns
     - +0.878 ns
   * - Setup, slow corner, ``shift`` and ``capture``
     - +0.982 ns
     - +0.982 ns
   * - Hold, fast corner
     - +0.049 ns
     - +0.049 ns
   * - Hold, slow corner
     - +0.094 ns
     - +0.095 ns

The worst setup path is run 008's (``u_ctrl.pass_outer`` to engine 1's
``branch_q[6]``), 6 ps slower. Every figure stays within 20 ps of run 008.

Sign-off
--------

The first ``make signoff`` ended with **SIGNOFF FAIL** for ``navelwort_1p1``
on one item: 29 checks passed, faults failed, and lock (no locked copy
beside the clone), rebuilt, levels and record (written, not compared) were
not applicable. The fault that takes the change back was caught by the
``bist_busy`` run, but the configuration named the item
``bench:test=bist_busy`` where sign-off names it
``bench:run/test=bist_busy``::

    FAIL  faults       5 of 6 items passed, 342 s
          fail tck_refusal_reverted: no item of bench:test=bist_busy went
          from pass to fail (fail run/test=bist_busy: BENCH FAIL (25
          errors), after: ERROR at 9983.700 ns: BIST busy: BIST_STATUS 2000
          at the Capture-DR after a start during the run, expected 2800
          (running and refused); ...)

Commit 560268a corrects the name and records the run's figures in
``runs/signoff.csv``. DRC took 54 minutes of the 59-minute sign-off run, and
the own checks 17 minutes more.

The second ``make signoff`` ran at 560268a in a second clone, on a copy of
the first clone's build folder. Make restreamed the GDS from the same DEF,
because the fresh checkout's ``flow/gds.py`` was newer than it, and rebuilt
nothing else. It ended with **SIGNOFF PASS** for ``navelwort_1p1``: 30
checks pass, and lock, rebuilt, levels and record are not applicable. Every
own check passed again.

``signoff run signoff/navelwort_1p1.toml --release`` ran from the project's
root at 560268a on the first clone's build folder and ended with **SIGNOFF
PASS**: 32 checks pass, lock and record (22 of 22 figures within 2% of
``runs/signoff.csv``) among them, and rebuilt and levels are not
applicable. It took 34 minutes.

Own checks
----------

Every own check of release 1.0 passed on the 1.1 database in the first
``make signoff``, run by make on ``build/navelwort_1p1``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run 009
   * - Floorplan, with the spare groups
     - 0 failures; utilization 50.5%; 113 groups in eight regions, none in a
       pin channel or the keep-out
   * - Chains, lockup latches, scan wire
     - 8 chains of 944 to 945 flops, the same 4 lockup latches; scan wire
       3.35% (89.34 of 2,663.36 mm); the shift order equals run 008's row
       for row
   * - Scan shift simulation, X check
     - pass on the final netlist
   * - Clock tree
     - ``clk`` 3.668 to 4.140 ns at the slow corner, spread 0.471 ns, SRAMs
       0.801 ns ahead; pass
   * - Hold buffers
     - 2,061, 1.69% of cell area
   * - Current density
     - every layer under 70%, worst 47.5% (TopVia2)
   * - IR drop at 1.25 times decoding, power windows
     - VDD 1.024%, VSS 0.557%; decoding 148.5 mW, BIST 46.3 mW
   * - TopMetal2 spacing, keep-out
     - pass
   * - Views read back
     - LEF, GDS, Liberty, SPEF and SDC pass, and fail on their broken copies
   * - Bad-input tests of the own checks
     - pass, the spare floorplan test included

Not checked
-----------

- The bench covers a second start only with the decoder idle and disabled.
- The ECO's own timing reads the ECO's extraction; the figures of the
  tables above are sign-off's.
- Release 1.0's own sign-off (``make signoff-1.0``) was not run again.
  Its routed database was rebuilt byte for byte, which is all that release
  1.1 reads from it.
