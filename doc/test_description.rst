Test description
================

navelwort-sccc is tested through two paths. Every flip-flop is a scan flop on
one of eight chains between the ``scan_in`` and ``scan_out`` pads on the south
side. The ten SRAM macros are tested by a March C- BIST that the JTAG TAP
starts and reads back.

Test pins
---------

.. list-table::
   :header-rows: 1

   * - Pin
     - Side
     - Scan shift
     - Scan capture
     - BIST
   * - ``test_mode``
     - north
     - 1
     - 1
     - 0
   * - ``scan_en``
     - north
     - 1
     - 0
     - 0
   * - ``clk``, ``ch_clk``, ``tck``
     - west, west, north
     - one 25 MHz tester clock on all three
     - as shift
     - ``clk`` at 115.2 MHz, ``tck`` at up to 20 MHz
   * - ``rst_n``, ``trst_n``
     - west, north
     - 1
     - 1
     - reset sequence below, then 1
   * - ``scan_in[7:0]``
     - south
     - chain data in
     - don't care
     - 0
   * - ``scan_out[7:0]``
     - south
     - chain data out
     - last flop of each chain
     - 0

Scan
----

With ``test_mode`` at 1 the chip is set up for the tester as follows.

- The TAP's clock wrapper passes ``tck`` uninverted, so every scan flop
  shifts and captures on the rising edge of its clock pad.
- The reset synchronizers are bypassed, so ``rst_n`` reaches every flop of
  the ``clk`` and ``ch_clk`` domains directly. ``trst_n`` resets the TAP.
  Both are held high while shifting.
- ``scan_en`` at 1 opens every clock gate and holds the SRAM enables low.
  In capture the gates follow their functional enables, and every collar
  holds BIST_EN at 0.
- Each ``scan_out`` pad is driven through an AND with ``test_mode``, so it
  reads 0 in operation.

The three clock pads take the same tester clock, in phase. ``scan_in``
changes half a period (20 ns) after the rising edge, and ``scan_out`` is
valid 22 ns after the rising edge that shifts it, which leaves the tester
18 ns before the next rising edge to strobe it. A chain shifts one bit per
cycle with no extra cycle at a lockup latch, so a full load or unload takes
as many cycles as the chain has flops.

Chains
~~~~~~

The chains are stitched after global placement by ``flow/scan_stitch.py``.
The flops are split into eight vertical strips of equal count, one per chain,
and each chain climbs its strip from its ``scan_in`` pad and comes back down
to its ``scan_out`` pad. The order within a strip follows the wire that each
scan connection adds to the net it taps, so a chain runs along the
functional pipelines wherever it can. The ``ch_clk`` and ``tck`` domains
each stay inside one strip, since both are smaller than a chain.

.. list-table:: Chains
   :header-rows: 1

   * - Chain
     - Pads
     - Flops
     - Clocks along the chain, from ``scan_in``
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 927
     - ``clk`` 820, ``ch_clk`` 63, ``clk`` 44
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 927
     - ``clk``
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - 927
     - ``clk``
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - 927
     - ``clk`` 819, ``tck`` 92, ``clk`` 16
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - 927
     - ``clk``
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - 927
     - ``clk``
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - 927
     - ``clk``
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - 927
     - ``clk``

Every chain holds 927 flops (7,416 in all), so the spread in length is
0.00% against the specification's 1%. Every chain starts and ends on a
rising-edge flop, and none ends on a synchronizer's first stage. These
figures, and those of the next table, come from the run described under
Figures.

The order of the flops changes with every placement. The test house takes it
from the chain report of the final database, whose JSON form lists every
chain element in shift order, ``scan_in`` first::

    openroad -python -exit checks/scan_chains.py FINAL.odb --json chains.json

Lockup latches
~~~~~~~~~~~~~~

A lockup latch (``sg13g2_dllrq_1``, its reset tied inactive) sits wherever a
chain passes from one clock tree to another. It is clocked by the launching
flop's clock and is open while that clock is low, so the capturing flop gets
half a period of hold margin against skew between the trees. The stitcher
counts each change of clock as 1 mm of wire, so it adds a second latch to a
chain only where that saves more wire. The four latches below are the whole
list.

