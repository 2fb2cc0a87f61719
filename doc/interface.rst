Interface
=========

navelwort-sccc takes 4-bit soft symbols from a demodulator in the demodulator's
own clock, decodes each 8,192-symbol frame with six SCCC iterations, and sends
the 512 decoded bytes on an 8-bit bus with a forwarded clock. Software sets it
up over SPI. The TAP runs the memory BIST. The code, the frame format and the
decoder arithmetic are in the decoding part of the specification.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Side
     - Clock
     - Function
   * - ``clk``
     - in
     - west
     - (115.2 MHz)
     - core clock
   * - ``rst_n``
     - in
     - west
     - async
     - core reset, low active
   * - ``ch_clk``
     - in
     - west
     - (28.8 MHz)
     - channel clock from the demodulator, asynchronous to ``clk``
   * - ``ch_soft[3:0]``
     - in
     - west
     - ``ch_clk`` rise
     - soft symbol, two's complement, positive means bit 0
   * - ``ch_valid``
     - in
     - west
     - ``ch_clk`` rise
     - ``ch_soft`` holds a symbol
   * - ``ch_sof``
     - in
     - west
     - ``ch_clk`` rise
     - first symbol of a frame, with ``ch_valid``
   * - ``out_clk``
     - out
     - east
     - ``clk`` / 4
     - forwarded output clock
   * - ``out_data[7:0]``
     - out
     - east
     - ``out_clk`` rise
     - decoded byte, first decoded bit in bit 7
   * - ``out_valid``
     - out
     - east
     - ``out_clk`` rise
     - ``out_data`` holds a byte
   * - ``out_last``
     - out
     - east
     - ``out_clk`` rise
     - last byte of a frame
   * - ``out_crc_ok``
     - out
     - east
     - ``out_clk`` rise
     - with ``out_last``: the frame's CRC matched; 0 at every other byte
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - north
     - async
     - SPI target, mode 0, SCLK at most 10 MHz
   * - ``spi_miso``
     - out (tri-state)
     - north
     - async
     - driven in a transfer that is taken, from the second or third rising
       edge of ``clk`` after ``spi_cs_n`` falls until ``spi_cs_n`` rises or
       ``rst_n`` falls
   * - ``irq``
     - out
     - north
     - ``clk``
     - interrupt, high active level
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - north
     - ``tck``
     - IEEE 1149.1 TAP, TCK at most 20 MHz
   * - ``tdo``
     - out (tri-state)
     - north
     - ``tck`` fall
     - driven only in Shift-IR and Shift-DR
   * - ``scan_en``, ``test_mode``
     - in
     - north
     - static
     - scan test controls, both 0 in operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - south
     - scan clock
     - scan chain ends; ``scan_out`` is 0 when ``test_mode`` is 0

Every output is specified into 10 pF of board load, except ``tdo`` and
``spi_miso``, which are specified into 9.5 pF. Both leave through the kit's
tri-state pad, which is characterized up to 10 pF on its pad pin, and the
pad's own pin adds up to 0.27 pF.

Channel input
-------------

``ch_soft``, ``ch_valid`` and ``ch_sof`` are sampled at the rising edge of
``ch_clk``. They may change from 2 ns after an edge and must be stable 17 ns
after it (input delay 2 ns min, 17 ns max), which leaves 17.72 ns of setup to
the next edge. A sample with ``ch_valid`` high is a
symbol. A symbol with ``ch_sof`` high starts a frame, and the frame is
complete after its 8,192nd symbol. A symbol enters the input FIFO at the next
rising edge of ``ch_clk``, so ``ch_clk`` must give one more rising edge after
a frame's last symbol before it stops. Gaps (``ch_valid`` low) may fall
anywhere. ``ch_sof`` without ``ch_valid`` is ignored.

- Symbols outside a frame (before the first ``ch_sof``, or after the 8,192nd)
  are ignored.
