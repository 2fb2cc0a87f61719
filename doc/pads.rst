Pad ring
========

The RTL top ``navelwort_chip`` holds the 73 pads and the core instance
``u_core``. There are 49 signal pads and 24 supply pads, six for each of VDD,
VSS, IOVDD and IOVSS, with six supply pads on every side.

- Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.
  ``tdo`` and ``spi_miso`` use ``sg13g2_IOPadTriOut16mA``, enabled by
  ``tdo_oe`` and ``spi_miso_oe`` from the core.
- A signal pad is named ``u_pad_`` and its pin, with the bit index as a
  suffix for a bus (``u_pad_out_data_3``). A supply pad is named after its
  rail, side and count (``u_pad_vdd_west_0``).
- Every pad instance carries ``keep``. The scan input pads have no load until
  the chains are stitched, and synthesis would otherwise remove them.
- The supply pins of the pads are left open in the RTL. The flow joins them
  to the pad ring rails.

Placement
---------

We follow the sides of the plan. The core clock, reset and channel input sit
in the middle of the west side, clear of the keep-out in the south-west
corner, and ``ch_clk`` is placed among its five data pads. The output bus is
on the east side with ``out_clk`` near its middle. SPI, ``irq``, JTAG and the
two test controls are on the north side, centred on the spine, and the scan
data pads are on the south side, each ``scan_in`` beside the ``scan_out`` of
the same chain.

The supply pads are spread along each side. West and north carry two VDD and
two VSS pads each, since they face the clock entry and the spine. East and
south carry two IOVDD and two IOVSS pads each, since they hold the 16 mA
output drivers (twelve on the east side, eight on the south side).

.. list-table::
   :header-rows: 1

   * - Side
     - Signal
     - VDD
     - VSS
     - IOVDD
     - IOVSS
     - Total
   * - West
     - 9
     - 2
     - 2
     - 1
     - 1
     - 15
   * - North
     - 12
     - 2
     - 2
     - 1
     - 1
     - 18
   * - East
     - 12
     - 1
     - 1
     - 2
     - 2
     - 18
   * - South
     - 16
     - 1
     - 1
     - 2
     - 2
     - 22

Order along each side
---------------------

Position 0 is the pad nearest the corner named first. The floorplan sets the
pitch.

West side, north to south
~~~~~~~~~~~~~~~~~~~~~~~~~

========  ======================  ==============  =================
Position  Instance                Pin             Cell
========  ======================  ==============  =================
0         ``u_pad_vdd_west_0``    VDD             sg13g2_IOPadVdd
1         ``u_pad_iovss_west_0``  IOVSS           sg13g2_IOPadIOVss
2         ``u_pad_vss_west_0``    VSS             sg13g2_IOPadVss
3         ``u_pad_rst_n``         ``rst_n``       sg13g2_IOPadIn
4         ``u_pad_clk``           ``clk``         sg13g2_IOPadIn
5         ``u_pad_vdd_west_1``    VDD             sg13g2_IOPadVdd
6         ``u_pad_ch_soft_3``     ``ch_soft[3]``  sg13g2_IOPadIn
7         ``u_pad_ch_soft_2``     ``ch_soft[2]``  sg13g2_IOPadIn
8         ``u_pad_ch_valid``      ``ch_valid``    sg13g2_IOPadIn
9         ``u_pad_ch_clk``        ``ch_clk``      sg13g2_IOPadIn
10        ``u_pad_ch_sof``        ``ch_sof``      sg13g2_IOPadIn
11        ``u_pad_ch_soft_1``     ``ch_soft[1]``  sg13g2_IOPadIn
12        ``u_pad_ch_soft_0``     ``ch_soft[0]``  sg13g2_IOPadIn
13        ``u_pad_vss_west_1``    VSS             sg13g2_IOPadVss
14        ``u_pad_iovdd_west_0``  IOVDD           sg13g2_IOPadIOVdd
========  ======================  ==============  =================

North side, west to east
~~~~~~~~~~~~~~~~~~~~~~~~

========  =======================  =============  ======================
Position  Instance                 Pin            Cell
========  =======================  =============  ======================
0         ``u_pad_vdd_north_0``    VDD            sg13g2_IOPadVdd
1         ``u_pad_vss_north_0``    VSS            sg13g2_IOPadVss
2         ``u_pad_test_mode``      ``test_mode``  sg13g2_IOPadIn
3         ``u_pad_scan_en``        ``scan_en``    sg13g2_IOPadIn
4         ``u_pad_iovdd_north_0``  IOVDD          sg13g2_IOPadIOVdd
5         ``u_pad_trst_n``         ``trst_n``     sg13g2_IOPadIn
6         ``u_pad_tck``            ``tck``        sg13g2_IOPadIn
7         ``u_pad_tms``            ``tms``        sg13g2_IOPadIn
8         ``u_pad_tdi``            ``tdi``        sg13g2_IOPadIn
9         ``u_pad_tdo``            ``tdo``        sg13g2_IOPadTriOut16mA
10        ``u_pad_vdd_north_1``    VDD            sg13g2_IOPadVdd
11        ``u_pad_spi_sclk``       ``spi_sclk``   sg13g2_IOPadIn
12        ``u_pad_spi_cs_n``       ``spi_cs_n``   sg13g2_IOPadIn
13        ``u_pad_spi_mosi``       ``spi_mosi``   sg13g2_IOPadIn
14        ``u_pad_spi_miso``       ``spi_miso``   sg13g2_IOPadTriOut16mA
15        ``u_pad_irq``            ``irq``        sg13g2_IOPadOut16mA
16        ``u_pad_iovss_north_0``  IOVSS          sg13g2_IOPadIOVss
17        ``u_pad_vss_north_1``    VSS            sg13g2_IOPadVss
========  =======================  =============  ======================

