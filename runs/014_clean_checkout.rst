014 Clean checkout of 9906ec0
=============================

Run 014 is ``make signoff THREADS=7`` in a fresh clone of 9906ec0, with an
empty build folder and an empty HOME. It asks whether a user who takes the
tree as it stands gets a signed-off chip from ``make signoff``. The sign-off
passes, but ``make signoff`` exits with status 2: the power check stops with
a Python traceback on a clean build folder. The fix is fbd71b9, and run 015
is ``make signoff`` at that commit.

The flow took 75 minutes from synthesis to the hand-off views, the sign-off
run 103 minutes and the own checks 56, with other runs on the machine.

Sign-off
--------

**SIGNOFF PASS** for ``navelwort``: 29 checks pass, and lock, frozen,
rebuilt, levels and record have nothing to judge. All 15 planted faults were
caught::

  PASS  lvs          27 of 27 items passed, 3413 s
  PASS  drc          3 of 3 items passed, 4841 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       15 of 15 items passed, 1346 s
  SIGNOFF PASS navelwort: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The ``runs/signoff.csv`` that its ``--record`` wrote is equal, line for
line, to the one of run 013: setup +0.773261 ns, hold +0.052424 ns, 148.32
mW, 39,865 synthesized cells, 2.69991 m of wire. The own checks that ran
give run 013's figures too: utilization 50.3%, chains 944 to 945 flops,
2,448 hold buffers (2.03%), ``clk`` spread 0.567 ns (3.583 to 4.149 ns) with
the SRAMs 0.771 ns ahead.

The same layout at four threads
-------------------------------

``make signoff`` at its default of four threads ran beside it in a second
fresh clone of 9906ec0. Every database and netlist of the flow was equal,
byte for byte, to the seven-thread run's: ``1_synth.v``, the floorplan,
scan, grid, placement, stitch, tree, global route, detailed route and ECO
databases, ``6_final.odb``, ``6_final.def``, ``6_final.v``, and the LEF,
netlist and SDC views. The SPEF views differed only in their ``*DATE``
line, and the typical Liberty view only in the order of two setup arcs of
one pin; its early twin differed too and was not read. The GDS files
differed in their bytes and were not compared layer by layer. The four-thread run was stopped in its sign-off run, since its
layout was the seven-thread one.

The failure
-----------

``make -k`` of the own checks, inside ``make signoff``, ended with one
failing target, ``check-power``::

  decoding: window 574423.800 to 749039.360 ns, 246543 nets recorded
  bist: window 3607.700 to 92709.840 ns, 246543 nets recorded
  frame: window 574360.858 to 858852.634 ns, 246543 nets recorded
  Traceback (most recent call last):
  ...
    File ".../checks/power_compare/run.py", line 456, in power_liberty
  FileNotFoundError: [Errno 2] No such file or directory:
    '.../power/compare/liberty/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.25876.tmp' ->
    '.../power/compare/liberty/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib'
  make[1]: *** [Makefile:334: check-power] Error 1
  ...
  make: *** [Makefile:287: signoff] Error 1

The three windows run OpenSTA in threads of one process, and each prepares
the macro Liberty copies first. Each wrote its scratch copy under a name
made from the process id alone, so one thread's rename took the file that
another was about to move. A build folder that already holds the copies
writes none, which is why the check had passed on reused folders. The same
traceback came from the power check run beside on a copy of this build.

The log also printed, at the start of a line, every ``FAIL:`` line and
every ``current density: FAIL`` or ``hold buffers: FAIL`` that the tests of
the own checks expect from their bad inputs, and a bindings note,
``swig/python detected a memory leak of type 'odb::Rect *'``, at the end of
the floorplan-spares and ECO tools tests. None of them was a failure, but
the log did not say so, and its last line named only the signoff recipe.

Fixes, at fbd71b9 and before it
-------------------------------

- The scratch copy is named by process and thread (fbd71b9). The power
  comparison's test gained a case in which eight threads prepare the copies
  at once in an empty folder, five times; it failed on the old code, in its
  first round, with the same FileNotFoundError, and passes on the new.
- The tests of the own checks print each run of a check indented under a
  header that names the case and says whether it must fail or pass, and
  ``make signoff`` ends with a line that names every part that failed, or
  says that all passed (8e8b4f4).
- The two tests keep the core and the die as numbers, and the leak note is
  gone from their output (8e8b4f4).

The power check at fbd71b9 was then run on the copy of this build, with its
Liberty copies deleted first, against the power and drop output of
``signoff run --only power,ir`` on the same copy (148.32 mW, VDD 0.8017%,
VSS 0.4415%), and passed:

.. list-table:: Power check at fbd71b9 on run 014's layout (typical corner)
   :header-rows: 1

   * - Window
     - Corrected power
     - Energy
     - Run 011
   * - Frame period, 284,491.8 ns (32,775.6 cycles)
     - 106.624 mW (OpenSTA 90.070, macro correction +16.554)
     - 30.334 uJ
     - 30.249 uJ
   * - Decoding window, 174,615.6 ns (20,117.0 cycles)
     - 154.471 mW (OpenSTA 148.802, +5.669)
     - 26.973 uJ
     - 26.909 uJ
   * - BIST window
     - 66.099 mW (OpenSTA 46.506, +19.593)
     - -
     - 65.85 mW
   * - Static drop at 1.25 times the corrected decoding power (scale 1.3039)
     - VDD 1.045%, VSS 0.576%, against 2%
     - -
     - VDD 1.089%, VSS 0.561%

The own checks at fbd71b9
-------------------------

The clone of run 014 was then moved to fbd71b9, which changes no input of
any stage, and the power check's folder and the tests' folders were deleted
from its build. The 13 own checks then ran one make each, as ``make
signoff`` runs them after the sign-off run, on seven threads, against run
014's sign-off output. All passed in 46 minutes, and the loop's last line
was ``make signoff: PASS, own checks``. No line of the log starts with
``FAIL``, and the leak note is gone. The power check gave the figures of
the table above again, to the last digit printed.

Run 015
-------

Run 015 is ``make signoff`` at fbd71b9 with its default of four threads
and an empty HOME, in a fresh clone whose build folder was a copy of run
014's ``build/navelwort``. Make reran no stage, since none of their
inputs' content had changed, and started with the sign-off run, which
ended **SIGNOFF PASS** with 29 checks in 145 minutes, with a
``runs/signoff.csv`` equal to run 014's. Its own checks, on their own
empty power folder, were still running when this record was written.

Not checked
-----------

- The own checks of run 015, and so the last line of ``make signoff`` at
  fbd71b9, had not ended when this record was written.

- The GDS and the typical early Liberty view of the four-thread run were
  not compared with this run's beyond their bytes.
- ``make power-breakdown`` was not run on this layout.