- A ``ch_sof`` before the frame is complete restarts the frame in the same
  buffer. The partial frame is lost, ``IRQ_STATUS.SHORT_FRAME`` is set and
  ``LOST_FRAMES`` counts it.
- There are two frame buffers. A frame starts in the free buffer. A buffer is
  free again once its frame has been decoded, since output reads the banks.
  If no buffer is free at its ``ch_sof`` (one under decode, one complete and
  waiting), the whole frame is dropped, ``IRQ_STATUS.LOST`` is set and
  ``LOST_FRAMES`` counts it. A frame is never switched into the buffer under
  decode.
- With ``CTRL.ENABLE`` at 0, a ``ch_sof`` is ignored and not counted. Inside a
  frame already started, its symbol is taken as an ordinary symbol, and that
  frame completes, is decoded and is sent.
- While the memory BIST runs, every ``ch_sof`` is dropped and counted in
  ``LOST_FRAMES`` with ``IRQ_STATUS.LOST``, whatever ``CTRL.ENABLE`` holds.

At the sustained rate (a symbol at every ``ch_clk`` edge) a frame arrives in
32,768 ``clk`` cycles. Decoding starts when a frame is complete, the decoder is
idle and the previous frame's output has ended. It ends within 24,000 ``clk``
cycles of the frame's last symbol, and the last byte leaves within 26,500.
``CTRL.ENABLE`` decides only whether a frame is taken at its ``ch_sof``.

Output bus
----------

``out_clk`` is ``clk`` divided by four, high for two ``clk`` cycles and low for
two. The bus registers load one ``clk`` cycle (8.68 ns) after each rising
edge of ``out_clk``, and the bus holds until one cycle after the next. The
pad and clock paths of the bus and of ``out_clk`` differ by up to about 1 ns,
so the board samples the bus at the rising edge of ``out_clk`` with at least
6 ns of hold and at most 15 ns of output delay at the pins. Each byte stands for one ``out_clk`` period. A frame's 512 bytes
leave on 512 consecutive ``out_clk`` periods with ``out_valid`` high, byte
``n`` carrying ``u[8n]`` in bit 7 down to ``u[8n+7]`` in bit 0. ``out_last``
and ``out_crc_ok`` go with byte 511. Between frames ``out_valid``,
``out_last``, ``out_crc_ok`` and ``out_data`` are 0. ``out_clk`` runs whenever
``rst_n`` is high.

SPI
---

Mode 0: ``spi_mosi`` is sampled at the rising edge of ``spi_sclk`` and
``spi_miso`` changes after the falling edge. The core samples the three inputs
with ``clk``, so SCLK high and low times are at least 50 ns, ``spi_cs_n`` falls
at least 50 ns before the first rising edge of SCLK and rises at least 50 ns
after the last falling edge, and stays high at least 100 ns between
transfers. ``spi_mosi`` must be stable from 10 ns before to 20 ns after each
rising edge of ``spi_sclk``.
``spi_miso`` is valid 40 ns after a falling edge of ``spi_sclk``.

A transfer is 24 bits, MSB first: a read/write bit (1 = write), a 7-bit
register address and 16 data bits. For a write the target stores the data at
the 24th rising edge. For a read the target takes the register's value at the
8th rising edge and shifts it out on ``spi_miso`` from the 8th falling edge,
so the master samples data bit 15 at the 9th rising edge. ``spi_miso`` is 0
during the first eight bits, during the data bits of a write and after the
24th bit. A transfer cut short by ``spi_cs_n`` rising is dropped, and a write
takes no effect. Bits after the 24th are ignored.

Registers
---------

