`timescale 1ns/1ps

// SRAM wrappers on their functional ports. The collision run must stop on an assertion.
module tb_sram;

  localparam real CLK_HALF = 4.34;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  int   errors = 0;

  always #(CLK_HALF) clk = ~clk;

  // BIST broadcast, driven by hand
  logic       bist_mode = 1'b0;
  logic       bist_port_b = 1'b0;
  logic       bist_read = 1'b0;
  logic       bist_write = 1'b0;
  logic       bist_data = 1'b0;
  logic [8:0] bist_addr = 9'd0;
  logic [2:0] bist_fail;

  logic        rd_en = 1'b0;
  logic [8:0]  rd_addr = 9'd0;
  logic [31:0] rd_data;
  logic [31:0] rd_data_256;
  logic        wr_en = 1'b0;
  logic [8:0]  wr_addr = 9'd0;
  logic [31:0] wr_data = 32'd0;
  logic [31:0] wr_mask = 32'd0;
  logic        en = 1'b0;
  logic        we = 1'b0;
  logic [8:0]  addr = 9'd0;
  logic [63:0] wdata = 64'd0;
  logic [63:0] wmask = 64'd0;
  logic [63:0] rdata;

  sram_2p #(.WORDS(512)) u_ex (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .scan_en (scan_en),
    .rd_en (rd_en), .rd_addr (rd_addr), .rd_data (rd_data),
    .wr_en (wr_en), .wr_addr (wr_addr), .wr_data (wr_data), .wr_mask (wr_mask),
    .bist_mode (bist_mode), .bist_port_b (bist_port_b), .bist_read (bist_read),
    .bist_write (bist_write), .bist_data (bist_data), .bist_addr (bist_addr),
    .bist_fail (bist_fail[0])
  );

  sram_2p #(.WORDS(256)) u_sv (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .scan_en (scan_en),
    .rd_en (rd_en), .rd_addr (rd_addr[7:0]), .rd_data (rd_data_256),
    .wr_en (wr_en), .wr_addr (wr_addr[7:0]), .wr_data (wr_data), .wr_mask (wr_mask),
    .bist_mode (bist_mode), .bist_port_b (bist_port_b), .bist_read (bist_read),
    .bist_write (bist_write), .bist_data (bist_data), .bist_addr (bist_addr),
    .bist_fail (bist_fail[1])
  );

  sram_1p u_ch (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .scan_en (scan_en),
    .en (en), .we (we), .addr (addr), .wdata (wdata), .wmask (wmask), .rdata (rdata),
    .bist_mode (bist_mode), .bist_port_b (bist_port_b), .bist_read (bist_read),
    .bist_write (bist_write), .bist_data (bist_data), .bist_addr (bist_addr),
    .bist_fail (bist_fail[2])
  );

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      $display("ERROR %0t: %s: got %h, expected %h", $time, what, got, want);
      errors++;
    end else begin
      $display("ok    %s: %h", what, got);
    end
  endtask

  // Inputs change at the falling edge, so a cycle runs from one rising edge
  // to the next.
  task automatic write_2p(input logic [8:0] address, input logic [31:0] data, input logic [31:0] mask);
    @(negedge clk);
    wr_en = 1'b1;
    wr_addr = address;
    wr_data = data;
    wr_mask = mask;
    @(negedge clk);
    wr_en = 1'b0;
  endtask

  task automatic write_1p(input logic [8:0] address, input logic [63:0] data, input logic [63:0] mask);
    @(negedge clk);
    en = 1'b1;
    we = 1'b1;
    addr = address;
    wdata = data;
    wmask = mask;
    @(negedge clk);
    en = 1'b0;
    we = 1'b0;
  endtask

  string test;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "functional";
    $display("test %s", test);
    #1.0;
    rst_n = 1'b0;
    #100.0;
    @(negedge clk);
    rst_n = 1'b1;

    if (test == "collision") begin
      // A read and a write of one word in one cycle must stop the run.
      @(negedge clk);
      rd_en = 1'b1;
      rd_addr = 9'd7;
      wr_en = 1'b1;
      wr_addr = 9'd7;
      @(negedge clk);
      rd_en = 1'b0;
      wr_en = 1'b0;
      repeat (3) @(negedge clk);
      $display("ERROR: collision not caught");
      $display("tb_sram collision: 0 passed, 1 failed");
      $finish;
    end

    // WRITE, MASK AND READ LATENCY
    write_2p(9'd5, 32'h1111_1111, 32'hFFFF_FFFF);
    write_2p(9'd6, 32'h2222_2222, 32'hFFFF_FFFF);
    write_2p(9'd5, 32'hABCD_EF01, 32'h0000_FFFF);
    write_1p(9'd300, 64'hFEDC_BA98_7654_3210, {64{1'b1}});
    write_1p(9'd300, 64'h0, 64'hFFFF_0000_0000_0000);

    @(negedge clk);
    rd_en = 1'b1;
    rd_addr = 9'd6;
    @(negedge clk);
    rd_en = 1'b1;
    rd_addr = 9'd5;
    en = 1'b1;
    addr = 9'd300;
    @(negedge clk);
    rd_en = 1'b1;
    rd_addr = 9'd6;
    en = 1'b0;
    check("first read after two cycles", {32'd0, rd_data}, {32'd0, 32'h2222_2222});
    @(negedge clk);
    rd_en = 1'b0;
    check("port A read, masked write, two cycles", {32'd0, rd_data}, {32'd0, 32'h1111_EF01});
    check("256-word wrapper", {32'd0, rd_data_256}, {32'd0, 32'h1111_EF01});
    check("single-port read, masked write", rdata, 64'h0000_BA98_7654_3210);
    @(negedge clk);
    check("back-to-back read", {32'd0, rd_data}, {32'd0, 32'h2222_2222});
    repeat (5) @(negedge clk);
    check("read data held until the next read", {32'd0, rd_data}, {32'd0, 32'h2222_2222});

    // SCAN ENABLE HOLDS THE MACROS IDLE
    scan_en = 1'b1;
    write_2p(9'd6, 32'hDEAD_BEEF, 32'hFFFF_FFFF);
    write_1p(9'd300, 64'hDEAD_BEEF, {64{1'b1}});
    scan_en = 1'b0;
    @(negedge clk);
    rd_en = 1'b1;
    rd_addr = 9'd6;
    en = 1'b1;
    addr = 9'd300;
    @(negedge clk);
    rd_en = 1'b0;
    en = 1'b0;
    @(negedge clk);
    check("no write while scan_en is high (two-port)", {32'd0, rd_data}, {32'd0, 32'h2222_2222});
    check("no write while scan_en is high (single-port)", rdata, 64'h0000_BA98_7654_3210);

    // BIST_EN FOLLOWS THE MODE AND IS FORCED LOW IN TEST MODE
    @(negedge clk);
    bist_mode = 1'b1;
    repeat (3) @(negedge clk);
    check("BIST_EN waits two quiet cycles", {61'd0, u_ex.macro_bist_en, u_sv.macro_bist_en, u_ch.macro_bist_en}, 64'd0);
    @(negedge clk);
    check("BIST_EN set", {61'd0, u_ex.macro_bist_en, u_sv.macro_bist_en, u_ch.macro_bist_en}, 64'h7);
    test_mode = 1'b1;
    #1.0;
    check("BIST_EN forced low in test mode", {61'd0, u_ex.macro_bist_en, u_sv.macro_bist_en, u_ch.macro_bist_en}, 64'd0);
    test_mode = 1'b0;
    @(negedge clk);
    bist_mode = 1'b0;
    repeat (8) @(negedge clk);
    check("BIST_EN cleared", {61'd0, u_ex.macro_bist_en, u_sv.macro_bist_en, u_ch.macro_bist_en}, 64'd0);

    // FIRST ACCESS AFTER RESET
    rst_n = 1'b0;
    #200.0;
    @(negedge clk);
    rst_n = 1'b1;
    rd_en = 1'b1;
    rd_addr = 9'd5;
    @(negedge clk);
    rd_en = 1'b0;
    @(negedge clk);
    check("read in the first cycle after reset, contents kept", {32'd0, rd_data}, {32'd0, 32'h1111_EF01});

    if (errors == 0) begin
      $display("tb_sram %s: 1 passed, 0 failed", test);
    end else begin
      $display("tb_sram %s: 0 passed, 1 failed (%0d errors)", test, errors);
    end
    $finish;
  end

endmodule
