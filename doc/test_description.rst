Test description
================

navelwort-sccc is tested through two paths. Every flip-flop is a scan flop on
one of eight chains between the ``scan_in`` and ``scan_out`` pads on the south
side, and the ten SRAM macros are tested by a March C- BIST that the JTAG TAP
starts and reads back. The scan chains are stitched from the placement, so
their lengths, the order of their flops and the places of the lockup latches
change with every layout. Every figure below stands in a table that names the
run it came from. Patterns are written against the tables and the shift-order
file of the final run.

Test pins
---------

.. list-table:: Pin settings
   :header-rows: 1

   * - Pin
     - Side
     - Scan shift
     - Scan capture
     - Operation and BIST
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
     - one 25 MHz tester clock on all three, in phase
     - as in shift
     - ``clk`` at 115.2 MHz, ``ch_clk`` at 28.8 MHz, ``tck`` at up to 20 MHz
   * - ``rst_n``, ``trst_n``
     - west, north
     - 1
     - 1
     - the reset sequence under Test access port, then 1
   * - ``scan_in[7:0]``
     - south
     - chain data in
     - any
     - 0
   * - ``scan_out[7:0]``
     - south
     - chain data out
     - last flop of each chain
     - 0

With ``test_mode`` at 1 the chip is set up for the tester as follows.

- The TAP's falling-edge clock (one XNOR of ``tck`` and ``test_mode``)
  passes ``tck`` uninverted. The instruction register, the BIST request, the
  refusal flag and TDO, which update at the falling edge of TCK in
  operation, therefore shift and capture on the rising edge like every other
  scan flop.
- The reset synchronizers are bypassed, so ``rst_n`` reaches every flop of
  the ``clk`` and ``ch_clk`` domains directly, and ``trst_n`` resets the TAP.
- ``scan_en`` at 1 opens every clock gate through the gating cell's test
  enable and holds the SRAM enables low. In capture the gates and the SRAM
  enables follow their functional logic.
- Every collar holds the macro's BIST_EN pin at 0.
- Each ``scan_out`` pad is driven through an AND with ``test_mode``, so it
  reads 0 in operation.

The SRAMs are not on the chains. A capture cycle can read or write a macro,
and the read register beside each macro then takes the macro's output. A
pattern generator without a model of the macros must treat those registers
(``read_q`` in each SRAM wrapper) as unknown after capture.

Tester timing
-------------

Shift and capture run at 25 MHz, with the same clock on ``clk``, ``ch_clk``
and ``tck``. The specification gives the tester half the period at every
input and leaves the chip 55% of it at every output, and the constraints of
both modes time the chip against exactly that. Paths between the three clock
trees are timed in capture as well, since the tester clock is common, so one
capture pulse on all three pads is safe.

.. list-table:: Tester cycle in shift and capture
   :header-rows: 1

   * - Event
     - Time in the 40 ns cycle
   * - Rising edge of ``clk``, ``ch_clk`` and ``tck``
     - 0 ns
   * - Falling edge of the three clocks
     - 20 ns
   * - ``scan_in`` and every other data input change
     - 20 ns
   * - ``scan_out`` valid
     - from 22 ns until after the next rising edge
   * - ``scan_out`` strobe
     - any time from 22 ns to 40 ns

``scan_en`` also changes at 20 ns. It is held at 1 in the timing of shift and
left free in capture, where its 20 ns input time is timed to every scan flop,
clock gate and SRAM enable that it reaches. That covers the first capture
edge after a load and the first shift edge after a capture.

.. list-table:: Scan pin margins (run 013)
   :header-rows: 1

   * - Item
     - Slow corner
     - Fast corner
   * - ``scan_in`` setup slack against the 20 ns input time
     - 20.48 ns
     - 19.58 ns
   * - ``scan_in`` hold slack
     - 16.61 ns
     - 18.44 ns
   * - ``scan_en`` setup slack against the 20 ns input time, in capture
     - 12.75 ns
     - 16.79 ns
   * - ``scan_en`` hold slack, in capture
     - 18.53 ns
     - 18.99 ns
   * - ``scan_out`` setup slack against the 22 ns valid time
     - 10.12 ns
     - 16.38 ns
   * - ``scan_out`` hold slack after the next rising edge
     - 7.94 ns
     - 3.18 ns
   * - Worst setup slack in shift and capture
     - +1.705 ns
     - +3.327 ns
   * - Worst hold slack in shift and capture
     - +0.106 ns
     - +0.052 ns

The pin figures were read with ``runs/013_pin_checks.tcl`` on run 013's final
database, with the SPEF of the hand-off views, and the worst slacks come from
sign-off's timing of the same database in the ``shift`` and ``capture``
modes. The setup slacks include 1.2 ns of clock uncertainty. The worst
``scan_en`` setup path ends at the BIST enable pins of the macro in
``u_ex3``. The worst setup path in both modes is the release of ``rst_n``
into ``u_engine0`` under its one-period ``set_max_delay``, not a scan path.
A chain shifts one bit
per cycle, with no extra cycle at a lockup latch, so a full load or unload
takes as many cycles as the longest chain has flops. On a shorter chain the
first bits shifted in fall out at ``scan_out`` and are don't-care.