Registers are 16 bits. Unused addresses (0x0C to 0x7F) read 0 and ignore
writes, and so do unused bits.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - R
     - 0x5CCC
     - product code
   * - 0x01
     - ``CTRL``
     - RW
     - 0x000C
     - [0] ``ENABLE``; [3:1] ``ITERATIONS``, 1 to 6 (a write of 0 or 7 leaves
       the field unchanged)
   * - 0x02
     - ``STATUS``
     - R
     - 0
     - [0] capture busy (a frame is being received); [1] frame waiting;
       [2] decoding; [3] output; [4] BIST running
   * - 0x03
     - ``IRQ_STATUS``
     - R, write 1 to clear
     - 0
     - [0] ``FRAME_DONE`` (set two ``clk`` cycles after the last byte is
       launched); [1] ``CRC_ERROR``; [2] ``LOST``; [3] ``SHORT_FRAME``;
       [4] ``BIST_DONE``
   * - 0x04
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x05
     - ``FRAMES``
     - R
     - 0
     - frames sent, modulo 65,536
   * - 0x06
     - ``CRC_ERRORS``
     - R
     - 0
     - frames sent with a CRC mismatch, modulo 65,536
   * - 0x07
     - ``LOST_FRAMES``
     - R
     - 0
     - frames dropped or cut short, modulo 65,536
   * - 0x08
     - ``DECODE_CYCLES``
     - R
     - 0
     - ``clk`` cycles from the last decoded frame's last symbol leaving the
       input FIFO to its decoder finishing, saturating at 65,535; with the
       decoder idle as the frame completes, the decode time of *Decoding*
       (Iteration controller) plus one, 20,117 at ``D`` = 30 and six
       iterations
   * - 0x09
     - ``LATENCY_CYCLES``
     - R
     - 0
     - ``clk`` cycles from the same symbol to the frame's last byte being
       launched, saturating at 65,535
   * - 0x0A
     - ``BIST_RESULT``
     - R
     - 0
     - [9:0] fail per macro (``u_sv0`` to ``u_sv3``, ``u_ex0`` to ``u_ex3``,
       ``u_ch0``, ``u_ch1``); [10] done; [11] refused; [12] aborted;
       [13] running
   * - 0x0B
     - ``REVISION``
     - R
     - 0x0003
     - silicon revision of the chip

``REVISION`` reads 0x0003 on silicon revision 3, and a write to it changes
nothing. Release 1.2 reads 0x0002 there. Releases 1.0 and 1.1 have no
register at 0x0B and read 0, which host software takes as revision 1. No
other register differs from release 1.1, so host software written for
release 1.1 runs unchanged. Every later revision, metal-only or not, steps
``REVISION`` and the version field of ``IDCODE`` together.

``irq`` is high while any bit is set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``. An event and a clearing write to the same ``IRQ_STATUS`` bit in
one cycle leave the bit set. A counter read in the cycle it increments gives
either value, and the order is free. ``ITERATIONS`` is taken when a frame's
decoding starts, so a write applies to every frame whose decoding starts after
it. ``ENABLE`` is taken at each ``ch_sof``. A write whose 24th rising edge of
SCLK comes before the ``ch_clk`` edge that samples ``ch_sof`` applies to that
frame, and one that comes 50 ns or more after that edge does not.

Test access port
----------------

The TAP follows IEEE 1149.1 without a boundary-scan register. TDI and TMS are
sampled at the rising edge of TCK, and TDO changes at the falling edge. TDO is
driven in Shift-IR and Shift-DR only and is high impedance otherwise. The
tester strobes TDO at the next falling edge of TCK. TDO is valid 27.5 ns after
the falling edge that launched it, which at 20 MHz leaves the tester 45% of the
period before its strobe at the next falling edge. TDI and TMS have
25 ns of setup and hold at the rising edge.