.. list-table:: Lockup latches
   :header-rows: 1

   * - Latch
     - Chain
     - From
     - To
     - After flop
   * - ``scan_lockup_0_0``
     - 0
     - ``clk``
     - ``ch_clk``
     - ``u_core.u_capture.write_quarter[9]$_DFFE_PP_``
   * - ``scan_lockup_0_1``
     - 0
     - ``ch_clk``
     - ``clk``
     - ``u_core.u_capture.u_ch_reset_sync.stage2$_DFF_PN0_``
   * - ``scan_lockup_3_0``
     - 3
     - ``clk``
     - ``tck``
     - ``u_core.u_mbist.bist_result[4]$_DFFE_PN0P_``
   * - ``scan_lockup_3_1``
     - 3
     - ``tck``
     - ``clk``
     - ``u_core.u_tap.u_request.u_core_reset_sync.stage2$_DFF_PN0_``

The clock-gated branches of ``clk`` and the inverted ``tck`` of the TAP are
the same tree as their pad in test mode, so they need no latch.

Test access port
----------------

The TAP follows IEEE 1149.1 without a boundary-scan register. Its behaviour
is specified in the interface part of the specification (Test access port,
Resets). For the tester:

- ``trst_n`` must be low at power-up. It acts asynchronously, and TMS must be
  high at its release and at the first rising edge of TCK after it.
- TDI and TMS are sampled at the rising edge of TCK with 25 ns of setup and
  hold. TDO changes at the falling edge and is strobed at the next falling
  edge. It is valid 22.5 ns after the falling edge that launched it, and is
  high impedance outside Shift-IR and Shift-DR.
- The instruction register is 4 bits and captures 0b0101.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Captures
   * - 0b0001
     - ``IDCODE``, selected after reset
     - 32 bits
     - 0x15CCC001
   * - 0b1000
     - ``BIST_START``
     - 1 bit, whose Update-DR with 1 requests a BIST run
     - 0
   * - 0b1001
     - ``BIST_STATUS``
     - 16 bits
     - ``BIST_RESULT``
   * - 0b1111 and every other code
     - ``BYPASS``
     - 1 bit
     - 0

Memory BIST
-----------

March C- runs on all ten macros at once, through port A and then port B of
each two-port macro, in about 10,300 ``clk`` cycles (the specification's
figure). The procedure:

#. Power up with ``trst_n`` and ``rst_n`` low and ``clk`` and ``ch_clk``
   running. Hold ``rst_n`` low for at least 200 ns and ``trst_n`` for at
   least 50 ns, and release ``trst_n`` with TMS high.
#. Keep ``test_mode``, ``scan_en`` and ``ch_valid`` at 0 and leave
   ``CTRL.ENABLE`` at its reset value of 0, so that capture, decoding and
   output stay idle. A start is refused otherwise.
#. Load the instruction ``BIST_START`` (0b1000), shift a 1 into its data
   register and pass Update-DR.
#. Wait at least 10,300 ``clk`` cycles (89.4 us, 1,788 TCK cycles at
   20 MHz) in Run-Test/Idle. We allow 2,000 TCK cycles.
#. Load ``BIST_STATUS`` (0b1001) and shift out its 16 bits, bit 0 first.

.. list-table:: ``BIST_STATUS`` bits
   :header-rows: 1

   * - Bits
     - Meaning
     - Pass value
   * - [9:0]
     - fail flag per macro: ``u_sv0`` to ``u_sv3``, ``u_ex0`` to ``u_ex3``,
       ``u_ch0``, ``u_ch1``
     - 0
   * - [10]
     - done
     - 1
   * - [11]
     - refused (by either side of the handshake)
     - 0
   * - [12]
     - aborted
     - 0
   * - [13]
     - running
     - 0
   * - [15:14]
     - 0
     - 0

A passing part therefore reads 0x0400. A status with ``running`` still set
is read again after another wait. The run destroys the macros' contents.

Checks
------