Scan chains
-----------

The chains are stitched after global placement by ``flow/scan_stitch.py``.
The flops are split into eight vertical strips of equal count, one per chain,
and each chain climbs its strip from its ``scan_in`` pad and comes back down
to its ``scan_out`` pad. A scan connection is costed as the wire it adds to
the net it taps plus half the straight distance from Q to the scan input.
Each chain is built nearest neighbour first and then improved by 2-opt
and by moving runs of up to three flops, so a chain runs along the
functional pipelines wherever it can. The ``ch_clk`` and ``tck`` domains are
each smaller than a chain and stay inside one.

Positions count the flops from ``scan_in``. Position 1 is the flop that
``scan_in`` feeds, and the last position drives ``scan_out``.

.. list-table:: Chains (run 008)
   :header-rows: 1

   * - Chain
     - Pads
     - Flops
     - Clock trees along the chain, by position
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 944
     - ``clk`` 1 to 50, ``ch_clk`` 51 to 113, ``clk`` 114 to 944
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 944
     - ``clk`` 1 to 944
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - 945
     - ``clk`` 1 to 945
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - 944
     - ``clk`` 1 to 389, ``tck`` 390 to 469, ``clk`` 470 to 944
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - 944
     - ``clk`` 1 to 944
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - 945
     - ``clk`` 1 to 945
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - 944
     - ``clk`` 1 to 944
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - 945
     - ``clk`` 1 to 945

.. list-table:: Chain figures (run 008)
   :header-rows: 1

   * - Figure
     - Value
   * - Scan flops
     - 7,555 (``clk`` 7,412, ``ch_clk`` 63, ``tck`` 80), none off a chain
   * - Chain lengths
     - 944 to 945 flops
   * - Lockup latches
     - 4
   * - Longest chain, shift cycles per load at 25 MHz
     - 945 cycles, 37.80 us
   * - Spread in length
     - 0.11% (limit 1%)
   * - Inversions between ``scan_in`` and any element
     - none
   * - Chain ends
     - every chain starts and ends on a rising-edge flop, none ends on a
       synchronizer's first stage
   * - Scan wire
     - 89.32 mm of 2,655.44 mm routed signal wire, 3.36% (target under 5%,
       met)

The chain table is taken from the shift-order file of run 008 and agrees
with the chain check of its final database.

Shift order
~~~~~~~~~~~

The test house takes the order of the flops from the final database::

    make scan-order

The target runs ``flow/scan_order.py`` on ``build/navelwort/6_final.odb`` and
writes ``build/navelwort/reports/scan_order.csv``. The script traces each
chain under the shift settings with the same tracer as the chain check, and
it also takes the final netlist (``6_final.v``) in place of the database. It
fails and writes nothing when a chain does not run from ``scan_in[i]`` to
``scan_out[i]``, when an element's clock does not trace back to a clock pad,
or when a scan flop is on no chain. On a copy of run 006's final netlist
whose 101st flop on chain 3 had its scan input tied low, it stopped with
``chain 3: broken after`` and the name of the 100th.

.. list-table:: Columns of the shift-order file
   :header-rows: 1

   * - Column
     - Content
   * - ``chain``
     - 0 to 7
   * - ``position``
     - flop position from ``scan_in``, 1 to the chain length; a lockup row
       repeats the position of the flop before it
   * - ``kind``
     - ``flop`` or ``lockup``
   * - ``instance``
     - instance name in the final netlist
   * - ``cell``
     - kit cell
   * - ``clock``
     - clock pad that the element's clock traces back to in shift
   * - ``edge``
     - ``rise`` for a flop, ``open low`` for a lockup latch
   * - ``inverted``
     - 1 where the element holds the inverse of the bit shifted in

After a load of ``L`` cycles into a chain of ``L`` flops, the flop at
position ``p`` holds the bit shifted in at cycle ``L - p + 1``. Before the
first edge of an unload ``scan_out`` shows the flop at position ``L``, and
the flop at position ``p`` appears after ``L - p`` rising edges.

Lockup latches
~~~~~~~~~~~~~~

A lockup latch (``sg13g2_dllrq_1``, its reset tied inactive) sits wherever a
chain passes from one clock tree to another. It is clocked by the launching
flop's clock and is open while that clock is low, so the capturing flop on
the other tree gets half a period of hold margin against the skew between
the trees. The latch takes no shift cycle. The stitcher prices each change of
clock at 1 mm of wire, so it puts more latches on a chain only where that
saves more wire. The clock-gated branches of ``clk`` and the TAP's
falling-edge clock are the same tree as their pad in test mode and need no
latch.

