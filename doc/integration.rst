Integration
===========

navelwort-sccc is a single die, 2,820 um square, with a ring of 73 pads in
IHP SG13G2. It takes 4-bit soft symbols from a demodulator on its own channel
clock, decodes each frame with a 115.2 MHz core clock, and sends the decoded
bytes on an 8-bit bus with a forwarded clock. Software sets it up over SPI,
and a JTAG TAP runs the memory BIST. This note collects what a board needs.
The pins and registers are specified in *Interface*, and the pad order in
*Pad ring*. Every figure from a layout stands in a table that names its run.

The design is not signed off. The whole sign-off run of run 006 ended open,
and the items still listed as not met are at the end of this note.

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

.. list-table:: Die (run 006)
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

.. list-table:: Four-state check (run 006)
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

.. list-table:: ``out_clk`` phase at the pins, 10 pF on every output (run 006)
   :header-rows: 1

   * - Corner
     - ``out_clk`` rise after the ``clk`` rise
   * - Slow, 1.08 V, 125 C
     - 7.47 to 8.37 ns
   * - Typical, 1.20 V, 25 C
     - 4.65 to 5.21 ns
   * - Fast, 1.32 V, -40 C
     - 3.22 to 3.61 ns

Output bus
----------

The bus registers load one ``clk`` cycle after each rising edge of
``out_clk``, so every byte changes about one ``clk`` cycle after an edge and
holds until about one cycle after the next. The board samples ``out_data``,
``out_valid``, ``out_last`` and ``out_crc_ok`` at the rising edge of
``out_clk``. The specification budgets 15 ns of output delay before that
edge for the board's setup time and traces, and 8.68 ns of hold after it. A
frame leaves as 512 bytes on 512 consecutive ``out_clk`` periods with
``out_valid`` high, and ``out_last`` and ``out_crc_ok`` go with byte 511.

.. list-table:: Bus timing against ``out_clk`` at the pins (run 006)
   :header-rows: 1

   * - Corner
     - Bus change after the ``out_clk`` rise
     - Setup slack against 15 ns
     - Hold slack against 0 ns
   * - Slow
     - 7.73 to 10.72 ns
     - 8.26 ns
     - 7.995 ns
   * - Typical
     - 7.90 to 9.92 ns
     - 8.96 ns
     - 8.05 ns
   * - Fast
     - 8.06 to 9.49 ns
     - 9.32 ns
     - 8.15 ns

The slacks include the clock uncertainty (1.042 ns for setup, 0.05 ns for
hold). At the slow corner, therefore, each byte is valid at the pins from at
least 23.26 ns before to at least 7.995 ns after the edge that samples it, and
the skew of the board's traces between ``out_clk`` and the bus comes out of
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
shift states, ``spi_miso`` while ``spi_cs_n`` is high), so the board holds
them with its own pull resistor where a defined level is needed.

Channel input and TAP
---------------------

``ch_soft[3:0]``, ``ch_valid`` and ``ch_sof`` are sampled at the rising edge
of ``ch_clk``. They may change from 2 ns after an edge and must be stable
17 ns after it, which leaves 17.72 ns of setup to the next edge. TDI and TMS
are sampled at the rising edge of TCK with 25 ns of setup and hold at 20 MHz.
TDO changes at the falling edge and is valid 22.5 ns after it. The margins of
the TAP pins are listed in *Test description* (Test access port).

.. list-table:: Channel input margins (run 006)
   :header-rows: 1

   * - Item
     - Slow corner
     - Fast corner
   * - Channel input setup slack against 17 ns
     - 15.89 ns
     - 16.38 ns
   * - Channel input hold slack against 2 ns
     - 1.56 ns
     - 1.79 ns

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
   * - ``spi_miso`` valid after a falling edge of SCLK
     - at most 40 ns
   * - ``spi_miso`` driven
     - while ``spi_cs_n`` is low and ``rst_n`` is high

At 10 MHz a half period of SCLK is 50 ns, so ``spi_miso`` is valid 10 ns
before the rising edge where the host samples it, less the delay of the
board. A transfer is 24 bits, most significant bit first (read/write, a 7-bit
address and 16 data bits), as *Interface* (SPI) gives.

Process-monitor keep-out
------------------------

A 250 um square at the south-west corner of the core is kept free for the
process monitor and the temperature diode. Neither is part of this design's
netlist or GDS. The square holds no cells, no routing and no fill on any layer
below TopMetal1, and standard cells stand at least 2 um off its edges. The
TopMetal1 and TopMetal2 straps of the power grid cross it, with the TopVia2
cuts between them and the fill of both top metals.

