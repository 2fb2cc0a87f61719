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