.. list-table:: Lockup latches (run 008)
   :header-rows: 1

   * - Latch
     - Chain
     - Between positions
     - From tree
     - To tree
     - Flop before the latch
   * - ``scan_lockup_0_0``
     - 0
     - 50 and 51
     - ``clk``
     - ``ch_clk``
     - ``u_core.u_xbar.ex_rd_en[0]$_DFF_PN0_``
   * - ``scan_lockup_0_1``
     - 0
     - 113 and 114
     - ``ch_clk``
     - ``clk``
     - ``u_core.u_capture.u_ch_reset_sync.stage2$_DFF_PN0_``
   * - ``scan_lockup_3_0``
     - 3
     - 389 and 390
     - ``clk``
     - ``tck``
     - ``u_core.u_mbist.bist_addr[2]$_DFF_P_``
   * - ``scan_lockup_3_1``
     - 3
     - 469 and 470
     - ``tck``
     - ``clk``
     - ``u_core.u_tap.state[7]$_DFF_PN0_``

Test access port
----------------

The TAP follows IEEE 1149.1 without a boundary-scan register. Its behaviour
is specified in *Interface* (Test access port, Resets). For the tester:

- ``trst_n`` must be low at power-up and stay low for at least 50 ns. It acts
  asynchronously and without a synchronizer, so the TAP moves on the first
  rising edge of TCK after the release. TMS must be high at the release and
  at that first rising edge.
- TDI and TMS are sampled at the rising edge of TCK and change at the falling
  edge, which gives them 25 ns of setup and hold at 20 MHz.
- TDO changes at the falling edge of TCK and is strobed at the next falling
  edge. It is valid 27.5 ns after the falling edge that launched it, which at
  20 MHz leaves the tester 45% of the period before its strobe at the next
  falling edge. It is high impedance outside Shift-IR and Shift-DR. In
  Shift-DR, TDO shows bit 0 from the first falling edge, and each bit is
  strobed at the falling edge that launches the next one.
- The instruction register is 4 bits long and captures 0b0101, which leaves
  TDO as 1, 0, 1, 0. Every register shifts least significant bit first.
- The instruction register's update stage loads at the falling edge of TCK
  in Update-IR, so a new instruction holds from the middle of Update-IR on.
  The data registers first use it at the rising edge that leaves the next
  Capture-DR. ``IDCODE`` is loaded at the falling edge of TCK in
  Test-Logic-Reset, and at once by ``trst_n``.
- The ``BIST_START`` request and the TAP's own refusal flag change at the
  falling edge of TCK in Update-DR.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Captures
     - Update-DR
   * - 0b1111 and every code not below
     - ``BYPASS``
     - 1 bit
     - 0
     - nothing
   * - 0b0001
     - ``IDCODE``
     - 32 bits
     - 0x35CCC001 (version 3, part 0x5CCC, manufacturer 0x000);
       0x25CCC001 (version 2) in release 1.2 and 0x15CCC001 (version 1)
       in releases 1.0 and 1.1
     - nothing
   * - 0b1000
     - ``BIST_START``
     - 1 bit
     - 0
     - with a 1, requests a BIST run
   * - 0b1001
     - ``BIST_STATUS``
     - 16 bits
     - the TAP's copy of ``BIST_RESULT``
     - nothing

.. list-table:: TAP pin margins, ``func`` and ``bist`` modes (run 008)
   :header-rows: 1

   * - Item
     - Slow corner
     - Fast corner
   * - TDO setup slack against the 45% output delay at the next falling edge
     - 18.72 ns
     - 22.89 ns
   * - TDO hold slack at the strobe edge
     - 4.21 ns
     - 1.68 ns
   * - TDI and TMS setup slack against 25 ns before the rising edge
     - 22.64 ns
     - 23.19 ns

Memory BIST
-----------

March C- runs on all ten macros at once, through port A and then through port
B of each two-port macro, and once through the single port of each channel
buffer. The run destroys the macros' contents. A start is accepted only when
the decoder is idle and disabled, as *Interface* (Test access port) states.

#. Power up with ``trst_n`` and ``rst_n`` low and ``clk`` and ``ch_clk``
   running. Hold ``rst_n`` low for at least 200 ns and ``trst_n`` for at
   least 50 ns, and release ``trst_n`` with TMS high.
#. Keep ``test_mode``, ``scan_en`` and ``ch_valid`` at 0 and leave
   ``CTRL.ENABLE`` at its reset value of 0, so that capture, decoding and
   output stay idle.
#. Load ``BIST_START``, shift a 1 into its data register and pass Update-DR.
#. Wait in Run-Test/Idle for at least 2,000 TCK cycles at 20 MHz.
#. Load ``BIST_STATUS`` and shift out its 16 bits. While bit 13
   (``running``) reads 1, wait and read it again. Bit 11 may be set with it
   in release 1.1 (0x2800) if a second start was shifted in during the run,
   so the poll must not compare the whole word with 0x2000.