Each check is a script of the project. A check that cannot run fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - What fails it
   * - Chains
     - ``openroad -python -exit checks/scan_chains.py DB.odb`` (or
       ``python3 checks/scan_chains.py NETLIST.v``)
     - a chain that does not run from ``scan_in[i]`` to ``scan_out[i]``
       through scan inputs and lockup latches, a clock change without
       exactly one latch on the launching clock, a chain that starts or
       ends off a rising-edge flop or ends on a synchronizer's first stage,
       a scan enable or reset not held in shift, a flop or latch on no
       chain, a spread over 1%, scan wire not under 5%
   * - Scan shift
     - ``python3 checks/scan_shift/run.py DB.odb`` (or ``NETLIST.v``)
     - any bit at a ``scan_out`` that differs from the bit shifted in one
       chain length earlier
   * - Unknown outputs
     - ``python3 checks/xcheck/run.py [DB.odb | NETLIST.v]``, the RTL when
       no design is given
     - ``out_clk``, ``out_valid``, ``out_last``, ``out_crc_ok``, ``irq``,
       the enables of the ``spi_miso`` and ``tdo`` pads, or a ``scan_out``
       at X
   * - Faults
     - ``python3 tests/faults/check_scan_faults.py DB.odb``
     - any of the three checks above passing on its bad input

The chain check traces the netlist under the shift settings (``test_mode``,
``scan_en``, ``rst_n`` and ``trst_n`` at 1), with cell functions from the
kit's Liberty, so buffers, inverters and the ``scan_out`` AND gates on a
chain are followed. Clocks are traced back to their pads through buffers,
clock gates and the TAP's clock wrapper.

Scan wire is measured on the routed wires when the database has them. On a
shared net only the branches that serve the scan inputs alone count. On a
placed database it is estimated: each net is taken as the rectilinear
spanning tree of its pins, each scan input adds its distance to the tree of
its net's other pins, and the total is the spanning-tree length of every
signal net, each edge measured as the half-perimeter of its two pins.

The scan shift simulation runs the netlist on Verilator with the kit's cells
built from their Liberty functions by Yosys and the clock gate from the unit
benches' model. It resets the chip in test mode and shifts a pseudo-random
pattern from its own 32-bit LFSR per chain into all eight chains at once,
for twice the longest chain plus 64 cycles. It then compares every bit that
left each chain with the bit shifted in one chain length earlier. The SRAMs
are empty modules there, since in shift their outputs reach only functional
inputs that ``scan_en`` deselects.

The unknown-output check runs on Icarus with the kit's own cell, pad and SRAM
models, four-state. With ``test_mode`` and ``scan_en`` at 0 and all three
clocks running at their own periods and phases, both resets fall at time
zero and each rises after its minimum low time. Every named output is then
read every nanosecond for 4 us.

Figures
~~~~~~~

All figures above come from one run on the RTL of this revision
(``RELIABILITY_DEPTH`` 30): the flow through global placement, then
``flow/scan_stitch.py``, the commands of ``flow/detail_place.tcl`` on the
stitched database, and the checks on that detailed placement.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Chains
     - pass with 8 chains of 927 flops, 4 lockup latches and no flop off a
       chain, and scan wire of 79.07 mm in 2,334.99 mm (3.39%, placement
       estimate)
   * - Scan shift
     - pass, with 991 bits compared on each chain and no mismatch
   * - Unknown outputs
     - pass on the detailed placement's netlist and on the RTL, with no named
       output unknown from 200 ns to 4,200 ns
   * - Faults
     - 3 passed, 0 failed: a netlist with chain 3 cut at its 100th element
       fails the chain check and the shift simulation (on chain 3 alone),
       and an RTL copy without the reset of the ``out_clk`` divider fails
       the unknown-output check on ``out_clk``

Not yet run: the routed scan wire (the flow stops before routing), the checks
on the final netlist, and the BIST run on the final netlist, which is the
testbench's ``bist`` run.

Power workloads
---------------

The specification's static drop limit applies at 1.25 times the larger power
of back-to-back decoding and the BIST run, each averaged only while it runs.
The testbench finds both windows from the pins and the registers and prints
each as a pair of ``FIGURE`` lines, which the sign-off power run and our own
comparison take as the window's bounds.

