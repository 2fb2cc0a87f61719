Integration
===========

navelwort-sccc is a single die, 2,820 um square, with a ring of 73 pads in
IHP SG13G2. It takes 4-bit soft symbols from a demodulator on its own channel
clock, decodes each frame with a 115.2 MHz core clock, and sends the decoded
bytes on an 8-bit bus with a forwarded clock. Software sets it up over SPI,
and a JTAG TAP runs the memory BIST. This note collects what a board needs.
The pins and registers are specified in *Interface*, and the pad order in
*Pad ring*. Every figure from a layout stands in a table that names its run.

Run 008 was built from synthesis to sign-off by ``make signoff`` in a clean
checkout. Its sign-off run passed all 30 of its checks, and every one of the
project's own checks passed, the clock-tree check included. The sign-off run
with the release bars passed on the same build, and run 008 is release 1.0.
Release 1.1 (run 009) is an ECO on that layout, and release 1.2 (run 010) a
metal-only revision of release 1.1. Both are described at the end of this
note, with silicon revision 3, the mainline of run 011 that holds both and
is the baseline of release 2.0. The known weaknesses that remain are listed
before them.

Supplies and pads
-----------------

The core runs from VDD and the pad ring from IOVDD. VDD, VSS, IOVDD and IOVSS
have six pads each, and every side carries six supply pads. Timing was signed
off with the kit's standard cells at the three corners below and its pad
cells at the IOVDD of the same corner.

.. list-table:: Supplies
   :header-rows: 1

   * - Supply
     - Pads
     - Slow corner
     - Typical corner
     - Fast corner
   * - VDD, VSS
     - 6, 6
     - 1.08 V, 125 C
     - 1.20 V, 25 C
     - 1.32 V, -40 C
   * - IOVDD, IOVSS
     - 6, 6
     - 3.0 V
     - 3.3 V
     - 3.6 V

.. list-table:: Pads
   :header-rows: 1

   * - Side
     - Signal
     - Supply
     - Signal pins
   * - West
     - 9
     - 6
     - ``clk``, ``rst_n``, ``ch_clk``, ``ch_soft[3:0]``, ``ch_valid``,
       ``ch_sof``
   * - North
     - 12
     - 6
     - ``test_mode``, ``scan_en``, ``trst_n``, ``tck``, ``tms``, ``tdi``,
       ``tdo``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``,
       ``irq``
   * - East
     - 12
     - 6
     - ``out_clk``, ``out_data[7:0]``, ``out_valid``, ``out_last``,
       ``out_crc_ok``
   * - South
     - 16
     - 6
     - ``scan_in[7:0]``, ``scan_out[7:0]``

Inputs use the kit's ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA``, and
``tdo`` and ``spi_miso`` the tri-state ``sg13g2_IOPadTriOut16mA``. The bond
pads are 70 um square and lie outside the pad cells, between 70 um and 140 um
from the die edge. The pad slots are evenly spaced on each side, 145.3 um
apart on the west side, 121.1 um on the north and east sides and 99.1 um on
the south side.

``test_mode`` and ``scan_en`` are tied low on the board, and so are
``scan_in[7:0]``, since the functional timing holds all of them at 0. The
``scan_out`` pins read 0 in operation.

.. list-table:: Die (run 008)
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 2,820 um square
   * - Core
     - 2,089.92 um by 2,090.34 um, from (364.80, 366.66) um
   * - Pads
     - 73, of which 24 are supply pads

Power-up and reset
------------------

The specification sets no order between the core and pad supplies. Both
resets are low active and asserted asynchronously.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Release
   * - ``rst_n``
     - 200 ns, with ``clk`` and ``ch_clk`` running
     - through a two-stage synchronizer in each clock domain, so each domain
       leaves reset at its second or third rising edge after ``rst_n``
       rises
   * - ``trst_n``
     - 50 ns
     - directly, without a synchronizer, with TMS high at the release and at
       the first rising edge of TCK after it