.. list-table:: TAP sequence from Run-Test/Idle
   :header-rows: 1

   * - Step
     - TMS, one value per TCK cycle
     - TDI while shifting
   * - Load ``BIST_START``
     - 1, 1, 0, 0, then 0, 0, 0, 1 while shifting, then 1, 0
     - 0, 0, 0, 1
   * - Request a run
     - 1, 0, 0, then 1 while shifting, then 1, 0
     - 1
   * - Wait
     - 0 for at least 2,000 cycles
     -
   * - Load ``BIST_STATUS``
     - 1, 1, 0, 0, then 0, 0, 0, 1 while shifting, then 1, 0
     - 1, 0, 0, 1
   * - Read the status
     - 1, 0, 0, then fifteen 0 and a 1 while shifting, then 1, 0
     - any

.. list-table:: Run time
   :header-rows: 1

   * - Interval
     - Length
   * - Falling edge of TCK in Update-DR to the acceptance of the request
     - 17.4 to 34.7 ns
   * - Acceptance (``running`` rises) to ``done``, which is fixed
     - exactly 10,262 ``clk`` cycles, 89.08 us at 115.2 MHz
   * - ``done`` in ``BIST_RESULT`` to the first capture that shows it
     - at most five TCK periods, 250 ns at 20 MHz
   * - Falling edge in Update-DR to a capture that shows ``done``
     - at most 89.36 us, 1,788 TCK periods at 20 MHz
   * - Falling edge in Update-DR to the rise of ``irq``, with
       ``IRQ_ENABLE.BIST_DONE`` set
     - the 10,266th rising edge of ``clk``

The wait of 2,000 TCK cycles covers the fourth row at any TCK up to 20 MHz.
The phases of the run are listed in *Interface* (BIST run).

The TAP's copy of the result changes only at rising edges of TCK, so what a
capture reads depends on how many rising edges of TCK have passed since the
``clk`` edge at which ``done`` rises in ``BIST_RESULT``. The synchronized
``running`` falls at the second of them and the copy takes the final word at
the third.

.. list-table:: ``BIST_STATUS`` at the end of a run
   :header-rows: 1

   * - Capture-DR at this rising edge of TCK after ``done`` rises
     - Reads
   * - third or earlier
     - 0x2000 (``running`` alone)
   * - fourth or later
     - the final word with ``done``, 0x0400 on a passing part

In simulation the synchronizers never need an extra edge, so the boundary
lies exactly there. In silicon a synchronizer can need one more edge, which
moves the boundary to the fifth edge, and the request's synchronizer can
move the acceptance and ``irq`` one ``clk`` edge later. At the start, the
copy shows 0x2000 from the third rising edge of TCK after the ``clk`` edge
that accepts the request, and the earliest Capture-DR after Update-DR of
``BIST_START`` is the twelfth rising edge, so a read never shows the
``done`` of an earlier run.

.. list-table:: Measured run time, gate simulation of the final netlist (run 008)
   :header-rows: 1

   * - Figure
     - Value
   * - From the falling edge of TCK in Update-DR to the rise of ``irq`` at
       ``BIST_DONE``
     - at the 10,266th rising edge of ``clk``, 10,265.2 ``clk`` cycles,
       89.10 us
   * - First ``BIST_STATUS`` read with ``done`` set, polling from Update-DR
     - within 10,438 ``clk`` cycles

.. list-table:: ``BIST_STATUS`` bits
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
     - Pass value
   * - [9:0]
     - fail
     - one flag per macro, set when a read of the run returned a word other
       than the one March C- last wrote there
     - 0
   * - [10]
     - done
     - the last accepted run has ended
     - 1
   * - [11]
     - refused
     - the last request was refused, by either side of the handshake
     - 0
   * - [12]
     - aborted
     - a request was still high when the ``clk`` side left reset
     - 0
   * - [13]
     - running
     - a run is in progress, and every other bit reads 0
     - 0
   * - [15:14]
     -
     - always 0
     - 0

A passing part reads 0x0400 and a run in progress reads 0x2000. Only
``running`` crosses from ``clk`` to ``tck`` through a synchronizer. The TAP
takes the other bits as one word while it sees no run and no request in
flight, so a capture never mixes two results. The fail flags mean something
only with ``done`` set.

.. list-table:: Failing-macro map
   :header-rows: 1

   * - Bit
     - Instance
     - Macro
     - Place in the core
   * - 0
     - ``u_sv0``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - north row, west
   * - 1
     - ``u_sv1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - north row, east
   * - 2
     - ``u_sv2``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - south row, west
   * - 3
     - ``u_sv3``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - south row, east
   * - 4
     - ``u_ex0``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - row 3, west
   * - 5
     - ``u_ex1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - row 3, east
   * - 6
     - ``u_ex2``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - row 1, west
   * - 7
     - ``u_ex3``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - row 1, east
   * - 8
     - ``u_ch0``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - middle row, west
   * - 9
     - ``u_ch1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - middle row, east

Requests that do not run read back as below. A refusal on the ``clk`` side
leaves the other bits as they were, so ``done`` and the fail flags of the last
run stay readable. A refusal or an abort by the ``clk`` side reaches the
TAP's copy before the earliest capture that can follow the request.