The instruction register is 4 bits and captures 0b0101. Its update stage
changes at the falling edge of TCK in Update-IR, as IEEE 1149.1 has it, so a
new instruction holds from the middle of Update-IR on. It is set to ``IDCODE``
at the falling edge of TCK in Test-Logic-Reset, and at once by ``trst_n``. The
data registers first use a new instruction at the rising edge that leaves the
next Capture-DR.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0b0001
     - ``IDCODE`` (after reset)
     - 32 bits, 0x35CCC001: version 3, part 0x5CCC, manufacturer 0x000
   * - 0b1000
     - ``BIST_START``
     - 1 bit, captures 0; Update-DR with 1 requests a BIST run
   * - 0b1001
     - ``BIST_STATUS``
     - 16 bits, captures the ``tck`` copy of ``BIST_RESULT``; updates nothing
   * - 0b1111 and every other code
     - ``BYPASS``
     - 1 bit, captures 0

Release 1.2 reads ``IDCODE`` as 0x25CCC001 (version 2), and releases 1.0 and
1.1 as 0x15CCC001 (version 1). A new layout orders the scan chains from its
placement, so the test program for a chip is selected by its ``IDCODE``
before any chain is loaded.

BIST request
~~~~~~~~~~~~

A 1 in ``BIST_START`` raises the request at the falling edge of TCK in
Update-DR. The request crosses to ``clk`` by a four-phase request and
acknowledge. The ``clk`` side accepts it only when ``CTRL.ENABLE`` is 0 and
capture, decoding and output are idle (``STATUS`` bits [3:0] all 0, no
partial frame). Otherwise it sets ``BIST_RESULT.refused``, leaves the other
result bits as they are, and runs nothing. A start made while ``rst_n`` is
low or before the ``tck`` view of the core reset is released, while an earlier
request has not finished its handshake, or while the synchronized ``running``
of the ``tck`` copy (see below) is 1, is refused on the ``tck`` side. The
request is then not raised, and ``refused`` is set in the captured status. A
request found already high when the ``clk`` side leaves reset is acknowledged
with ``aborted`` and runs nothing.

A new 1 must be shifted into ``BIST_START`` for every start, so the next
Update-DR comes at least five TCK periods after the last one, by which time
the synchronized ``running`` of an accepted run is 1. Every start from the
acceptance of a run until the synchronized ``running`` falls at its end is
therefore refused on the ``tck`` side. It never reaches the ``clk`` side,
leaves ``BIST_RESULT`` as it is, and the run goes on. ``BIST_STATUS`` reads
0x2800 (running and refused) at the next Capture-DR, and after the run the
final word with ``refused`` (0x0C00 after a passing run), while
``BIST_RESULT`` reads the run's own result (0x0400). The ``tck`` side's flag
is cleared by ``trst_n`` and by the next start that is not refused.

The two views of a refusal differ by design. ``BIST_RESULT.refused`` is set
only when the ``clk`` side refuses a request, that is when ``CTRL.ENABLE`` is
1 or capture, decoding or output is busy. A refusal on the ``tck`` side sets
only the ``tck`` side's own flag, which Capture-DR of ``BIST_STATUS`` ORs into
bit 11, and never reaches ``BIST_RESULT``. After a start refused during a
passing run, ``BIST_STATUS`` therefore reads 0x0C00 and ``BIST_RESULT`` reads
0x0400.

Release 1.0 differs here. Its ``tck`` side does not look at ``running``, so a
start during a run raises the request and the ``clk`` side refuses it.
``BIST_RESULT.refused`` is then set at once, and ``BIST_STATUS`` shows the
refusal only after the run, together with the run's result.

The ``clk`` side accepts a request at the third rising edge of ``clk`` after
the request rises (the fourth if the synchronizer needs one more edge), which
is 17.4 to 34.7 ns after the falling edge in Update-DR.

BIST run
~~~~~~~~

An accepted request clears ``BIST_RESULT`` and sets ``running``. March C- then
runs on all ten macros, through port A and then port B of each two-port macro.
The macros' contents are lost. A macro's fail bit is set when any read of the
run, through either port of a two-port macro, returns a word other than the
one that March C- last wrote there.