The sequence at power-up:

#. Apply the supplies with ``rst_n`` and ``trst_n`` low. ``trst_n`` must be
   low at power-up, or the TAP could request a BIST run by itself. A board
   without a JTAG adapter fitted holds it low.
#. Start ``clk`` and ``ch_clk`` and keep ``rst_n`` low for at least 200 ns
   with both running.
#. Release ``trst_n`` after at least 50 ns, with TMS high.
#. Release ``rst_n``. An SPI transfer whose ``spi_cs_n`` falls 100 ns or more
   after the release is taken.
#. Write ``CTRL.ENABLE`` over SPI. The first frame starts at the first
   ``ch_sof`` after that write.

.. list-table:: Outputs while ``rst_n`` is low
   :header-rows: 1

   * - Pins
     - Level
   * - ``out_clk``, ``out_data[7:0]``, ``out_valid``, ``out_last``,
       ``out_crc_ok``, ``irq``
     - low
   * - ``spi_miso``
     - high impedance
   * - ``tdo``
     - high impedance while ``trst_n`` is low or the TAP is outside Shift-IR
       and Shift-DR
   * - ``scan_out[7:0]``
     - low while ``test_mode`` is low

A four-state simulation of the final netlist checks that none of these
outputs is unknown once both resets have been low with the clocks running.

.. list-table:: Four-state check (run 008)
   :header-rows: 1

   * - Check
     - Result
   * - Control outputs and pad enables, both resets low from time zero,
       each released after its minimum time
     - none unknown from 200 ns to 4,200 ns

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Relation
   * - ``clk``
     - west, in
     - 115.2 MHz (8.68 ns)
     - core clock
   * - ``ch_clk``
     - west, in
     - 28.8 MHz (34.72 ns)
     - from the demodulator, asynchronous to ``clk``
   * - ``tck``
     - north, in
     - at most 20 MHz (50 ns)
     - asynchronous to ``clk``
   * - ``out_clk``
     - east, out
     - ``clk`` / 4, 28.8 MHz
     - high for two ``clk`` cycles and low for two, forwarded with the bus

The input clocks are timed at a 50% duty cycle, and setup is signed off with
3% of each period held back as clock uncertainty (0.261 ns on ``clk``). The
jitter of the board's clocks comes out of that allowance. ``ch_clk`` needs no
fixed relation to ``clk``, since every signal between the two domains passes
a synchronizer or a Gray-coded FIFO pointer. ``out_clk`` runs whenever
``rst_n`` is high.

``out_clk`` is made by a divider register on ``clk`` and leaves through the
same pad type as the bus. At the pins its rising edge follows the rising edge
of ``clk`` that toggles the divider by the delays below, so the board takes
the bus with ``out_clk`` and never with its own copy of ``clk``.

.. list-table:: ``out_clk`` phase at the pins, 10 pF on ``out_clk`` and the bus (run 008)
   :header-rows: 1

   * - Corner
     - ``out_clk`` rise after the ``clk`` rise
   * - Slow, 1.08 V, 125 C
     - 8.09 to 9.06 ns
   * - Typical, 1.20 V, 25 C
     - 5.05 to 5.65 ns
   * - Fast, 1.32 V, -40 C
     - 3.49 to 3.91 ns

Output bus
----------

The bus registers load one ``clk`` cycle after each rising edge of
``out_clk``, so every byte changes about one ``clk`` cycle after an edge and
holds until about one cycle after the next. The board samples ``out_data``,
``out_valid``, ``out_last`` and ``out_crc_ok`` at the rising edge of
``out_clk``. The specification budgets 15 ns of output delay before that
edge for the board's setup time and traces, and the bus holds at least 6 ns
after it. A
frame leaves as 512 bytes on 512 consecutive ``out_clk`` periods with
``out_valid`` high, and ``out_last`` and ``out_crc_ok`` go with byte 511.

