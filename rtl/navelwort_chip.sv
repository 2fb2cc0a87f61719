// Chip top: the pad ring around navelwort_core.
module navelwort_chip (
  // Core clock and reset
  input  wire       clk,
  input  wire       rst_n,

  // Channel input
  input  wire       ch_clk,
  input  wire [3:0] ch_soft,
  input  wire       ch_valid,
  input  wire       ch_sof,

  // Output bus
  output wire       out_clk,
  output wire [7:0] out_data,
  output wire       out_valid,
  output wire       out_last,
  output wire       out_crc_ok,

  // SPI and interrupt
  input  wire       spi_sclk,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       irq,

  // JTAG
  input  wire       tck,
  input  wire       tms,
  input  wire       tdi,
  output wire       tdo,
  input  wire       trst_n,

  // Scan test
  input  wire       scan_en,
  input  wire       test_mode,
  input  wire [7:0] scan_in,
  output wire [7:0] scan_out
);

  wire       core_clk;
  wire       core_rst_n;
  wire       core_ch_clk;
  wire [3:0] core_ch_soft;
  wire       core_ch_valid;
  wire       core_ch_sof;
  wire       core_out_clk;
  wire [7:0] core_out_data;
  wire       core_out_valid;
  wire       core_out_last;
  wire       core_out_crc_ok;
  wire       core_spi_sclk;
  wire       core_spi_cs_n;
  wire       core_spi_mosi;
  wire       core_spi_miso;
  wire       core_spi_miso_oe;
  wire       core_irq;
  wire       core_tck;
  wire       core_tms;
  wire       core_tdi;
  wire       core_tdo;
  wire       core_tdo_oe;
  wire       core_trst_n;
  wire       core_scan_en;
  wire       core_test_mode;
  wire [7:0] core_scan_in;
  wire [7:0] core_scan_out;

  // CORE

  navelwort_core u_core (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .ch_clk      (core_ch_clk),
    .ch_soft     (core_ch_soft),
    .ch_valid    (core_ch_valid),
    .ch_sof      (core_ch_sof),
    .out_clk     (core_out_clk),
    .out_data    (core_out_data),
    .out_valid   (core_out_valid),
    .out_last    (core_out_last),
    .out_crc_ok  (core_out_crc_ok),
    .spi_sclk    (core_spi_sclk),
    .spi_cs_n    (core_spi_cs_n),
    .spi_mosi    (core_spi_mosi),
    .spi_miso    (core_spi_miso),
    .spi_miso_oe (core_spi_miso_oe),
    .irq         (core_irq),
    .tck         (core_tck),
    .tms         (core_tms),
    .tdi         (core_tdi),
    .tdo         (core_tdo),
    .tdo_oe      (core_tdo_oe),
    .trst_n      (core_trst_n),
    .scan_en     (core_scan_en),
    .test_mode   (core_test_mode),
    .scan_in     (core_scan_in),
    .scan_out    (core_scan_out)
  );

  // Every pad is kept, since scan pads have no load before the chains are
  // stitched. Pad supply pins are left open here and joined by the flow.

  // WEST SIDE, NORTH TO SOUTH

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();

  (* keep *) sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (core_rst_n)
  );

  (* keep *) sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (core_clk)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_1 ();

  (* keep *) sg13g2_IOPadIn u_pad_ch_soft_3 (
    .pad (ch_soft[3]),
    .p2c (core_ch_soft[3])
  );

  (* keep *) sg13g2_IOPadIn u_pad_ch_soft_2 (
    .pad (ch_soft[2]),
    .p2c (core_ch_soft[2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_ch_valid (
    .pad (ch_valid),
    .p2c (core_ch_valid)
  );

  (* keep *) sg13g2_IOPadIn u_pad_ch_clk (
    .pad (ch_clk),
    .p2c (core_ch_clk)
  );

  (* keep *) sg13g2_IOPadIn u_pad_ch_sof (
    .pad (ch_sof),
    .p2c (core_ch_sof)
  );

  (* keep *) sg13g2_IOPadIn u_pad_ch_soft_1 (
    .pad (ch_soft[1]),
    .p2c (core_ch_soft[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_ch_soft_0 (
    .pad (ch_soft[0]),
    .p2c (core_ch_soft[0])
  );

  (* keep *) sg13g2_IOPadVss u_pad_vss_west_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();

  // NORTH SIDE, WEST TO EAST

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();

  (* keep *) sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (core_test_mode)
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (core_scan_en)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();

  (* keep *) sg13g2_IOPadIn u_pad_trst_n (
    .pad (trst_n),
    .p2c (core_trst_n)
  );

  (* keep *) sg13g2_IOPadIn u_pad_tck (
    .pad (tck),
    .p2c (core_tck)
  );

  (* keep *) sg13g2_IOPadIn u_pad_tms (
    .pad (tms),
    .p2c (core_tms)
  );

  (* keep *) sg13g2_IOPadIn u_pad_tdi (
    .pad (tdi),
    .p2c (core_tdi)
  );

  (* keep *) sg13g2_IOPadTriOut16mA u_pad_tdo (
    .pad    (tdo),
    .c2p    (core_tdo),
    .c2p_en (core_tdo_oe)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();

  (* keep *) sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (core_spi_sclk)
  );

  (* keep *) sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (core_spi_cs_n)
  );

  (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (core_spi_mosi)
  );

  (* keep *) sg13g2_IOPadTriOut16mA u_pad_spi_miso (
    .pad    (spi_miso),
    .c2p    (core_spi_miso),
    .c2p_en (core_spi_miso_oe)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_irq (
    .pad (irq),
    .c2p (core_irq)
  );

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();

  // EAST SIDE, NORTH TO SOUTH

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_crc_ok (
    .pad (out_crc_ok),
    .c2p (core_out_crc_ok)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_last (
    .pad (out_last),
    .c2p (core_out_last)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_valid (
    .pad (out_valid),
    .c2p (core_out_valid)
  );

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_7 (
    .pad (out_data[7]),
    .c2p (core_out_data[7])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_6 (
    .pad (out_data[6]),
    .c2p (core_out_data[6])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_5 (
    .pad (out_data[5]),
    .c2p (core_out_data[5])
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_clk (
    .pad (out_clk),
    .c2p (core_out_clk)
  );

  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_4 (
    .pad (out_data[4]),
    .c2p (core_out_data[4])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_3 (
    .pad (out_data[3]),
    .c2p (core_out_data[3])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_2 (
    .pad (out_data[2]),
    .c2p (core_out_data[2])
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_1 ();

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_1 (
    .pad (out_data[1]),
    .c2p (core_out_data[1])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_0 (
    .pad (out_data[0]),
    .c2p (core_out_data[0])
  );

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_1 ();

  // SOUTH SIDE, WEST TO EAST

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad (scan_in[0]),
    .p2c (core_scan_in[0])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_0 (
    .pad (scan_out[0]),
    .c2p (core_scan_out[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad (scan_in[1]),
    .p2c (core_scan_in[1])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_1 (
    .pad (scan_out[1]),
    .c2p (core_scan_out[1])
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad (scan_in[2]),
    .p2c (core_scan_in[2])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_2 (
    .pad (scan_out[2]),
    .c2p (core_scan_out[2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad (scan_in[3]),
    .p2c (core_scan_in[3])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_3 (
    .pad (scan_out[3]),
    .c2p (core_scan_out[3])
  );

  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_4 (
    .pad (scan_in[4]),
    .p2c (core_scan_in[4])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_4 (
    .pad (scan_out[4]),
    .c2p (core_scan_out[4])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_5 (
    .pad (scan_in[5]),
    .p2c (core_scan_in[5])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_5 (
    .pad (scan_out[5]),
    .c2p (core_scan_out[5])
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_1 ();

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_6 (
    .pad (scan_in[6]),
    .p2c (core_scan_in[6])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_6 (
    .pad (scan_out[6]),
    .c2p (core_scan_out[6])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_7 (
    .pad (scan_in[7]),
    .p2c (core_scan_in[7])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_7 (
    .pad (scan_out[7]),
    .c2p (core_scan_out[7])
  );

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_1 ();

endmodule
