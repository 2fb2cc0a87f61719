navelwort-sccc specification
============================

navelwort-sccc is a stand-alone decoder for a serially concatenated
convolutional code (SCCC). It sits beside a spacecraft telemetry receiver's
demodulator, takes one 4-bit soft value per channel symbol at 28.8 Msymbol/s,
and delivers the decoded frames as bytes. The outer code is a 4-state rate-1/2
convolutional code, the interleaver a quadratic permutation polynomial of
length 8,192, and the inner code a rate-1 accumulator. A frame is 4,096
information bits (4,080 payload bits and a CRC-16) in 8,192 channel symbols.
The chip is built in IHP SG13G2 with a 115.2 MHz core clock, four times the
symbol rate.

Besides this document, which covers the architecture, clocking, modes,
budgets and test plan, the specification has three more parts. *Decoding*
fixes the code, the frame format and the decoder's arithmetic bit for bit.
*Interface* gives the pins, the SPI registers, the TAP, the resets, and the
outcome wherever requests meet on one resource. *Floorplan* derives the die,
the pad ring, the macro placement and the grid. The reference model in
``model/`` implements the decoding part exactly and makes the testbench's
vectors.

Architecture
------------

The chip is one sign-off level, ``navelwort``. Its RTL top ``navelwort_chip``
holds the 73 pads and the core ``navelwort_core`` as ``u_core``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Job
   * - ``siso_engine``
     - ``u_engine0`` to ``u_engine3``
     - branch metrics, register-exchange ACS, survivor RAM, traceback and
       reliability update, extrinsic out
   * - ``interleaver_agu``
     - ``u_agu``
     - QPP read and write positions for the four engines, by recursion
   * - ``extrinsic_xbar``
     - ``u_xbar``
     - four 24-bit read and four 24-bit write paths between engines and banks
   * - ``iteration_ctrl``
     - ``u_ctrl``
     - pass sequencing, frame hand-over, decode cycle count
   * - ``channel_capture``
     - ``u_capture``
     - input registers on ``ch_clk``, asynchronous FIFO, packing, ping-pong
   * - ``output_formatter``
     - ``u_output``
     - hard decisions to bytes, ``out_clk``, CRC-16 check
   * - ``spi_target``, ``csr``
     - ``u_spi``, ``u_csr``
     - SPI mode 0 sampled by ``clk``, registers, interrupt
   * - ``jtag_tap``
     - ``u_tap``
     - IEEE 1149.1 TAP with BYPASS, IDCODE, BIST start and status
   * - ``mbist_ctrl``, ``mbist_collar``
     - ``u_mbist``, one collar per SRAM wrapper
     - March C- on all ten macros

Four engines decode four segments of the frame in lockstep, one trellis step
a cycle. An iteration is an inner pass over 2,048 steps a segment and an
outer pass over 1,024. Each engine runs 32 acquisition steps before its
segment and a tail of ``max(32, RELIABILITY_DEPTH)`` steps after it. The
interleaver is contention-free for four windows of 2,048, so the four engines'
accesses of one inner step always fall in four different banks and the switch
never blocks.

.. list-table:: Memories
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_sv0`` to ``u_sv3``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - per engine, decisions and path-metric differences, 256 steps
   * - ``u_ex0`` to ``u_ex3``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - extrinsic banks, port A reads and port B writes; hard decisions
   * - ``u_ch0``, ``u_ch1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ping-pong channel buffers, one frame each

Each macro sits behind a wrapper (``sram_2p``, ``sram_1p``) that holds the
macro as ``u_macro``, one register right at its read data, and the BIST
collar. Functional logic and the BIST comparator both read that register,
never the macro's output.

Rules for the clock
~~~~~~~~~~~~~~~~~~~