.. list-table:: Bus timing against ``out_clk`` at the pins (run 013)
   :header-rows: 1

   * - Corner
     - Setup slack against 15 ns
     - Hold slack against 6 ns
   * - Slow
     - 8.38 ns
     - 1.69 ns
   * - Typical
     - 9.05 ns
     - 1.86 ns
   * - Fast
     - 9.41 ns
     - 2.01 ns

The slacks include the clock uncertainty (1.042 ns for setup, 0.05 ns for
hold). They were read with ``runs/013_pin_checks.tcl`` on run 013's final
database, with the SPEF of the hand-off views, in the ``func`` mode. At the
slow corner, therefore, each byte is valid at the pins from at least
23.38 ns before to at least 7.69 ns after the edge that samples it, and the
skew of the board's traces between ``out_clk`` and the bus comes out of
those two margins.

Board loads
-----------

.. list-table:: Board load per output
   :header-rows: 1

   * - Outputs
     - Pad
     - Board load
   * - ``out_clk``, ``out_data[7:0]``, ``out_valid``, ``out_last``,
       ``out_crc_ok``, ``irq``, ``scan_out[7:0]``
     - ``sg13g2_IOPadOut16mA``
     - 10 pF
   * - ``tdo``, ``spi_miso``
     - ``sg13g2_IOPadTriOut16mA``
     - 9.5 pF

The kit characterizes its tri-state pads only up to 10 pF on the pad pin, and
the pad's own pin adds up to 0.27 pF, so ``tdo`` and ``spi_miso`` take at
most 9.5 pF from the board. The 16 mA output pads have delay tables up to
15 pF. Every input was timed with the drive of the kit's ``sg13g2_buf_4``
behind it.

Both tri-state lines float when they are not driven (``tdo`` outside the
shift states, ``spi_miso`` outside a transfer that is taken), so the board holds
them with its own pull resistor where a defined level is needed.

Channel input and TAP
---------------------

``ch_soft[3:0]``, ``ch_valid`` and ``ch_sof`` are sampled at the rising edge
of ``ch_clk``. They may change from 2 ns after an edge and must be stable
17 ns after it, which leaves 17.72 ns of setup to the next edge. TDI and TMS
are sampled at the rising edge of TCK with 25 ns of setup and hold at 20 MHz.
TDO changes at the falling edge and is valid 27.5 ns after the falling edge
that launched it, which at 20 MHz leaves the tester 45% of the period before
its strobe at the next falling edge. The margins of the TAP pins are listed
in *Test description* (Test access port).

.. list-table:: Channel input margins (run 008)
   :header-rows: 1

   * - Item
     - Slow corner
     - Fast corner
   * - Channel input setup slack against 17 ns
     - 15.97 ns
     - 16.41 ns
   * - Channel input hold slack against 2 ns
     - 1.48 ns
     - 1.75 ns

SPI
---

The SPI target works in mode 0 (clock idle low, data taken at the rising edge
of SCLK). The core samples ``spi_sclk``, ``spi_cs_n`` and ``spi_mosi`` with
``clk`` through synchronizers, which sets the limits below.

.. list-table:: SPI timing
   :header-rows: 1

   * - Item
     - Value
   * - SCLK frequency
     - at most 10 MHz
   * - SCLK high time, low time
     - at least 50 ns each
   * - ``spi_cs_n`` fall to the first rising edge of SCLK
     - at least 50 ns
   * - Last falling edge of SCLK to ``spi_cs_n`` rise
     - at least 50 ns
   * - ``spi_cs_n`` high between transfers
     - at least 100 ns
   * - ``spi_mosi`` stable around each rising edge of SCLK
     - from 10 ns before to 20 ns after
   * - ``spi_miso`` valid after a falling edge of SCLK
     - at most 40 ns
   * - ``spi_miso`` driven
     - in a transfer that is taken, from the second or third rising edge of
       ``clk`` after ``spi_cs_n`` falls until ``spi_cs_n`` rises or ``rst_n``
       falls
   * - ``spi_miso`` high impedance after ``spi_cs_n`` rises
     - at most 8.68 ns