A run has a fixed length. Counted in rising edges of ``clk`` from the edge at
which the request is accepted (``running`` rises in ``BIST_RESULT``) to the
edge at which ``done`` rises, it takes exactly 10,262 cycles, so ``running``
is high for 10,262 ``clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Phase
     - ``clk`` cycles
   * - Entry, while the collars raise BIST_EN
     - 8
   * - March C- through port A, 512 addresses and ten operations each
     - 5,120
   * - March C- through port B
     - 5,120
   * - Drain, until the last reads have reached the fail flags
     - 6
   * - Exit, while the collars lower BIST_EN
     - 8
   * - Whole run
     - 10,262

The broadcast address runs over 512 words, and the 256-word macros skip the
upper half. The end of the run, in the same count:

#. At edge 10,261 the fail bits are written, while ``running`` is still 1.
#. At edge 10,262 ``done`` rises and ``running`` falls together.
#. ``IRQ_STATUS.BIST_DONE`` is set at the next edge.

The fail bits mean something only with ``done`` set. Outside a run,
``BIST_RESULT`` changes only when the ``clk`` side answers a request and at
``rst_n``.

Every collar changes its macro's BIST_EN (``A_BIST_EN``, and ``B_BIST_EN``
on a two-port macro) at the same edges. The macro's datasheet allows no read
or write in the cycle before and the cycle after a BIST_EN change, so the
collar holds every enable of the macro at 0 around it, the functional MEN,
REN and WEN as well as their BIST counterparts. A signal that changes at edge
N is sampled by the macro at edge N + 1. In the same count from the
accepting edge:

.. list-table::
   :header-rows: 1

   * - At every macro
     - Entry
     - Exit
   * - Hold of every enable at 0 begins
     - 2
     - 10,256
   * - BIST_EN changes
     - 5
     - 10,259
   * - Hold ends
     - 7
     - 10,261
   * - Edges at which the macro samples every enable at 0
     - 3 to 7
     - 10,257 to 10,261
   * - Of these, with the old and with the new BIST_EN
     - 3 and 2
     - 3 and 2

The first March C- access reaches the macros at edge 11. Outside the holds
the collar passes the functional enables as requested, and the macro ignores
them while BIST_EN is 1. They stay at 0 through a run, since a run is
accepted only while capture, decoding and output are idle. A functional
access can reach a macro again from edge 10,262, at which ``done`` rises.

A functional read or write that the macro would sample at edges 3 to 7 or
10,257 to 10,261 is held at the collar and never reaches the macro. One in
between is passed with BIST_EN at 1 and ignored. The collar sees the run
only from edge 2, when the mode has passed the controller's broadcast
register and its own, so a request sampled at edge 1 or 2 reaches the macro
as an ordinary access before BIST_EN rises. March C- writes every word in
its first element, so such a request cannot change the result.

No sequence at the chip's ports brings a functional request into these
cycles. A start is accepted only with ``CTRL.ENABLE`` at 0 and capture,
decoding and output idle, and capture drops every ``ch_sof`` while
``running`` is 1, so no frame starts during a run. ``running`` stays 1
through the 8 cycles of the exit, and a frame that starts after it falls
writes its channel buffer only once its fourth symbol has arrived. The hold
is therefore shown in the BIST unit bench, which drives the wrappers' ports
directly, and not at the chip level.

BIST status in the TAP
~~~~~~~~~~~~~~~~~~~~~~

The TAP keeps its own copy of the result word in ``tck``, which
``BIST_STATUS`` captures. Only ``running`` crosses through a synchronizer
(two stages in ``tck``). The other bits are never synchronized one by one.
The copy is loaded at the rising edge of TCK as follows:

- While the synchronized ``running`` is 1, the copy holds ``running`` alone
  (0x2000).
- While it is 0 and no request is in flight on the ``tck`` side, the copy
  takes bits [12:0] of ``BIST_RESULT`` at every edge, with ``running`` 0. A
  request is in flight from its rise until the ``tck`` side has seen the
  acknowledge fall.
