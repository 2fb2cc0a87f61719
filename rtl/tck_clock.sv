// Falling-edge clock for the TAP, uninverted in scan test.
module tck_clock (
  input  logic tck,
  input  logic test_mode,
  output logic tck_falling
);

  // One kit XNOR gives ~tck in operation and tck in test mode. It is a fixed
  // cell so that synthesis cannot fold the inversion into the flops or split
  // the select, and the clock tree sees one known driver.
  sg13g2_xnor2_1 u_cell (
    .A (tck),
    .B (test_mode),
    .Y (tck_falling)
  );

endmodule