At 10 MHz a half period of SCLK is 50 ns, so ``spi_miso`` is valid 10 ns
before the rising edge where the host samples it, less the delay of the
board. A transfer is 24 bits, most significant bit first (read/write, a 7-bit
address and 16 data bits), as *Interface* (SPI) gives.

The 40 ns follows from the synchronizers. The MISO register loads at most
three ``clk`` periods (26.04 ns) after an SCLK edge reaches the first stage of
its synchronizer. The constraints bound the paths from the SPI pins to the
synchronizers to 4 ns and the paths from the MISO register and its enable to
the pin to 8 ns, and *Clocking* (Targets) holds the ``clk`` registers within
0.6 ns of each other, which adds up to 38.64 ns. ``spi_mosi`` is sampled at
the edge where the SCLK synchronizer first sees SCLK high. With the same
bounds, that sample reads the pin between 4.6 ns before and 13.3 ns after the
SCLK edge, before the flops' own setup and hold, which is inside the window of
the table. The select turns the driver off with no register on the way, and
that path is bounded to one ``clk`` period.

.. list-table:: SPI paths of run 013 (``func``, ``runs/013_pin_checks.tcl``)
   :header-rows: 1

   * - Path
     - Slow corner
     - Fast corner
   * - ``spi_sclk`` pin to its synchronizer, bound 4 ns
     - 1.15 ns
     - 0.47 ns
   * - ``spi_mosi`` and ``spi_cs_n`` pins to their synchronizers
     - 1.26 ns, 1.23 ns
     - 0.52 ns, 0.49 ns
   * - MISO register clock against the SCLK synchronizer's
     - -0.027 ns
     - -0.013 ns
   * - MISO register to ``spi_miso``, bound 8 ns
     - 5.71 ns
     - 2.40 ns
   * - ``spi_cs_n`` to ``spi_miso`` released, bound 8.68 ns
     - 6.14 ns
     - 2.61 ns
   * - ``spi_miso`` valid after a falling edge of SCLK: the SCLK, clock and
       MISO rows with three ``clk`` periods
     - 32.87 ns
     - 28.90 ns

Process-monitor keep-out
------------------------

A 250 um square at the south-west corner of the core is kept free for the
process monitor and the temperature diode. Neither is part of this design's
netlist or GDS. The square holds no cells, no routing and nothing at all on
any layer below TopMetal1, and standard cells stand at least 2 um off its
edges. Only the TopMetal1 and TopMetal2 straps of the power grid cross it,
with the TopVia2 cuts between them. It holds no fill on any layer.

.. list-table:: Keep-out (run 008)
   :header-rows: 1

   * - Item
     - Value
   * - Square, die coordinates
     - (364.80, 366.66) um to (614.80, 616.66) um
   * - Free layers
     - every layer below TopMetal1: the device layers, Metal1 to Metal5 and
       the vias up to TopVia1
   * - Shapes over it in the filled GDS
     - TopMetal1 straps 9,000 um2, TopMetal2 straps 20,804 um2, 414 TopVia2
       cuts, no fill on either top metal
   * - Nearest pads
     - supply pads only (``u_pad_iovdd_west_0`` and ``u_pad_vss_west_1``
       beside it, ``u_pad_iovss_south_0`` and ``u_pad_vdd_south_0`` below
       it); the lowest west signal pad (``ch_soft[0]``) starts 26.3 um above
       its north edge
   * - Check of the filled GDS (``make check-keepout``)
     - no shape below TopMetal1 and no fill in the square

Power and IR drop
-----------------