.. list-table::
   :header-rows: 1

   * - Workload
     - Run
     - FIGUREs
     - Window
   * - Decoding
     - ``workload``
     - ``decode_start_ns``, ``decode_end_ns``
     - the second of four back-to-back frames, from the cycle its last
       symbol leaves the input FIFO to the end of its last outer pass
   * - BIST
     - ``bist``
     - ``bist_start_ns``, ``bist_end_ns``
     - the first run, from the falling edge of TCK in Update-DR of
       ``BIST_START`` to the rise of ``irq`` at ``BIST_DONE``

``DECODE_CYCLES`` and ``LATENCY_CYCLES`` both count from the cycle in which
the frame's last symbol leaves the input FIFO. The board takes byte 511 three
``clk`` cycles after its launch, so the launch less ``LATENCY_CYCLES`` gives
the start of decoding and the launch less their difference gives its end.
Decoding starts in that cycle only if the frame before has left, so the
bench fails the run when the frame before left later, when the window starts
before the frame's last symbol reached the pins, or when it ends after the
frame's first byte was launched.

The BIST window holds every March C- cycle and also the request's
synchronizer, the controller's entry and drain waits and the interrupt, and
the bench fails the run unless it lasts 10,240 to 10,400 ``clk`` cycles. We
checked both windows once against the controllers' own states in an RTL
simulation with a probe bound to them (outside the testbench).

.. list-table::
   :header-rows: 1

   * - Window
     - From, to (ns)
     - ``clk`` cycles
     - Against the controller
   * - Decoding
     - 574,423.8 to 749,039.4
     - 20,117
     - first inner pass 2 cycles after the start, decoder done 1 cycle
       after the end
   * - BIST
     - 3,607.7 to 92,735.9
     - 10,268.2
     - 10,240 cycles of March C-, 6.2 of request and 22 of entry and drain

Comparison
~~~~~~~~~~

``checks/power_compare/run.py`` builds the final netlist and the testbench on
Verilator with the kit's cells from their Liberty functions, runs each
workload once to find its window and once more to record a SAIF of the window
alone, and computes the power at the typical corner in OpenROAD with
parasitics that it extracts with the kit's rules. Each workload uses the
constraints of its own mode (``func``, ``bist``). OpenSTA takes the macros'
read-data pins for register outputs of unknown activity, so their clock arcs
are left out of a copy of the macro Liberty, which holds no power table for
them. The pins that OpenSTA drives from their clock definition are held
against the SAIF's count for the same pins. The script names the heavier
workload and scales the sign-off run's drop on each rail by 1.25 times that
workload's power over the power that sign-off used, both without the pads,
whose current the drop check leaves out. It fails when a rail exceeds 2%,
when the ``[power]`` table of the sign-off configuration does not name the
heavier workload and its window, when a pin of a cell or macro has no
activity from the SAIF, and when any input is missing or cannot be read.
``tests/checks/power_compare/check_bad_inputs.py`` runs it on four bad
sign-off reports and expects it to fail on each.

On run 005's final netlist and its sign-off run, which still averaged the
whole ``workload`` run, the script gave the figures below. The same flow on
the whole ``workload`` run gave 80.09 mW against sign-off's 79.76 mW, and
came within 0.2 mW of it in every group of cells.

.. list-table::
   :header-rows: 1

   * - Workload
     - Total (mW)
     - Pads (mW)
     - Without pads (mW)
   * - Decoding
     - 153.42
     - 5.90
     - 147.52
   * - BIST
     - 47.49
     - 4.61
     - 42.88
   * - Whole ``workload`` run, as sign-off took it
     - 79.76
     - 6.29
     - 73.47

.. list-table::
   :header-rows: 1

   * - Rail
     - Sign-off drop at 73.47 mW
     - At 1.25 times decoding (184.39 mW)
     - Limit
   * - VDD
     - 0.570%
     - 1.430%
     - 2%
   * - VSS
     - 0.350%
     - 0.879%
     - 2%

Decoding is the heavier workload by a factor of 3.44, so the ``[power]``
table names the ``workload`` run with the decoding window.
