Decoding
========

This part of the specification fixes the code, the frame format and the
decoder's arithmetic exactly. The reference model in ``model/`` follows it bit
for bit, and the RTL must give the same hard decisions and the same extrinsic
values at every step. Where the hardware is free to choose its own structure
(pipelining, metric width, register exchange against traceback), only the
results below are binding.

Code and frame
--------------

A frame carries 4,096 information bits ``u[0]`` to ``u[4095]``. The first
4,080 are payload and the last 16 are a CRC-16 of the payload.

CRC
   Polynomial 0x1021, initial value 0xFFFF, no reflection and no final
   inversion. Payload bits enter MSB first in the order ``u[0]``, ``u[1]``,
   and so on. The CRC's bit 15 becomes ``u[4080]`` and bit 0 becomes
   ``u[4095]``. Run over all 4,096 decoded bits, the register then ends at
   zero, and that is the check that sets ``out_crc_ok``.

Outer code
   A 4-state feedforward code with generators 7 and 5 (octal). The state
   before step ``k`` is ``s = 2*u[k-1] + u[k-2]``. Step ``k`` emits
   ``c0 = u[k] ^ u[k-1] ^ u[k-2]`` and ``c1 = u[k] ^ u[k-2]`` and moves to
   ``2*u[k] + u[k-1]``. The encoder starts in state 0 and is not terminated.
   Coded bit ``v[2k]`` is ``c0`` and ``v[2k+1]`` is ``c1``, for 8,192 coded
   bits.

Interleaver
   A quadratic permutation polynomial ``pi(x) = (F1*x + F2*x*x) mod 8192``
   with the coefficients in the table below. Inner input bit ``a[k]`` is
   ``v[pi(k)]``.

Inner code
   A rate-1 accumulator, ``y[k] = y[k-1] ^ a[k]`` with ``y[-1] = 0``, not
   terminated. Channel symbol ``k`` carries ``y[k]``.

Channel
   Each symbol arrives as a 4-bit two's-complement soft value ``ch[k]``
   (-8 to +7). Positive values mean that ``y[k]`` is 0. The model's
   quantizer gives -7 to +7; the decoder takes -8 as it comes.

.. list-table:: Fixed parameters
   :header-rows: 1

   * - Name
     - Value
     - Note
   * - ``F1``, ``F2``
     - 127, 256
     - ``F1`` odd and ``F2`` even, so that ``pi`` is a permutation of 8,192.
       256 is the smallest ``F2``, and 127 the smallest ``F1`` with it, that
       reach the largest QPP spread of this length, 128 (the least sum of the
       cyclic distances of two positions before and after interleaving).
   * - ``ACQ``
     - 32
     - acquisition steps ahead of a segment
   * - ``RELIABILITY_DEPTH`` (``D``)
     - 30 (24 to 48, even), set from the first synthesis
     - reliability-update window
   * - ``TAIL``
     - ``max(32, D)``
     - steps run past a segment end
   * - ``RE_DEPTH``
     - 32
     - fixed delay of the ML state decision
   * - ``L``
     - ``2*D + 48``
     - steps between the read of a step's a priori value and the write of
       its extrinsic value

Storage layout
--------------

Channel buffer word ``w`` (0 to 511) holds symbols ``2048*q + 4*w + m`` for
segment ``q`` and lane ``m`` (both 0 to 3), at bits ``16*q + 4*m + 3`` down to
``16*q + 4*m``. One read every four cycles feeds all four engines.

Coded bit ``p`` lives in extrinsic bank ``p / 2048``, word ``(p mod 2048) / 4``,
lane ``p mod 4`` at bits ``6*lane + 5`` down to ``6*lane``. An extrinsic value
is 6-bit two's complement in -31 to +31, positive meaning 0. Information bit
``u[k]`` shares its word with coded bits ``2k`` and ``2k+1``, so its hard
decision lives in bank ``k / 1024``, word ``(k mod 1024) / 2``, bit
``24 + (k mod 2)``. Bits 31 to 26 are written as zero.

Schedule
--------

An iteration is an inner pass followed by an outer pass. The decoder runs
``ITERATIONS`` iterations (CSR, 1 to 6, six by default). Four engines work in
lockstep on four segments. Engine ``e`` at relative step ``r`` works on global
step ``S*e + r``, where the segment length ``S`` is 2,048 in the inner pass
and 1,024 in the outer pass. Every engine runs ``r`` from ``-ACQ`` to
``S + TAIL - 1``, one step a cycle.

Inputs by range of ``r``:

.. list-table::
   :header-rows: 1

   * - Range
     - Inner pass channel value
     - Inner pass a priori value of ``a[k]``
     - Outer pass a priori values of ``v[2k]``, ``v[2k+1]``
   * - ``r < 0``, engine 1 to 3
     - symbol ``S*e + r``, lane of segment ``e-1``
     - bank read of ``pi(S*e + r)``
     - bank ``e-1`` (the switch's rotate-by-one setting)
   * - ``r < 0``, engine 0
     - any (discarded)
     - any (discarded)
     - any (discarded)
   * - ``0 <= r < S``
     - symbol ``S*e + r``
     - bank read of ``pi(S*e + r)``
     - bank ``e``
   * - ``r >= S``, engine 0 to 2
     - symbol ``S*(e+1) + r - S``
     - the value that engine ``e+1`` read at step ``r - S``
     - the values that engine ``e+1`` read at step ``r - S``
   * - ``r >= S``, engine 3
     - 0
     - 0
     - 0

In the first inner pass of a frame every a priori value is taken as 0, the
values handed over for the tail included, though the reads are still made. The
hand-over for ``r >= S`` exists because engine ``e+1`` overwrites those
positions ``L`` steps after reading them. A tail step takes its a priori values
from the hand-over alone, and a bank read that an engine makes in the tail is
discarded. Engine 0's acquisition inputs are discarded by the load before
``r = 0``, and the model feeds it the inputs of global step ``4*S + r`` as the
switch delivers them.

Extrinsic values are written only for ``0 <= r < S``. In the last outer pass
the engine writes the hard decision of ``u[k]``, which is the ML bit ``u`` of
its step, at the cycle when the extrinsic values would be written, and leaves
the extrinsic lanes as they are. Every write enables only its own lanes (or its
hard-decision bit) and bits 31 to 26 in the bit mask, so the rest of the word
keeps its value. A pass starts only after every write of the pass before has
reached its bank.

Trellis and metrics
-------------------

Path metrics are maximised. A branch adds the a priori or channel value of
each of its bits that is 0, and nothing for a bit that is 1.

Inner trellis, two states ``n`` (the accumulator output)
   Predecessor ``p`` is 0 or 1, input ``a = p ^ n``, and the branch metric is
   ``(a == 0 ? La : 0) + (n == 0 ? ch : 0)``. The decision ``d(n)`` is ``p``.

Outer trellis, four states ``n = 2*u[k] + u[k-1]``
   Predecessor ``p = 2*u[k-1] + b`` for ``b`` in 0, 1, with
   ``c0 = u[k] ^ u[k-1] ^ b`` and ``c1 = u[k] ^ b``. The branch metric is
   ``(c0 == 0 ? La0 : 0) + (c1 == 0 ? La1 : 0)``. The decision ``d(n)`` is
   ``b``.

At each step, ``M(n) = max(M'(p0) + g0, M'(p1) + g1)``, where ``p0`` and
``p1`` are the predecessors with decision 0 and 1. A tie takes decision 0. The
metric difference ``delta(n)`` is ``min(63, |(M'(p0) + g0) - (M'(p1) + g1)|)``.

Every engine starts at ``r = -ACQ`` with all metrics 0. Engine 0 instead
loads ``M(0) = 0`` and ``M(n) = -128`` for the other states just before step
``r = 0``, since both encoders start in state 0. Metrics may be held modulo
any width that keeps their spread exact.

Maximum-likelihood path
-----------------------

The best state ``b(t)`` at step ``t`` has the largest metric after step
``t``, the lowest index on a tie. The survivor path of state ``n`` at step
``t`` is traced back through the decisions: its state at step ``t-1`` is the
predecessor that ``d(n)`` of step ``t`` selects.

The ML state of step ``j``, ``m(j)``, is the state at step ``j`` of the
survivor of ``b(t)`` with ``t = min(j + RE_DEPTH, S + TAIL - 1)``. The ML
transition of step ``j`` runs from the predecessor that ``d(m(j))`` of step
``j`` selects into ``m(j)``, and its bits are the ML bits of step ``j``
(``a`` in the inner pass; ``u = m(j) >> 1``, ``c0`` and ``c1`` in the outer
pass). Note that consecutive ML transitions need not join up; the rule above
is what counts.

Reliability update
------------------

Each output bit (``a``; or ``c0`` and ``c1``) of step ``i`` starts with
reliability 63. For every step ``j`` from ``-ACQ + 1`` to ``S + TAIL - 1``,
the competing path of ``j`` enters ``m(j)`` from the predecessor that
``d(m(j))`` does not select, and is traced back from there through the
decisions like a survivor. For each ``i`` from ``j`` down to ``j - D + 1``,
and each output bit, where the competing path's bit at step ``i`` differs from
the ML bit of step ``i``, the reliability of that bit becomes the smaller of
itself and ``delta(m(j))`` of step ``j``.

Extrinsic output
----------------

For an output bit with ML value ``x``, reliability ``R`` and a priori value
``La`` (the value that entered its branch metrics, so 0 in the first inner
pass), ``Lapp = (x == 0 ? R : -R)`` and the extrinsic value is
``sat31(floor(3 * (Lapp - La) / 4))``, where ``sat31`` limits to -31 to +31.
The extrinsic value of step ``r`` is written at the cycle when step
``r + L`` is read. Cycle 0 of a pass is the read of ``r = -ACQ``, so the write
of step ``r`` falls in cycle ``r + ACQ + L``, also when that is past the last
read.

Hazards that the schedule removes
---------------------------------

- The four positions of one inner step fall in four different banks, since
  ``pi(x + 2048*q) / 2048`` differs for every ``q`` (the contention-free
  property of QPP for a window that divides the length). They share one word
  and lane, because ``pi(x + 2048*q) - pi(x)`` is a multiple of 2,048. During
  acquisition engine 0's read takes position ``8192 + r``, which keeps the
  property. A tail read, if made, takes position ``pi((S*e + r) mod 8192)`` in
  the inner pass and word ``(r - S)/2`` of bank ``e`` in the outer pass.
- A bank has no collision handling. A read and a write in one cycle are ``L``
  steps apart, a multiple of four, and for QPP ``pi(x) - pi(y)`` is then a
  nonzero multiple of four, so they never touch one word. The outer pass
  reads word ``r/2`` and writes word ``(r-L)/2``, which are also apart.
- The model checks both rules exhaustively for the chosen ``F1``, ``F2`` and
  ``L``, and the bench asserts them on every access.

Implementation
--------------

Cycle numbers below count from the cycle in which the bank read of step ``r``
is at the bank ports (cycle 0). The write of step ``r`` is then at the bank
ports in cycle ``L``.

Engine (``siso_engine``)
~~~~~~~~~~~~~~~~~~~~~~~~

The engine runs both trellises on one four-state structure. The predecessors
of state ``n`` are ``2*(n mod 2) + b`` in both, so the inner pass keeps
accumulator state ``y`` in states ``y`` and ``y + 2``. States 2 and 3 then
repeat states 0 and 1 exactly, and engine 0 loads ``(0, -128, 0, -128)``
before ``r = 0`` in the inner pass.

- The eight branch metrics are formed in cycle 4 and registered as 7-bit
  values.
- Path metrics are 10 bits wide and wrap modulo 1,024. Their spread stays
  below 256 (at most 128 from the load plus two outer steps of 124), and a
  candidate difference stays below 512, so every compare is the sign of a
  10-bit difference and no normalisation is needed.
- The ACS of step ``r`` is cycle 5, one cycle per step. The decision is the
  sign of the candidate difference, and the same cycle updates the register
  exchange. The difference is registered, and ``delta`` is formed from it in
  the next cycle.
- The register exchange holds the last 32 decisions of each state's
  survivor. The best state ``b(t)`` is found in the cycle after the ACS of
  step ``t``, and the two oldest decisions of its register give the ML state
  of step ``t - 32`` one cycle later. These are ``u`` of steps ``t - 32`` and
  ``t - 33`` in the outer pass, and ``y`` of step ``t - 32`` in the inner pass.
  After the last step ``T`` each register keeps shifting on its own, first
  with ``n mod 2``, then with ``n / 2``, then with zeros, and ``b(T)`` is
  held. The same taps then give the ML states of the last 32 steps.
- The ML state waits ``D + 2`` cycles in a 2-bit delay line and meets the
  survivor word of its step in cycle ``D + 42``.

The survivor RAM is a circular buffer addressed by an 8-bit counter that
advances every cycle. Step ``r`` is written in cycle 7 at the counter value
and read back ``D + 33`` cycles later.

.. list-table:: Survivor word
   :header-rows: 1

   * - Bits
     - Outer pass
     - Inner pass
   * - 3:0
     - decisions of states 3 to 0
     - decisions, states 2 and 3 repeating 0 and 1
   * - 9:4, 15:10, 21:16
     - ``delta`` of states 0, 1, 2
     - ``delta`` of states 0, 1, 0
   * - 27:22
     - ``delta`` of state 3
     - a priori value of the step
   * - 31:28
     - 0
     - 0

The reliability update does not trace the competing paths back step by step.
Each state keeps, for ``D - 1`` steps back, whether the bits of its survivor
differ from the ML bits of each step. That register exchange is driven by the
same decisions as the survivors, read back from the RAM. The competing path of
step ``j`` is the survivor of the predecessor ``p'`` that ``d(m(j))`` does not
select, so its difference mask at step ``j - k`` is entry ``k - 1`` of state
``p'``, and all ones at step ``j`` itself.

- The reliabilities of the last ``D`` steps travel down a line of ``D``
  entries of two 6-bit fields. Each entry takes the minimum with
  ``delta(m(j))`` where its mask bit is set, and the last entry is final.
- In the inner pass the second field carries the step's a priori value to the
  extrinsic stage, and its mask bits are 0.
- In the outer pass the a priori values are read from the bank again. The
  outer pass reads a bank only in even cycles, so each engine re-reads word
  ``r/2`` of its own bank in cycle ``L - 9`` of even step ``r``. Lanes 0 and 1
  serve step ``r`` and lanes 2 and 3 step ``r + 1``. The write in that cycle
  is of step ``r - 9``, in word ``(r - 10)/2``.
- ``Lapp - La`` is formed in cycle ``2*D + 43`` and the extrinsic value
  (``3/4`` of it rounded down and limited to 31) in cycle ``2*D + 44``. The
  engine's output register and the crossbar's three stages bring it to the
  bank ports in cycle ``L``.

Engines 1 to 3 keep the a priori values of steps 0 to ``TAIL - 1`` in a
shift register of ``TAIL`` 12-bit entries. It has its own clock gate and
shifts only while those steps and the tail run. Engine 0 has none, since
engine 3's tail is neutral.

.. list-table:: Flops of one engine at ``D`` = 30, from a first synthesis
   :header-rows: 1

   * - Part
     - Flops
   * - branch metrics and a priori lanes
     - 62
   * - metrics, decisions, differences, register exchange, ML state
     - 220
   * - survivor RAM port and ML state delay line
     - 125
   * - reliability update (masks, line, ML bits)
     - 680
   * - extrinsic stages
     - 30
   * - hand-over store (engines 1 to 3)
     - 384
   * - total, engines 1 to 3 / engine 0
     - 1,501 / 1,117

Address generator (``interleaver_agu``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four inner positions of one step differ only in the bank, because
``pi(x + 2048*q) = pi(x) + 2048*q*F1 (mod 8192)``. One recursion therefore
serves all four engines. It follows engine 1's position ``x = 2048 + r`` with
``pi(x + 1) = pi(x) + g(x)`` and ``g(x + 1) = g(x) + 2*F2``, both modulo
8,192, and engine ``e`` takes bank ``(pi(x) / 2048 + (e - 1)*F1) mod 4``. The
read recursion starts at ``x = 2048 - ACQ`` and the write recursion at
``x = 2048``, with the start values computed at elaboration.

In the outer pass the same registers count words. Step reads start at word
``512 - ACQ/2`` with banks ``e - 1`` while ``r < 0``, re-reads and writes
start at word 0, and write masks take lanes 0 and 1 for even steps and lanes 2
and 3 for odd ones. In the last outer pass the mask takes bit 24 or 25
instead. The outputs are registered, and the crossbar brings them to the bank
ports two cycles later.

Crossbar (``extrinsic_xbar``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Registers
     - Latency
   * - read address
     - address generator, switch, bank
     - bank port 3 cycles after the address generator's cycle
   * - read data, 24 bits an engine
     - bank (in the RAM wrapper), switch, engine
     - at the engine 4 cycles after the bank port
   * - write, per engine
     - engine, switch, bank
     - bank port 3 cycles after the engine's extrinsic register
   * - formatter read
     - switch, bank
     - ``fmt_rd_data`` 4 cycles after ``fmt_rd_en``

The switch stage picks, for each bank, the engine whose bank index matches.
The local path, the rotate-by-one setting of outer acquisition and the inner
permutation are bank patterns of the same stage, so all take the same
latency. A write carries one or two 6-bit values, copied into every lane.
Its mask enables one lane (inner), two lanes (outer) or one of bits 24 and 25
(last outer pass), and always bits 31 to 26, which are written as zero.
The unit asserts that the four engines of a step use four banks, that no bank
is read and written at one word in one cycle, and that the formatter never
reads while the engines do.

Iteration controller (``iteration_ctrl``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pass is ``S + L + 32`` cycles of a pass counter ``k``. The controls of step
``r`` are set from ``k = r + ACQ`` on, so the bank read of step ``r`` is in
``k = r + ACQ + 4`` and its write in ``k = r + ACQ + L + 4``. The next pass
reads first in the cycle after the last write. With six iterations
``decode_done`` follows ``decode_start`` by ``6*(3072 + 2*ACQ + 2*L) + 4``
cycles, which is 19,972, 20,116 and 20,548 at ``D`` = 24, 30 and 48.

The channel word of steps ``r`` to ``r + 3`` is read once for all four engines
at ``k = r + ACQ + 5`` and loaded into a 16-bit shift register per engine, from
segment ``e - 1`` during acquisition, segment ``e + 1`` in the tail (0 for
engine 3) and segment ``e`` otherwise. ``decode_cycles`` is
``timestamp - frame_stamp`` in the cycle before ``decode_done``, where
``frame_stamp`` is the timestamp of the cycle that stores the frame's last
symbol, latched at ``decode_start``. It saturates at 65,535.