- During a request in flight the copy holds.

The ``clk`` side changes ``BIST_RESULT`` only while ``running`` is 1 or while
it answers a request, so the copy is never loaded while the word moves. All
bits of the copy change at the same edge, and a capture never mixes two
results. Capture-DR of ``BIST_STATUS`` takes the copy, with the ``tck`` side's
own refusal flag ORed into bit 11.

.. list-table:: ``BIST_STATUS``
   :header-rows: 1

   * - Bits
     - Meaning
     - Changes in the ``tck`` copy
   * - [9:0]
     - fail flag per macro, as in ``BIST_RESULT``
     - 0 while the copy shows a run; the run's flags from the edge at which
       ``running`` falls in the copy
   * - [10]
     - done
     - 0 while the copy shows a run; 1 from the edge at which ``running``
       falls
   * - [11]
     - refused, by either side
     - the ``clk`` side's refusal: with the rest of the word, and 0 while the
       copy shows a run; the ``tck`` side's flag: at the falling edge in
       Update-DR of every ``BIST_START`` with 1, set when that start is
       refused and cleared otherwise
   * - [12]
     - aborted
     - with the rest of the word; 0 while the copy shows a run and after it
   * - [13]
     - running
     - rises at the third rising edge of TCK after ``running`` rises in
       ``BIST_RESULT`` (the fourth if the synchronizer needs one more edge);
       falls with ``done`` rising
   * - [15:14]
     - 0
     -

At the end of a run, count the rising edges of TCK after the ``clk`` edge at
which ``done`` rises in ``BIST_RESULT``. The synchronized ``running`` falls at
the second edge and the copy takes the final word at the third. A Capture-DR
that captures at the third edge or earlier reads ``running`` alone, and one
at the fourth edge or later reads the final word with ``done``. A
synchronizer can need one more edge in silicon, which moves both by one. So
``done`` is readable at most five TCK periods after it is set in
``BIST_RESULT``, 250 ns at 20 MHz. If a request is in flight at that moment,
the copy takes the final word when its handshake has ended.

After an accepted start the copy shows ``running`` alone from the third
rising edge of TCK after the ``clk`` edge that accepts it. At 20 MHz that is
the third or fourth rising edge after the falling edge in Update-DR (one more
if a synchronizer needs it), counting the edge that leaves Update-DR as the
first. A Capture-DR of ``BIST_STATUS`` can follow Update-DR of ``BIST_START``
at the twelfth rising edge at the earliest, so the ``done`` of an earlier run
is never read after a new start.

A refusal by the ``clk`` side reaches the copy once the handshake of that
request has ended on the ``tck`` side, by the ninth rising edge of TCK after
the falling edge in Update-DR at 20 MHz, so before any capture can follow. An
abort reaches the copy in the same way once the ``clk`` side has left reset
and answered the request. A refusal on the ``tck`` side shows at the next
Capture-DR, since the flag is set at the falling edge in Update-DR.

Around the end of a run, count the rising edges of TCK after the ``clk`` edge
at which ``done`` rises, as above. A start whose falling edge in Update-DR
comes before the second edge still finds the synchronized ``running`` at 1
and is refused on the ``tck`` side, although the controller is already idle.
The first capture that can follow it comes at least twelve rising edges after
Update-DR, so it reads the run's final word with ``refused`` (0x0C00 after a
passing run). A start at a later falling edge is raised and accepted like any
start from idle. A synchronizer that needs one
more edge moves the boundary by one edge. A test program that waits for bit 13
of ``BIST_STATUS`` to read 0 before the next start never meets this window,
so the BIST procedure polls on bit 13 alone. In release 1.0 every start in
this window is accepted.