- The ACS loop is one cycle per trellis step. Everything else is pipelined.
- SRAM read data goes straight into one register at the macro.
- Crossbar and BIST broadcast paths are registered at both ends.
- A signal that crosses between ``clk``, ``ch_clk`` and ``tck`` passes a
  two-stage synchronizer, or is held data qualified by one (FIFO words, the
  BIST result).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Drives
   * - ``clk``
     - pad, west
     - 8.680 ns
     - core, memories, BIST
   * - ``ch_clk``
     - pad, west
     - 34.72 ns
     - input registers and the FIFO's write side; asynchronous to ``clk``
   * - ``tck``
     - pad, north
     - 50 ns
     - the TAP; asynchronous to ``clk``
   * - ``out_clk``
     - ``clk`` / 4, on the ``out_clk`` pin
     - 34.72 ns
     - forwarded with the output bus

The TAP's falling-edge stages are rising-edge flops on an inverted ``tck``.
They are TDO and its enable, and the update stages that IEEE 1149.1 puts on
the falling edge: the instruction register and the BIST request of
``BIST_START``. The inversion sits in a clock wrapper (``tck_clock``) that
passes ``tck`` uninverted when ``test_mode`` is 1, so every scan flop shifts
and captures on the rising edge. Clock gates are the kit's gating cell with
its test enable on ``scan_en``. Reset synchronizers are bypassed by
``test_mode``.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clocks
     - ``test_mode``, ``scan_en``
     - Timed
   * - ``func``
     - ``clk`` 115.2 MHz, ``ch_clk`` 28.8 MHz, ``tck`` 20 MHz
     - 0, 0
     - decoding, capture, output, SPI, TAP; BIST_EN held at 0
   * - ``bist``
     - as ``func``
     - 0, 0
     - as ``func`` with BIST_EN held at 1, so the BIST paths into the macros
       are timed at 115.2 MHz
   * - ``shift``
     - all three clock pads at 25 MHz
     - 1, 1
     - scan shift
   * - ``capture``
     - all three clock pads at 25 MHz
     - 1, 0
     - scan capture

Budgets
-------

Cycles
~~~~~~

``RELIABILITY_DEPTH`` ``D`` is 30, the depth at which the first synthesis
came nearest the planned 31,000 cells (``runs/``). The write latency
``L = 2*D + 48`` is then 108 steps. A pass reads from ``r = -32`` and writes
its last extrinsic value at the read time of ``r = S - 1 + L``, plus the few
cycles to the bank.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - Inner pass, 32 + 2,048 + 108 steps and the bank write pipeline
     - about 2,190
   * - Outer pass, 32 + 1,024 + 108 steps and the bank write pipeline
     - about 1,165
   * - Six iterations and the frame hand-over
     - about 20,150 (limit 24,000)
   * - Output, 512 bytes at one byte per four cycles
     - 2,048
   * - Last soft bit to last output byte
     - about 22,250 (limit 26,500)

A frame takes 32,768 cycles to arrive, so a decode ends well before the next
frame is complete and a single waiting buffer is enough at the sustained
rate. The measured figures are in the README and in ``runs/``.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

The ten macros take 1.288 mm2. The plan expects about 0.78 mm2 of standard
cells at synthesis (8,000 to 9,000 scan flops) and about 0.94 mm2 after the
clock tree, repair and hold buffers. Utilization is measured on the final
routed database as standard-cell area (without fill, decap and taps) plus
macro area, over the core area less the keep-out, and the target is 52%. The
core and die derivation is in the floorplan part.

Timing
~~~~~~

The setup budget at the slow corner is the 8.68 ns period less 3%
uncertainty (0.26 ns) and 5% late derate on every cell and net.

- ACS loop. Metric register, branch-metric add, compare, select and the
  register-exchange update, within one cycle. With 10-bit modulo metrics this
  is two adder carry chains and a mux, about 4 to 5 ns at the slow corner.
- SRAM read. The macros' clock-to-output is about 6.6 ns at the slow corner,
  which leaves about 1.5 ns for the wire to the read register and its setup.
  The SRAM clock branches are tapped ahead of the register leaves, about
  0.8 ns early at the slow corner, which helps this path and also meets the
  SRAM input hold (1.03 to 1.09 ns for data and mask at the slow corner,
  0.34 to 0.40 ns at the fast one). The early clock costs SRAM input setup
  (MEN and WEN need up to 0.97 ns) and DOUT hold, which bound it.
- Crossbar. A register at the engine, one at the switch in the spine and one
  at the bank, so each hop carries at most one spine crossing (about 1 mm of
  wire) in a cycle.
