// Shifts a pseudo-random pattern through all eight scan chains at once.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Chain lengths, output parities and the margin, written by the runner.
  `include "chains.svh"

  localparam int PERIOD = 40;  // ns, 25 MHz tester clock on all three clock pads
  localparam int LONGEST = max_length();
  localparam int CYCLES = 2 * LONGEST + MARGIN;

  logic       tester_clock;
  logic       rst_n;
  logic       trst_n;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;
  wire  [7:0] out_data;
  wire        out_clk;
  wire        out_valid;
  wire        out_last;
  wire        out_crc_ok;
  wire        spi_miso;
  wire        irq;
  wire        tdo;

  navelwort_chip dut (
    .clk        (tester_clock),
    .rst_n      (rst_n),
    .ch_clk     (tester_clock),
    .ch_soft    (4'd0),
    .ch_valid   (1'b0),
    .ch_sof     (1'b0),
    .out_clk    (out_clk),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_crc_ok (out_crc_ok),
    .spi_sclk   (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .tck        (tester_clock),
    .tms        (1'b1),
    .tdi        (1'b0),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  function automatic int max_length();
    int longest = 0;
    for (int chain = 0; chain < 8; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  // PATTERN
  // One 32-bit Galois LFSR per chain, each from its own seed, so that a
  // chain wired to another chain's input shows up too.
  bit          pattern [8][CYCLES];
  bit          observed [8][CYCLES];
  logic [31:0] lfsr [8];

  initial begin
    int errors;
    int chain_errors;
    int compared;

    for (int chain = 0; chain < 8; chain++) begin
      lfsr[chain] = 32'h1ACE_5EED ^ (32'h0101_0101 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'hA300_0001 : 32'h0);
      end
    end

    // Both resets pulse once in test mode, where they reach every flop.
    tester_clock = 1'b0;
    scan_in = 8'd0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(2 * PERIOD);
    rst_n = 1'b1;
    trst_n = 1'b1;
    #(2 * PERIOD);

    // SHIFT
    // Scan data changes in the low phase, and scan_out is read at the end
    // of it, just before the rising edge.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < 8; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 2);
      for (int chain = 0; chain < 8; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      tester_clock = 1'b1;
      #(PERIOD / 2);
      tester_clock = 1'b0;
    end

    // COMPARE
    errors = 0;
    for (int chain = 0; chain < 8; chain++) begin
      chain_errors = 0;
      compared = 0;
      for (int cycle = CHAIN_LENGTH[chain]; cycle < CYCLES; cycle++) begin
        compared++;
        if (observed[chain][cycle] != (pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_PARITY[chain])) begin
          if (chain_errors < 4) begin
            $display("chain %0d: cycle %0d read %0d, shifted in %0d at cycle %0d", chain, cycle,
                     observed[chain][cycle], pattern[chain][cycle - CHAIN_LENGTH[chain]],
                     cycle - CHAIN_LENGTH[chain]);
          end
          chain_errors++;
        end
      end
      $display("chain %0d: length %0d, %0d bits compared, %0d mismatches", chain, CHAIN_LENGTH[chain],
               compared, chain_errors);
      errors += chain_errors;
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
