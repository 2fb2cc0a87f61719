// Resets the chip with every clock running and watches its control outputs for X.
module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 8.68;
  localparam real CH_CLK_PERIOD = 34.72;
  localparam real TCK_PERIOD = 50.0;
  localparam real RST_LOW = 200.0;    // minimum rst_n low time
  localparam real TRST_LOW = 50.0;    // minimum trst_n low time
  localparam real WATCH = 4000.0;     // after the last reset release

  logic       clk;
  logic       ch_clk;
  logic       tck;
  logic       rst_n;
  logic       trst_n;
  wire  [7:0] out_data;
  wire        out_clk;
  wire        out_valid;
  wire        out_last;
  wire        out_crc_ok;
  wire        spi_miso;
  wire        irq;
  wire        tdo;
  wire  [7:0] scan_out;

  navelwort_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ch_clk     (ch_clk),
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
    .tck        (tck),
    .tms        (1'b1),
    .tdi        (1'b0),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // CLOCKS
  // Each clock starts at its own phase, since all three are asynchronous.
  initial begin
    clk = 1'b0;
    #(1.3);
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    ch_clk = 1'b0;
    #(5.1);
    forever #(CH_CLK_PERIOD / 2) ch_clk = ~ch_clk;
  end

  initial begin
    tck = 1'b0;
    #(11.7);
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  // CONTROL OUTPUTS
  // The tri-state enables are read at the pads' own enable pins.
  localparam int WATCHED = 15;

  logic [WATCHED-1:0] watched;
  string              names [WATCHED];

  assign watched[0] = out_clk;
  assign watched[1] = out_valid;
  assign watched[2] = out_last;
  assign watched[3] = out_crc_ok;
  assign watched[4] = irq;
  assign watched[5] = dut.u_pad_spi_miso.c2p_en;
  assign watched[6] = dut.u_pad_tdo.c2p_en;
  assign watched[14:7] = scan_out;

  initial begin
    names[0] = "out_clk";
    names[1] = "out_valid";
    names[2] = "out_last";
    names[3] = "out_crc_ok";
    names[4] = "irq";
    names[5] = "spi_miso enable";
    names[6] = "tdo enable";
    for (int index = 0; index < 8; index++) begin
      names[7 + index] = $sformatf("scan_out[%0d]", index);
    end
  end

  // Both resets fall together at time zero with the clocks running, and each
  // rises after its minimum low time. From the end of the longer one every
  // control output is read at every nanosecond.
  int unknown [WATCHED];
  bit watching;

  initial begin
    $timeformat(-9, 1, " ns", 1);
    watching = 1'b0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(TRST_LOW);
    trst_n = 1'b1;
    #(RST_LOW - TRST_LOW);
    rst_n = 1'b1;
    watching = 1'b1;
    #(WATCH);
    report();
  end

  always #1 begin
    if (watching) begin
      for (int index = 0; index < WATCHED; index++) begin
        if ($isunknown(watched[index])) begin
          if (unknown[index] == 0) begin
            $display("%t: %s is %b", $realtime, names[index], watched[index]);
          end
          unknown[index]++;
        end
      end
    end
  end

  task automatic report();
    int failing;
    failing = 0;
    for (int index = 0; index < WATCHED; index++) begin
      if (unknown[index] != 0) begin
        $display("%s unknown at %0d of the sampled nanoseconds", names[index], unknown[index]);
        failing++;
      end
    end
    if (failing == 0) begin
      $display("XCHECK PASS: no control output unknown from %0.0f ns to %0.0f ns", RST_LOW, RST_LOW + WATCH);
    end else begin
      $display("XCHECK FAIL: %0d control outputs unknown", failing);
    end
    $finish;
  endtask

endmodule