The grid is on TopMetal1 and TopMetal2, with a core ring fed from the six VDD
and six VSS pads. The specification limits the static drop to 2% per rail at
1.25 times the heavier of two workloads, each averaged only while it runs.
Decoding is taken from the start of the first inner pass to the end of the
last outer pass of a frame in back-to-back decoding, and BIST from the
falling edge of TCK in Update-DR of ``BIST_START`` to the interrupt at the
end of the run. ``make check-power`` (``checks/power_compare/run.py``)
records the activity of each window from the final netlist in the testbench
and computes its power at the typical corner, with parasitics extracted with
the kit's rules. It scales the sign-off drop by the ratio of the powers,
without the pads, whose current the drop analysis leaves out, with the
macro power taken from per-cycle enable states (see *Macro power from
per-cycle enables*).

.. list-table:: Power per workload, typical corner (run 011)
   :header-rows: 1

   * - Workload
     - Window
     - OpenSTA
     - Corrected
     - Pads
     - Corrected, without pads
     - VDD current at 1.20 V, without pads
   * - Decoding
     - 20,117 ``clk`` cycles
     - 148.43 mW
     - 154.10 mW
     - 5.77 mW
     - 148.33 mW
     - 123.6 mA
   * - BIST
     - 10,265.2 ``clk`` cycles
     - 46.25 mW
     - 65.85 mW
     - 4.55 mW
     - 61.29 mW
     - 51.1 mA

The corrected figures take the macros' access energy from their enable
states in every cycle (*Macro power from per-cycle enables* below).

.. list-table:: Sign-off power in the decoding window, by group (run 011)
   :header-rows: 1

   * - Group
     - Power
   * - Macros
     - 56.73 mW
   * - Sequential cells
     - 41.50 mW
   * - Clock tree
     - 32.71 mW
   * - Combinational cells
     - 11.23 mW
   * - Pads
     - 5.77 mW
   * - Total (leakage 0.014 mW)
     - 147.95 mW

The drop is static, with the supply held ideal at the Metal5 pin shapes of
the VDD and VSS pads. The pads' own current is left out, and IOVDD and IOVSS
are not analysed.

.. list-table:: Static IR drop (run 011)
   :header-rows: 1

   * - Case
     - VDD
     - VSS
     - Limit
   * - Decoding window, at sign-off's power
     - 0.835% (10.02 mV)
     - 0.430% (5.16 mV)
     - 1.6%
   * - Decoding, at 1.25 times its corrected power (1.304 times sign-off's)
     - 1.089%
     - 0.561%
     - 2%
   * - BIST window, scaled from decoding by its corrected power
     - 0.360%
     - 0.185%
     -

In run 011 the worst VDD drop sits at a clock buffer of engine 3, at
(1753.2, 885.0) um, and the worst VSS drop at a clock buffer of engine 1, at
(1653.8, 1644.7) um. The current in the grid stays under 70% of the kit's DC
limit on every layer. ``make check-current-density``, which reads the
sign-off run's IR output, finds at most 26.1% in the metal of VDD (a Metal1
followpin) and 46.6% in the metal of VSS (the TopMetal1 supply pin of a pad
filler on the east side). Among the vias the highest is 47.5%, in a TopVia2
array on VDD.

Energy per frame
~~~~~~~~~~~~~~~~

Release 2.0 is judged by the energy of one frame in back-to-back decoding at
the typical corner, pads included. ``make check-power`` records a third
window for it in the workload run, from the power frame's last symbol at the
pins to the next frame's (``frame_start_ns`` and ``frame_end_ns``). Its span
must be 32,768 ``clk`` cycles within 16, because the testbench's ``ch_clk``
runs 230 ppm slow (7.5 cycles a frame) and the pins place each end to within
a symbol. For the frame period and the decoding window the check prints the
span, the average power with the pads' part, and the energy, which is the
average power times the span. Both go into ``summary.json``. The frame
period is not a workload for the drop.