.. list-table:: Refused and aborted starts
   :header-rows: 1

   * - Case
     - ``BIST_STATUS``
   * - Start while capture, decoding or output is busy, or with
       ``CTRL.ENABLE`` at 1
     - ``refused`` set, the rest kept (0x0C00 after a passing run, 0x0800
       when no run has ended since reset)
   * - Start during a run, release 1.0
     - 0x2000 while the run goes on, then the run's result with ``refused``
       (0x0C00 after a passing run); ``BIST_RESULT`` shows ``refused`` at
       once
   * - Start during a run, release 1.1
     - refused on the ``tck`` side: 0x2800 from the next capture while the
       run goes on, then the run's result with ``refused`` (0x0C00 after a
       passing run); ``BIST_RESULT`` untouched, its ``refused`` stays 0
   * - Start at the end of a run, release 1.1, with its falling edge in
       Update-DR before the second rising edge of TCK after ``done`` rises
     - refused on the ``tck`` side although the controller is idle: 0x2800
       up to the third edge, then the final word with ``refused`` (0x0C00
       after a passing run); a start at a later falling edge runs
   * - Start while ``rst_n`` is low or before the ``tck`` view of the core
       reset is released, or before the previous request has finished its
       handshake
     - ``refused`` set on the ``tck`` side, ``BIST_RESULT`` untouched
   * - Request still high when ``rst_n`` is released
     - 0x1000 (``aborted``), no run
   * - ``rst_n`` during a run
     - the run stops, ``BIST_RESULT`` and the TAP's copy clear, and the status
       reads 0x0000 apart from the ``tck`` side's refusal flag, or 0x1000
       (``aborted``) if TCK stopped before the run's request handshake ended
   * - ``trst_n`` during a run
     - the run goes on, and a new ``BIST_STATUS`` read shows its result

Simulations on the final netlist
--------------------------------

Simulations of the final netlist show that the chains, the TAP and the BIST
work. All run without cell delays, so they show function and order.
Timing comes from sign-off in the ``shift``, ``capture``, ``func`` and
``bist`` modes.

.. list-table:: Simulations (run 008)
   :header-rows: 1

   * - What
     - Command
     - Result on run 008's final netlist
   * - Scan shift through every chain
     - ``python3 checks/scan_shift/run.py build/navelwort/6_final.v``
     - pass, 1,010 bits compared on each chain of 944 flops and 1,009 on
       each of 945, no mismatch
   * - TAP
     - testbench run ``+test=tap`` in ``signoff run signoff/navelwort.toml
       --only gatesim``
     - pass from three random starts and from all ones
   * - BIST that passes, with refused and aborted starts
     - testbench run ``+test=bist``, as above
     - pass, ``BIST_STATUS`` 0x0400, ``irq`` at the 10,266th ``clk`` edge
       after Update-DR (10,265.2 cycles), 7 of 16 requests around a
       ``rst_n`` pulse aborted
   * - BIST with failing two-port macros
     - testbench run ``+test=bist_fault +sram_fault_2p_256x32=port_a_bit5
       +sram_fault_2p_512x32=port_b_bit17``, as above
     - pass, ``BIST_STATUS`` 0x04FF with A_DOUT[5] held at 0 in ``u_sv0`` to
       ``u_sv3`` and B_DOUT[17] held at 0 in ``u_ex0`` to ``u_ex3``
   * - End of a BIST run with failing channel buffers
     - testbench run ``+test=bist_end +sram_fault_1p_512x64=port_a_bit40``,
       as above
     - pass, 80 runs with A_DOUT[40] held at 0 in ``u_ch0`` and ``u_ch1``,
       every TCK edge from ten before to ten after ``done`` captured in each
       of the four TCK phases, none missed
   * - Four-state outputs after reset
     - ``python3 checks/xcheck/run.py build/navelwort/6_final.v``
     - pass, no control output unknown from 200 ns to 4,200 ns

The ``bist`` run requires ``irq`` at exactly the 10,266th rising edge of
``clk`` after the falling edge of TCK in Update-DR of ``BIST_START``. Up to
run 006 it accepted any window from 10,240 to 10,400 cycles.

The ``bist_end`` run checks the end of a run at every TCK edge. It makes 80
BIST runs with ``u_ch0`` and ``u_ch1`` failing, in four TCK phases a quarter
of a ``clk`` period apart (0.001, 2.171, 4.341 and 6.511 ns after a ``clk``
edge). Each phase has 20 runs, and in each run a train of back-to-back
``BIST_STATUS`` reads starts one TCK period later than in the run before,
so a Capture-DR falls at every TCK edge from ten before to ten after the
``clk`` edge at which ``done`` rises. A capture at the third TCK edge after
``done`` or earlier must read 0x2000, and one at the fourth or later 0x0700,
which shows fail flags 8 and 9 together with ``done``. In every run ``irq``
must rise at the 10,266th rising edge of ``clk`` after the falling edge of
TCK in Update-DR.

The gate simulation runs every testbench run on the synthesized netlist and
on the final netlist, each from three random starts and from all ones. In
run 008 it passed all 18 items, the nine testbench runs on each of the two
netlists. A single run is repeated with the ``.cmd`` file beside its log in
``build/signoff/navelwort/gatesim/final``.

