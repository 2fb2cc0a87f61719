001 First synthesis and the reliability depth
==============================================

The first full synthesis of the whole chip (four engines at the plan's depth
of 32, all ten macro wrappers, the pad ring) was run with ``make synth`` on
the working tree just before commit 290c3c5, and then with ``make synth
DEPTH=28`` and ``DEPTH=30``, which synthesize a copy with another
``RELIABILITY_DEPTH``. Counts are from ``reports/synth_stat.txt``; logic cells
leave out buffers and tie cells.

.. list-table::
   :header-rows: 1

   * - Depth
     - Logic cells
     - Flops
     - Tie cells
   * - 28
     - 30,225
     - 7,223
     - 8,073
   * - 30
     - 31,053
     - 7,415
     - 8,265
   * - 32
     - 31,963
     - 7,607
     - 8,432

Each step of two in the depth costs about 870 logic cells and 190 flops, all
in the engines' reliability lines and hand-over stores. Depth 30 comes nearest
the planned 31,000 cells, so ``RELIABILITY_DEPTH`` is 30 and the bench frames
were regenerated for it (only ``frame_4``'s expected output changed). The
committed RTL at 290c3c5 then synthesizes to 30,904 logic cells and 7,416
flops (run 002); the difference from the trial comes from the decoder's last
changes before that commit.

The tie cells come from flops without a reset, since every kit flop has a
reset pin. They are counted in the cell area (about 0.06 mm2) and are not
logic.

The flop count sits below the plan's estimate of 8,000 to 9,000 because the
reliability update keeps a D-long line per engine rather than a full
register-exchange array per state.