Macro power from per-cycle enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Note that ``report_power`` takes the duty of a Liberty ``when`` condition as
if its pins were independent. The energy of an SRAM access sits on the
macro's clock pin under conditions on MEN, WEN and REN, which rise and fall
together, so a window in which a macro is enabled only part of the time gets
too little macro power. Over the frame period this made the frame's energy
smaller than that of the decoding window inside it.

``make check-power`` therefore takes the macros' clock pin power again in
every window. A second Verilator model of the same netlist and testbench
(the probe) counts, at each falling edge of ``clk`` in the window, the state
of MEN, WEN and REN of every port, for the functional and the BIST set of
pins. Each clock pin row of the ``report_power`` trace is weighted with the
fraction of cycles in which its condition held, in place of the product of
the pins' duties. The difference is the macro correction, and OpenSTA's
total plus the correction is the corrected total. The check stops if a row
does not match its energy, clock activity and independent duties within 2%,
or if a port's enabled cycles differ from the SAIF's duty of MEN by more
than 2.5 cycles and 0.1%.

We use the corrected totals as follows:

- The energies of the frame period and of the decoding window are the
  corrected totals times the spans. OpenSTA's uncorrected energies are
  printed beside them.
- The decoding window must lie inside the frame period, as the FIGUREs place
  them, and the frame period must then take at least the decoding window's
  energy. The check fails otherwise.
- The drop is judged at 1.25 times the corrected power of the heavier
  workload, since that is the current that the grid carries. The sign-off
  report's power is OpenSTA's, so the like-for-like ratio of OpenSTA's power
  to it is printed as well, but it is not held to the limit.

All of these figures go into ``summary.json``. On run 011 the check gives:

.. list-table:: Energies and macro correction (run 011), typical corner
   :header-rows: 1

   * - Window
     - OpenSTA
     - Macro correction
     - Corrected
     - Energy, corrected
     - Energy, OpenSTA
   * - Frame period, 284,491.8 ns
     - 89.77 mW
     - +16.55 mW
     - 106.33 mW
     - 30.249 uJ
     - 25.540 uJ
   * - Decoding, 174,615.6 ns
     - 148.43 mW
     - +5.67 mW
     - 154.10 mW
     - 26.909 uJ
     - 25.919 uJ
   * - BIST, 89,102.1 ns
     - 46.25 mW
     - +19.59 mW
     - 65.85 mW
     -
     -

With the correction the frame period takes more energy than the decoding
window inside it, where OpenSTA's own energies would fail the check.
Decoding stays the heavier workload (148.33 against 61.29 mW without pads),
although the BIST window gains the largest correction. The trace gives each
row's energy to three digits, so the correction is good to about 0.5%. The
frame energy of run 011, 30.249 uJ, is the baseline of release 2.0, whose
target is at most 85% of it (25.71 uJ).

Power breakdown
~~~~~~~~~~~~~~~

``make power-breakdown`` (``checks/power_compare/breakdown.py``) splits the
power of the decoding window and of the frame period, with the activity and
parasitics that ``make check-power`` left in ``build/power/compare``. It
stops if these come from another database. A text report and CSV tables
per window go to ``reports/power_breakdown`` in the build folder.

- By unit. Instances are assigned by name, the collars with the BIST
  controller, and each engine in four parts. Cells that synthesis named
  after a net of the core itself count as ``core``. A cell that the flow
  added takes the units of the pins that it drives, in equal parts, through
  other added cells. A cell that drives only antenna diodes, and a diode
  itself, takes the units of its input's driver. Unused spare cells with
  their tie cells count as spares, and filler, decap and tap cells as
  filler. Bond pads, corner cells and pad fillers have no Liberty model and
  no power.
- By kind. The register clock pins are the internal power of the clock pins
  of flops, latches and clock gates. OpenSTA splits internal power by pin
  only in its power trace (debug level 2), whose rows are rounded to three
  digits, so each instance's internal power is divided in the proportion of
  its rows. The clock tree cells are the buffers, inverters and gates between
  a clock pad and those pins, with the rest of the clock gates' power, and
  the clock wire is the switching power of the nets that they drive. The
  clock pads count with the pads. Each macro is listed with its reads and
  writes per cycle.