Run 008's final netlist is built from the RTL of commit 351432a, which
contains the TAP's copy of the BIST result and the update stages at the
falling edge of TCK described above. On that netlist the TAP run, a passing
BIST run, a BIST run with failing two-port macros and the ``bist_end`` run
with failing channel buffers all passed. The scan shift simulation ran on
the same netlist with ``make check-scan-shift-final`` and passed on all
eight chains, so every acceptance simulation of this section ran on run
008's final netlist and passed.

The unit benches run on the RTL alone, with ``make unit``
(``tb/unit/run.sh``), which runs the TAP, BIST and SRAM benches, the
peripheral benches and the decoder benches. The TAP bench checks the
instruction register 1 ns before and 1 ns after the falling edge of TCK in
Update-IR and in Test-Logic-Reset, and that the BIST request rises at the
falling edge of TCK in Update-DR. On the RTL of commit 351432a all 55 unit
benches pass.

The BIST unit bench also checks the collars' hold with ``+test=hold``. It
runs March C- while the functional ports are busy in the entry and the exit,
in every ``clk`` cycle from the acceptance up to the first March C- access
at edge 11 and from the last one at edge 10,250 until ``running`` falls, 22
cycles in all. Each cycle brings a read on port A and a write on port B of
every two-port wrapper (at addresses that differ in bit 7), and a read on
one channel buffer with a write on the other, the two swapping every cycle.
At every edge of the run the bench compares the pins of all ten macros with
the timing in *Interface* (BIST run):

- BIST_EN at 1 from edge 6 to edge 10,259 and at 0 otherwise,
- every enable, functional and BIST, at 0 at edges 3 to 7 and 10,257 to
  10,261,
- the functional MEN, REN and WEN equal to the request at every other edge.

Requests sampled at edges 1, 2 and 10,262 lie outside the holds with
BIST_EN at 0 and reach the macros, as *Interface* (BIST run) describes. The
bench requires exactly these three edges, which also shows that the requests
were driven.

The run must still end with ``BIST_STATUS`` 0x0400, or with the expected
fail flag when a bit of a testbench macro is stuck. The sign-off fault
``collar_hold_dropped`` takes the hold term off the collar's functional
enables. The bench then reports ``inside the hold`` on all 18 functional
ports from edge 3. In the two-state runs a wrapper assertion stops the run
at edge 6, and the four-state run goes on to the end with 180 errors, ten
held edges on each port, while March C- still reads 0x0400. Every other
BIST unit run passes with the fault.

.. list-table:: Hold runs of the BIST unit bench (``make unit THREADS=2``)
   :header-rows: 1

   * - Run
     - Macros
     - Result
   * - ``bist_hold``
     - testbench macros
     - pass, 0x0400. Functional accesses reach the macros with BIST_EN at 0
       only at edges 1, 2 and 10,262.
   * - ``bist_hold_fault_ch0``
     - testbench macros, ``u_ch0`` word 5 bit 40 stuck at 0
     - pass, 0x0500
   * - ``bist_kit_hold``
     - the kit's behavioural macros
     - pass, as ``bist_hold``
   * - ``bist_kit_four_state_hold``
     - the kit's behavioural macros, four-state
     - pass, as ``bist_hold``
   * - The four runs with ``collar_hold_dropped``
     - as above
     - fail from edge 3 at every macro

With these runs all 59 unit benches pass on the release 2.0 RTL. The BIST
benches take about a minute to build, and each hold run simulates in 0.2 s
(2 s four-state). The chip testbench was not run for this check, since no
port sequence reaches the cycles it covers.

The project's checks for the chains are listed below. A check that cannot run
fails.

.. list-table:: Scan checks
   :header-rows: 1

   * - Check
     - Command
     - What fails it
   * - Chains
     - ``openroad -python -exit checks/scan_chains.py DB.odb``
     - a chain that does not run from ``scan_in[i]`` to ``scan_out[i]``, a
       clock change without exactly one latch on the launching clock, a
       chain that starts or ends off a rising-edge flop or ends on a
       synchronizer's first stage, a scan enable or reset not held in shift,
       a flop or latch on no chain, a spread over 1%, scan wire not under 5%
   * - Scan shift
     - ``python3 checks/scan_shift/run.py DB.odb`` (or ``NETLIST.v``)
     - any bit at a ``scan_out`` that differs from the bit shifted in one
       chain length earlier
   * - Unknown outputs
     - ``python3 checks/xcheck/run.py [DB.odb | NETLIST.v]``
     - ``out_clk``, ``out_valid``, ``out_last``, ``out_crc_ok``, ``irq``,
       the enables of the ``spi_miso`` and ``tdo`` pads, or a ``scan_out``
       at X
   * - Faults
     - ``python3 tests/faults/check_scan_faults.py DB.odb``
     - any of the three checks above passing on its bad input