- Channel input. 34.72 ns less the 17 ns input delay leaves about 17 ns for
  the pad and the input register.
- Output bus. The bus registers load one ``clk`` cycle after ``out_clk``
  rises, so the data leaves 8.68 ns after the edge before and must arrive
  within 34.72 - 8.68 - 15 = 11 ns, pad delay into 10 pF included. That
  multicycle relation has a bench assertion at the pins.
- TDO launches at the falling edge of ``tck`` and is strobed at the next
  falling edge, so its 45% output delay leaves 27.5 ns.
- TAP update stages. The instruction register and the BIST request load at
  the falling edge of ``tck`` from rising-edge state, and feed rising-edge
  logic, so those paths have half the period (25 ns at 20 MHz) for a few
  gates. In scan test ``tck_clock`` passes ``tck`` uninverted and they have
  the full period.
- BIST result word. Bits [12:0] of the result go from ``clk`` flops into the
  ``tck`` copy without a synchronizer. The copy first loads them at least one
  TCK period after ``running`` falls, so the bound of one ``clk`` period that
  every ``clk`` to ``tck`` path has is enough.
- Scan. At 25 MHz the ports have half the period (20 ns) at the input and
  55% (22 ns) at the output.

Power
~~~~~

The grid is on TopMetal1 (vertical) and TopMetal2 (horizontal) with a core
ring fed from the VDD and VSS pads, and Metal5 stripes across each SRAM's
Metal4 supply pins. The static drop limit is 2% per rail at 1.25 times the
larger power of back-to-back decoding and the BIST run, which is 1.6% at the
heavier workload's own power. The power of back-to-back decoding is taken
only from the start of the first inner pass to the end of the last outer pass
of a frame, and the BIST power only while March C- runs, because the
decoder is idle for about 39% of a frame period at the sustained input rate
and an average over the whole period would understate the drop during
decoding by that share. Grid current density stays under 70% of the DC
limit.

Test
----

- Full scan in eight chains whose lengths differ by at most 1%, ordered from
  placement so that scan wiring stays under 5% of the routed signal wire,
  with a lockup latch wherever a chain passes from one clock tree to another.
  Every chain starts and ends on a rising-edge flop and never ends on a
  synchronizer's first stage.
- SRAM enables are held low while ``scan_en`` is 1, and each collar forces
  BIST_EN to 0 when ``test_mode`` is 1, so a scan pattern never toggles it
  next to a capture access.
- March C- runs on all ten macros at once, through port A of each two-port
  macro with port B idle and then through port B, since the macro has no
  collision handling: 10,240 cycles for the 512-word macros. The whole run,
  with entry, drain and exit, and the way its result reaches the TAP are
  fixed in the interface part.
- The process monitor and temperature diode keep-out (250 um square at the
  south-west core corner) stays free of cells, of routing below TopMetal1 and
  of fill. The final filled GDS is checked for shapes in the square on every
  layer below TopMetal1.

Verification plan
-----------------

.. list-table::
   :header-rows: 1

   * - What
     - How
   * - Decoding, bit-exact
     - testbench ``workload``, ``badinput`` and ``iterations`` runs against
       the model's vectors
   * - Throughput and latency
     - ``workload`` run figures ``decode_cycles`` and ``latency_cycles``
   * - Resets alone, together, in mid-traffic, at the minimum length
     - ``resets`` run
   * - Registers, interrupt
     - ``spi`` run
   * - TAP, TDO and MISO high impedance
     - ``tap`` run
   * - BIST through the TAP, refused and aborted starts
     - ``bist`` run, and the BIST run on the final netlist
   * - BIST finds a defect through each port of each macro type
     - ``bist_fault`` run, with macro models that hold one read-data bit at
       0 when a plusarg asks for it
   * - Bank contention, same-word read and write, BIST_EN idle cycles, both
       macro ports on one word
     - assertions in the RTL, active in every run
   * - Output bus multicycle
     - pin assertion in every run
   * - Contention-free schedule for every depth from 24 to 48
     - ``model/check_schedule.py``
   * - Scan chains
     - scan shift simulation through every chain on the final netlist