.. list-table:: Keep-out (run 006)
   :header-rows: 1

   * - Item
     - Value
   * - Square, die coordinates
     - (364.80, 366.66) um to (614.80, 616.66) um
   * - Free layers
     - every layer below TopMetal1: the device layers, Metal1 to Metal5 and
       the vias up to TopVia1
   * - Shapes over it in the filled GDS
     - TopMetal1 straps 9,000 um2 and fill 21,768 um2; TopMetal2 straps
       11,064 um2 and fill 16,618 um2; 216 TopVia2 cuts
   * - Nearest pads
     - supply pads only (``u_pad_iovdd_west_0`` and ``u_pad_vss_west_1``
       beside it, ``u_pad_iovss_south_0`` and ``u_pad_vdd_south_0`` below
       it); the lowest west signal pad (``ch_soft[0]``) starts 26.3 um above
       its north edge
   * - Check of the filled GDS
     - no shape below TopMetal1 in the square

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
without the pads, whose current the drop analysis leaves out.

.. list-table:: Power per workload, typical corner (run 006)
   :header-rows: 1

   * - Workload
     - Window
     - Total
     - Pads
     - Without pads
     - VDD current at 1.20 V, without pads
   * - Decoding
     - 20,117 ``clk`` cycles
     - 153.96 mW
     - 5.90 mW
     - 148.06 mW
     - 123.4 mA
   * - BIST
     - 10,268.2 ``clk`` cycles
     - 47.79 mW
     - 4.61 mW
     - 43.18 mW
     - 36.0 mA

.. list-table:: Sign-off power in the decoding window, by group (run 006)
   :header-rows: 1

   * - Group
     - Power
   * - Macros
     - 56.73 mW
   * - Sequential cells
     - 41.41 mW
   * - Clock tree
     - 36.48 mW
   * - Combinational cells
     - 12.95 mW
   * - Pads
     - 5.90 mW
   * - Total (leakage 0.015 mW)
     - 153.48 mW

The drop is static, with the supply held ideal at the Metal5 pin shapes of
the VDD and VSS pads. The pads' own current is left out, and IOVDD and IOVSS
are not analysed.

.. list-table:: Static IR drop (run 006)
   :header-rows: 1

   * - Case
     - VDD
     - VSS
     - Limit
   * - Decoding window, at its own power
     - 1.141% (13.7 mV)
     - 0.648% (7.77 mV)
     - 1.6%
   * - Decoding, at 1.25 times its power
     - 1.431%
     - 0.812%
     - 2%
   * - BIST window, scaled from decoding by its power
     - 0.334%
     - 0.189%
     -

The worst VDD drop sits at a clock buffer of engine 3, at (1753.2, 974.7) um.
Grid current density is not met, as the next section lists.

Not yet met
-----------

These items of run 006 stand in the pending list of the sign-off
configuration or among the known weaknesses of the project.

.. list-table:: Open items (run 006)
   :header-rows: 1

   * - Item
     - Figure
     - Meaning for the board
   * - Load of the tri-state pads
     - 10.25 pF on the pad pins of ``tdo`` and ``spi_miso`` (10 pF of board
       load and the pad's own pin), against delay tables that end at 10 pF
     - the constraints now give both pins 9.5 pF of board load, which
       run 006 predates
   * - Grid current density on Metal1
     - 123.4% of the DC limit on VDD (a cell pin joining a followpin at
       2410.6, 2117.0 um) and 80.7% on VSS (a followpin at 363.1, 2097.9 um),
       against 70%; every layer from Via1 up is under 70%
     - electromigration margin of the core grid while decoding
   * - Scan wire
     - 5.20% of routed signal wire, against under 5%
     - none
   * - Planned size in the locked limits
     - 62,000 cells, twice the statement of work's 31,000
     - none
   * - Bond pad to pad cell
     - the kit's recommended rule Pad.fR marks all 73 pads, where the bond
       pad's metal ends on the pad cell's pad strip; LVS takes the pad cells
       as black boxes, so that join is not checked
     - the bond pad connection of every pad is unverified
   * - ``spi_miso`` enable
     - follows ``spi_cs_n`` combinationally
     - none within the SPI timing above
   * - ``BIST_STATUS`` read as a run ends
     - can show a mix of old and new bits once
     - read it again
   * - SRAM clock branches
     - 1.82 to 2.06 ns ahead of the register mean at the slow corner,
       against the specification's 0.8 ns or so; SRAM input hold is met at
       the cost of hold buffers (5.40% of cell area)
     - none
   * - Spread of the ``clk`` register leaves
     - about 2.7 ns at the slow corner
     - none
   * - Hold repair after global routing
     - 73 minutes for eight buffers
     - none
   * - TAP register updates
     - on the rising edge after Update-DR and Update-IR rather than on the
       falling edge
     - none at the pins
   * - Hand-off views
     - the LEF abstract obstructs every layer over the whole die, pins
       included; the Liberty models list the supplies as signal pins; the
       SPEF views scale nominal extraction by 1.12 and 0.88
     - a package or system flow that reads the views must allow for them