East side, north to south
~~~~~~~~~~~~~~~~~~~~~~~~~

========  ======================  ===============  ===================
Position  Instance                Pin              Cell
========  ======================  ===============  ===================
0         ``u_pad_iovdd_east_0``  IOVDD            sg13g2_IOPadIOVdd
1         ``u_pad_out_crc_ok``    ``out_crc_ok``   sg13g2_IOPadOut16mA
2         ``u_pad_out_last``      ``out_last``     sg13g2_IOPadOut16mA
3         ``u_pad_out_valid``     ``out_valid``    sg13g2_IOPadOut16mA
4         ``u_pad_iovss_east_0``  IOVSS            sg13g2_IOPadIOVss
5         ``u_pad_out_data_7``    ``out_data[7]``  sg13g2_IOPadOut16mA
6         ``u_pad_out_data_6``    ``out_data[6]``  sg13g2_IOPadOut16mA
7         ``u_pad_out_data_5``    ``out_data[5]``  sg13g2_IOPadOut16mA
8         ``u_pad_vdd_east_0``    VDD              sg13g2_IOPadVdd
9         ``u_pad_out_clk``       ``out_clk``      sg13g2_IOPadOut16mA
10        ``u_pad_vss_east_0``    VSS              sg13g2_IOPadVss
11        ``u_pad_out_data_4``    ``out_data[4]``  sg13g2_IOPadOut16mA
12        ``u_pad_out_data_3``    ``out_data[3]``  sg13g2_IOPadOut16mA
13        ``u_pad_out_data_2``    ``out_data[2]``  sg13g2_IOPadOut16mA
14        ``u_pad_iovdd_east_1``  IOVDD            sg13g2_IOPadIOVdd
15        ``u_pad_out_data_1``    ``out_data[1]``  sg13g2_IOPadOut16mA
16        ``u_pad_out_data_0``    ``out_data[0]``  sg13g2_IOPadOut16mA
17        ``u_pad_iovss_east_1``  IOVSS            sg13g2_IOPadIOVss
========  ======================  ===============  ===================

South side, west to east
~~~~~~~~~~~~~~~~~~~~~~~~

========  =======================  ===============  ===================
Position  Instance                 Pin              Cell
========  =======================  ===============  ===================
0         ``u_pad_iovss_south_0``  IOVSS            sg13g2_IOPadIOVss
1         ``u_pad_vdd_south_0``    VDD              sg13g2_IOPadVdd
2         ``u_pad_scan_in_0``      ``scan_in[0]``   sg13g2_IOPadIn
3         ``u_pad_scan_out_0``     ``scan_out[0]``  sg13g2_IOPadOut16mA
4         ``u_pad_scan_in_1``      ``scan_in[1]``   sg13g2_IOPadIn
5         ``u_pad_scan_out_1``     ``scan_out[1]``  sg13g2_IOPadOut16mA
6         ``u_pad_iovdd_south_0``  IOVDD            sg13g2_IOPadIOVdd
7         ``u_pad_scan_in_2``      ``scan_in[2]``   sg13g2_IOPadIn
8         ``u_pad_scan_out_2``     ``scan_out[2]``  sg13g2_IOPadOut16mA
9         ``u_pad_scan_in_3``      ``scan_in[3]``   sg13g2_IOPadIn
10        ``u_pad_scan_out_3``     ``scan_out[3]``  sg13g2_IOPadOut16mA
11        ``u_pad_vss_south_0``    VSS              sg13g2_IOPadVss
12        ``u_pad_scan_in_4``      ``scan_in[4]``   sg13g2_IOPadIn
13        ``u_pad_scan_out_4``     ``scan_out[4]``  sg13g2_IOPadOut16mA
14        ``u_pad_scan_in_5``      ``scan_in[5]``   sg13g2_IOPadIn
15        ``u_pad_scan_out_5``     ``scan_out[5]``  sg13g2_IOPadOut16mA
16        ``u_pad_iovdd_south_1``  IOVDD            sg13g2_IOPadIOVdd
17        ``u_pad_scan_in_6``      ``scan_in[6]``   sg13g2_IOPadIn
18        ``u_pad_scan_out_6``     ``scan_out[6]``  sg13g2_IOPadOut16mA
19        ``u_pad_scan_in_7``      ``scan_in[7]``   sg13g2_IOPadIn
20        ``u_pad_scan_out_7``     ``scan_out[7]``  sg13g2_IOPadOut16mA
21        ``u_pad_iovss_south_1``  IOVSS            sg13g2_IOPadIOVss
========  =======================  ===============  ===================