With no run in progress and no request in flight, the copy equals
``BIST_RESULT`` from the third rising edge of TCK after ``BIST_RESULT`` last
changed. ``BIST_RESULT`` never shows the ``tck`` side's refusals.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Leaves alone
   * - ``rst_n``
     - 200 ns, with ``clk`` and ``ch_clk`` running
     - every register of the ``clk`` and ``ch_clk`` domains: CSR, counters,
       capture, both buffers' state, decoder, output, BIST controller and
       result; ``tck``-side view of the core reset and the ``tck`` copy of
       the BIST result
     - the TAP; memory contents
   * - ``trst_n``
     - 50 ns
     - the TAP (Test-Logic-Reset, ``IDCODE``) and the ``tck`` side of the BIST
       handshake, with its refusal flag
     - everything in ``clk`` and ``ch_clk``, a BIST run in progress, the
       ``tck`` copy of the BIST result

``rst_n`` is asserted asynchronously. Its release passes a two-stage
synchronizer in each of ``clk`` and ``ch_clk``, so each domain leaves reset at
its second or third rising edge after ``rst_n`` rises. Nothing is accepted
while a domain is in reset: symbols, ``ch_sof`` and SPI transfers are ignored,
and a transfer under way when ``rst_n`` falls, or whose ``spi_cs_n`` fell while
``rst_n`` was low or less than 50 ns after it rose, is ignored until
``spi_cs_n`` rises again. A transfer whose ``spi_cs_n`` falls 100 ns or more
after ``rst_n`` rises is taken. Between 50 and 100 ns either can happen,
since the target samples its pins with ``clk``. A ``ch_sof`` at the third
``ch_clk`` edge after ``rst_n`` rises, or later, is
taken by the capture logic, and starts a frame once ``CTRL.ENABLE`` is 1. Since
``ENABLE`` resets to 0, the first frame after a reset starts at the first
``ch_sof`` after the SPI write that sets it. Outputs during reset:
``out_clk``, ``out_valid``, ``out_last``, ``out_crc_ok``, ``out_data`` and
``irq`` low, ``spi_miso`` high impedance.

``trst_n`` is asserted and released asynchronously, without a synchronizer, so
that the TAP acts on the first rising edge of TCK after release. TMS must be
high at the release and at the first rising edge after it. ``trst_n`` must be
low at power-up.

Resets of one domain alone:

- ``rst_n`` alone, during a BIST run: the run stops, the ``clk`` side forgets
  it, and a new request is needed. A request still high when the ``clk`` side
  leaves reset ends with ``aborted``. The ``tck`` copy of the result clears
  as ``rst_n`` falls, so ``BIST_STATUS`` reads 0 apart from the ``tck`` side's
  refusal flag. The ``tck`` view of the core reset is released at the second
  or third rising edge of TCK after ``rst_n`` rises, and the copy follows
  ``BIST_RESULT`` from the next edge, or from the end of a request in flight.
- ``rst_n`` alone, during a frame: the frame is lost (not counted, since the
  counters clear), output stops at once, and the next ``ch_sof`` after the
  release starts afresh.
- ``trst_n`` alone, during a BIST run: the run goes on and its result stays
  readable in ``BIST_RESULT`` and, after a new ``BIST_STATUS`` instruction,
  through the TAP. The ``tck`` copy and its synchronizer keep running through
  ``trst_n``, so the end of the run reaches the copy as in any other run.
- ``trst_n`` alone, during a request: the ``tck`` side drops the request. The
  ``clk`` side completes its handshake, and a run that it accepted goes on.

Concurrent requests on one resource
-----------------------------------

- A bank read and write in the same cycle never touch one word (decoding
  part of the specification). No other unit uses the banks during decoding.
- Capture writes one buffer while the decoder reads the other; the two never
  meet in one buffer.
- The output formatter reads hard decisions from the banks only after
  decoding has ended, and the next decode waits for the output to end.
- BIST against traffic: refused unless idle, as above. Decoding never starts
  during a run.
- A BIST request and an SPI write of ``CTRL.ENABLE`` in the same cycle: the
  request sees the value before the write.