- By register. A register loads in a cycle when any of its bits differs from
  the cycle before. The probe counts this at every falling edge of ``clk``
  in the window, and each count must lie between the SAIF's transitions of the register's
  busiest bit and the sum over its bits. Its clock power is the internal
  power of its flops' clock pins plus a share of every clock tree cell above
  them. A tree cell's power, with the switching of the net that it drives,
  is shared in equal parts by all clock pins below it. The unit table's clock
  column follows the same rule.
- Redundant work. In an inner pass the ACS states 2 and 3 start, step and
  select exactly as states 0 and 1, so every register indexed by state holds
  a copy, and the reliability pipe's registers for states 2 and 3 follow
  them. The table counts their loads in inner-pass cycles and the cycles in
  which a copy differs from its original. It also lists the high a priori
  lanes and delta 2 of the survivor word, which load in the inner pass
  without use there. The saving is an upper bound, since it counts the
  registers' full share of the tree and no cost for a new gate.
- SRAM clock pins. The clock pin rows of ``report_power``, computed again
  with the states of MEN, WEN and REN that the probe counts in each cycle,
  with the same code as the power check. Their difference must equal
  the power check's macro correction within 1 uW and 0.1%.

OpenSTA adds a pin's internal power group without a ``when`` condition to
the groups with one. The kit's flops give their clock pin one group for each
state in which the data does not change and one without a condition, so the
report also estimates the register clock pins with that group taken only
where no condition holds. Neither correction enters the tables, which must
each add up to the ``report_power`` total within 0.5%, with every cell that
has a Liberty model in a unit.

Not yet met
-----------

Sign-off of run 011 passes, and so do all of the project's own checks on
run 011, as they did on run 008. The items below are among the known
weaknesses of the project. At the slow corner the ``clk`` registers of run
011 spread 0.439 ns (3.614 to 4.053 ns) against 0.6 ns, the latest stays
under 4.2 ns, and the SRAM clocks are 0.841 ns ahead of the register mean.

.. list-table:: Open items (runs 008 and 011)
   :header-rows: 1

   * - Item
     - Figure
     - Meaning for the board
   * - Bond pad to pad cell
     - the kit's recommended rule Pad.fR marks all 73 pads, where the bond
       pad's metal ends on the pad cell's pad strip; LVS takes the pad cells
       as black boxes, so that join is not checked
     - the bond pad connection of every pad is unverified
   * - ``spi_miso`` enable
     - turns off combinationally as ``spi_cs_n`` rises
     - none within the SPI timing above
   * - Hand-off views
     - the LEF abstract obstructs Metal1 to TopMetal1 over the whole die and
       leaves only the pins free; the SPEF views scale nominal extraction by
       1.12 and 0.88
     - a package or system flow that reads the views must allow for them

Release 1.1
-----------

Release 1.1 was built as an ECO on the routed database of release 1.0,
before fill. ``make release-1.1`` builds it again at its release commit
560268a. For the board it differs from release 1.0 in one
behaviour of the TAP and in its netlist.

- A BIST start during a run is refused on the ``tck`` side. ``BIST_STATUS``
  reads 0x2800 at the next capture, the run goes on, and ``BIST_RESULT`` is
  not touched. A start in the two or three TCK edges after a run ends is
  refused too. A test program that waits for bit 13 of ``BIST_STATUS`` to
  read 0 before its next start sees neither case, and the BIST procedure of
  *Test description* polls on bit 13 alone. *Interface* (BIST request)
  gives both releases' behaviour.
- One ``nor2_1`` of the BIST request is replaced by a ``nor3_1``, and 113
  groups of spare gates (1,356 cells, 1.27% of the cell area) stand in free
  sites over every unit, so that a later logic fix can be made in metal
  alone. *Floorplan* (Spare cells) gives their make-up and how to find them.