The shift simulation resets the chip in test mode and shifts a pseudo-random
pattern from its own 32-bit LFSR per chain into all eight chains at once, for
twice the longest chain plus 64 cycles, then compares every bit that left
each chain with the bit shifted in one chain length earlier. The SRAMs are
empty modules there, since in shift their outputs reach only functional
inputs that ``scan_en`` deselects.

Release 1.1
~~~~~~~~~~~

Release 1.1 (run 009) is an ECO on run 008's layout. Its chains, lockup
latches, shift order and test pins are those of release 1.0: the shift order
that ``flow/scan_order.py`` writes from run 009's final database equals run
008's, row for row. The BIST procedure above serves both releases. What
differs is the refusal of a start during a run, in the table of refused
starts above, and the bench run that covers it. The bench runs on release
1.1's patched RTL and on its synthesized and final netlists (``signoff run
signoff/navelwort_1p1.toml``). The commands in this section are those of
the release commit 560268a, which ``make release-1.1`` checks out.

.. list-table:: Release 1.1 runs (run 009)
   :header-rows: 1

   * - What
     - Command
     - Result
   * - Start during a BIST run, and starts swept across its end
     - testbench run ``+test=bist_busy``, on the RTL and in ``--only
       gatesim``
     - pass on the RTL and on both netlists. ``BIST_STATUS`` reads 0x2800
       after a second start during the run, ``BIST_RESULT.refused`` is 0 in
       eight reads, the first run ends with ``BIST_RESULT`` 0x0400, ``irq``
       at the 10,266th ``clk`` edge and ``BIST_STATUS`` 0x0C00. Then 50
       starts at TCK positions -11, -10 and -3 to 4 around ``done``, in
       five TCK phases (0.001, 2.171, 4.341, 6.511 and 49.999 ns after a
       ``clk`` edge): positions up to 1 are refused on the ``tck`` side and
       2 to 4 start a run. On release 1.0's RTL the run fails (``BIST_STATUS
       2000 at the Capture-DR after a start during the run, expected
       2800``).
   * - Enable hold around BIST entry and exit, at every macro
     - in every testbench run that completes a BIST run (``bist``, ``spi``,
       ``bist_fault``, ``bist_end``, ``bist_busy``) and, at entry only, in
       ``resets``
     - pass on both releases. MEN, REN and WEN and their BIST counterparts
       of each port are 0 at ``clk`` edges 3 to 7 and 10,257 to 10,261 of
       every run. A collar changed to raise B_WEN at edge 10,260 failed it
       at all eight two-port macros.
   * - Scan shift through every chain
     - ``python3 checks/scan_shift/run.py build/navelwort_1p1/6_final.v``
     - pass, as on release 1.0
   * - Four-state outputs after reset
     - ``python3 checks/xcheck/run.py build/navelwort_1p1/6_final.v``
     - pass, no control output unknown from 200 ns to 4,200 ns

The gate simulation passed all 20 items of run 009, the ten testbench runs
on each of the two netlists.

Release 1.2
~~~~~~~~~~~

Release 1.2 is a metal revision of release 1.1 that changes only what the
chip reports about itself. ``IDCODE`` reads 0x25CCC001 and the new
``REVISION`` register reads 0x0002, as *Interface* (Registers, Test access
port) states. The test pins and the BIST procedure are those of release 1.1.
Run 010 built its layout and passed the gate simulation (20 of 20), the scan
shift and the four-state check on it. Releases 1.1 and 1.2 are built at
their release commits (560268a and ed21b8a), whose patches and sign-off
configurations the mainline no longer carries.

The testbench and the unit benches were run on release 1.2's RTL, and again
with release 1.1's ``csr`` and ``jtag_tap`` put back in their place to show
that the checks see the change.

.. list-table:: Release 1.2 runs on the RTL
   :header-rows: 1

   * - What
     - Run
     - Result
   * - ``IDCODE`` at every read: after ``trst_n``, through Pause-DR, after a
       TMS reset and after ``trst_n`` in Shift-IR
     - testbench ``tap``
     - pass. With release 1.1's RTL it fails at each of the four reads,
       first with ``IDCODE after trst_n: IDCODE 15ccc001, expected
       25ccc001``.
   * - ``REVISION`` at reset, after a write of 0xFFFF and after a write of
       its complement, then writes of 0xFFFF to 0x0C to 0x7F during capture
       and reads of 0 from them during output
     - testbench ``spi``
     - pass. With release 1.1's RTL it fails twice (``reset value: register
       0b reads 0000, expected 0002 under mask ffff``, and the same after
       the write of 0xFFFF).
   * - ``IDCODE`` read after ``trst_n`` in the middle of other work
     - testbench ``resets`` and ``bist``
     - pass. With release 1.1's RTL ``resets`` fails at four reads and
       ``bist`` at one, each with the same ``IDCODE`` mismatch.
   * - Every other testbench run (``workload``, ``bist_fault``,
       ``bist_end``, ``badinput``, ``iterations``, ``bist_busy``)
     - testbench
     - pass on both
   * - ``IDCODE`` in the TAP and BIST unit benches, ``REVISION`` in the
       register model of the SPI unit bench
     - ``tb/unit/test/run.sh`` and the ``spi_csr`` peripheral bench
     - all 20 pass. With release 1.1's RTL 18 of them fail, and only the two
       SRAM wrapper runs pass.