- Pins, pads, pad order, clocks, the clock trees, the scan chains and their
  shift order, and the die are those of release 1.0. No start cell moved.

.. list-table:: Release 1.1 against release 1.0 (runs 009 and 008)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, slow corner, ``func`` and ``bist``
     - +0.884 ns
     - +0.878 ns
   * - Setup, slow corner, ``shift`` and ``capture``
     - +0.982 ns
     - +0.982 ns
   * - Hold, fast and slow corner
     - +0.049 ns, +0.094 ns
     - +0.049 ns, +0.095 ns
   * - Power, decoding window (sign-off)
     - 148.0 mW
     - 148.0 mW
   * - Static drop at 1.25 times decoding, VDD and VSS
     - 1.024%, 0.557%
     - 1.024%, 0.557%
   * - Utilization
     - 50.2%
     - 50.5%
   * - ``clk`` registers at the slow corner
     - 3.668 to 4.138 ns
     - 3.668 to 4.140 ns

The hand-off views of release 1.1 are built by its own make at that commit.

Release 1.2
-----------

Release 1.2 was built as a revision of release 1.1's final layout, and
``make release-1.2`` builds it again at its release commit ed21b8a. It is a
revision of that layout that changes only Metal1, Via1, Metal2, Via2 and Metal3. Every other
mask, the base layers and their fill included, is release 1.1's, so a wafer
start of release 1.2 needs these five new masks and no other.
Its sign-off run of run 010 passed all 30 of its checks, every own check
passed, and the sign-off run with the release bars passed on the same build.

Host software tells the revisions apart by reading the SPI register
``REVISION`` at address 0x0B. It reads 0x0002 on release 1.2. Releases 1.0
and 1.1 have no register there and read 0, which software takes as revision
1. No other register changes its value, so software written for release 1.1
runs unchanged on release 1.2. A tester reads the same step in the version
field of ``IDCODE``, which is 0x25CCC001 on release 1.2 and 0x15CCC001 on the
earlier releases (*Interface*, Registers and Test access port).

- Six spare gates of release 1.1 are taken into use, and 21 nets change
  their pins. No cell is added, removed, resized or moved.
- Pins, pads, pad order, clocks, the clock trees, the scan chains and their
  shift order are those of release 1.1.

.. list-table:: Release 1.2 against release 1.1 (runs 010 and 009)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup, slow corner, ``func`` and ``bist``
     - +0.878 ns
     - +0.878 ns
   * - Setup, slow corner, ``shift`` and ``capture``
     - +0.982 ns
     - +0.982 ns
   * - Hold, fast and slow corner
     - +0.049 ns, +0.095 ns
     - +0.049 ns, +0.095 ns
   * - Power, decoding window (sign-off)
     - 148.0 mW
     - 148.0 mW
   * - ``IDCODE``
     - 0x15CCC001
     - 0x25CCC001
   * - ``REVISION`` (SPI 0x0B)
     - 0x0000 (unused address)
     - 0x0002

The hand-off views of release 1.2 are built by its own make at that commit.

Silicon revision 3
------------------

The mainline holds releases 1.1 and 1.2 in its sources and steps the
silicon revision again: ``IDCODE`` reads 0x35CCC001 and ``REVISION`` reads
0x0003. No other register changes its value, so host software written for
release 1.1 runs unchanged. It is a new layout on every mask, built by
``make signoff`` with release 1.0's flow (run 011), and the baseline that
release 2.0 is measured against. Its scan chains are ordered from its own
placement, so the shift order differs from releases 1.0 to 1.2 although the
chain count, lengths and test pins are the same. The test house selects the
test program by ``IDCODE`` before it loads a chain (*Test description*).
The pins, pads and their order, the clocks and the die are those of release
1.0.