The decoder unit benches and the other peripheral benches were not run for
release 1.2, since their RTL is unchanged from release 1.1.

Release 2.0
~~~~~~~~~~~

Release 2.0 is the mainline that holds releases 1.1 and 1.2 and silicon
revision 3. Its testbench adds the checks below. Each passes on the RTL and
was shown to fail on a copy of the RTL with the fault in the last column (the
``faults`` check of ``signoff run signoff/navelwort.toml``). With the
testbench as frozen, all ten runs passed the gate simulation on run 011's
synthesized and final netlists (20 of 20 items, from three random starts
and from all ones).

.. list-table:: Release 2.0 testbench checks
   :header-rows: 1

   * - What
     - Run
     - Planted fault
   * - A start during a run is refused on the ``tck`` side. ``BIST_STATUS``
       reads 0x2800 at the next capture and 0x0C00 after the passing run,
       while ``BIST_RESULT`` reads 0x0400.
     - ``bist_busy``
     - ``BIST_STATUS`` captured without the ``tck`` side's flag in bit 11
   * - Starts with ``CTRL.ENABLE`` at 1 while frame 0 decodes and frame 1
       arrives, while frame 0 leaves, while frame 1 decodes and after both
       have left. Each is refused on the ``clk`` side, so ``BIST_STATUS``
       and ``BIST_RESULT`` read 0x0C00, no macro sees BIST_EN rise, both
       frames are bit-exact and ``LOST_FRAMES`` stays 0.
     - ``bist_busy``
     - acceptance that ignores ``CTRL.ENABLE`` and the busy terms, and
       acceptance that ignores ``CTRL.ENABLE`` alone
   * - ``rst_n`` for 200 ns halfway through a BIST run. Every macro samples
       BIST_EN low while ``rst_n`` is low, ``BIST_RESULT``, ``STATUS`` and
       ``BIST_STATUS`` then read 0, and the next frame is bit-exact.
     - ``resets``
     - the collars' BIST_EN without its synchronous reset
   * - ``DECODE_CYCLES`` of each of the four frames against the pins, as
       below
     - ``workload``
     - a count 256 cycles short, with ``LATENCY_CYCLES`` unchanged
   * - A write to each read-only register (``ID``, ``STATUS``, ``FRAMES``,
       ``CRC_ERRORS``, ``LOST_FRAMES``, ``DECODE_CYCLES``,
       ``LATENCY_CYCLES``, ``BIST_RESULT``, ``REVISION``) leaves all twelve
       registers as they were. This is checked at reset with 0xFFFF, then
       with the counts non-zero, ``ENABLE`` at 0 and ``SHORT_FRAME`` set,
       with 0xFFFF and with each register's complement.
     - ``spi``
     - a ``CTRL`` write decode that ignores address bit 3, so that a write
       to ``LATENCY_CYCLES`` lands in ``CTRL``

The first check has been in the ``bist_busy`` run since release 1.1. Release
2.0 gives it a fault of its own, since ``tck_refusal_reverted`` changes
``BIST_RESULT`` as well.

The BIST_EN check follows from the reset table in *Interface* (Resets), since
``rst_n`` clears every register of the ``clk`` domain. Without the collars'
reset the frame after the reset is still bit-exact, because BIST_EN then
falls a few cycles after the release, inside the collars' own hold of the
enables. Only the macro pins show the fault.

The workload run takes, for every frame, the interval from the ``ch_clk``
edge that takes its last symbol to the ``out_clk`` edge at which the board
takes its first byte, in ``clk`` periods, and subtracts ``DECODE_CYCLES``.
What is left is the crossing into ``clk`` ahead of the count and the
formatter's start-up after it. The specification gives neither, so we derive
them from the registers in the path:

- The input register takes the symbol, the FIFO stores it at the next
  ``ch_clk`` edge, and it leaves the FIFO at the third ``clk`` edge after
  that, once the write pointer has passed the two synchronizer stages. The
  crossing therefore takes one ``ch_clk`` period and two to three ``clk``
  periods. The ``ch_clk`` edge can fall anywhere in a ``clk`` period, so the
  crossing's spread is one ``clk`` period (8.68 ns). In silicon a
  synchronizer that needs one more edge would add one more, and the bench's
  ``+sync_slack=1`` widens the window by that cycle.
- From the last cycle that ``DECODE_CYCLES`` counts, the first byte reaches
  the board's ``out_clk`` edge 15 ``clk`` cycles later, 3 of them from its
  launch. The formatter's first bank read also waits for the read slot of
  ``out_clk``, which adds 0 to 3 cycles.

With the bench's ``ch_clk`` of 34.728 ns, the remainder must be more than
21.001 and at most 25.001 ``clk`` cycles. The window is the crossing's spread
and the read slot's three cycles. In the workload run it was 21.25 to 24.80
over the four frames, and a count 256 cycles short leaves 277.25 to 280.80.
