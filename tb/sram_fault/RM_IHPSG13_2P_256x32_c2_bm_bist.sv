// The kit's 256x32 two-port SRAM core with an optional stuck output bit.
`include "tb/sram_fault/sram_pin_monitor.svh"

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  wire [31:0] core_a_dout;
  wire [31:0] core_b_dout;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_a_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (B_ADDR),
    .B_DLY       (B_DLY),
    .B_DIN       (B_DIN),
    .B_DOUT      (core_b_dout),
    .B_BM        (B_BM),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM)
  );

  // PIN MONITOR

  sram_pin_monitor #(
    .WORDS (256),
    .PORTS (2)
  ) u_monitor (
    .clk        (A_CLK),
    .a_men      (A_MEN),
    .a_ren      (A_REN),
    .a_wen      (A_WEN),
    .a_bist_en  (A_BIST_EN),
    .a_bist_men (A_BIST_MEN),
    .a_bist_ren (A_BIST_REN),
    .a_bist_wen (A_BIST_WEN),
    .b_men      (B_MEN),
    .b_ren      (B_REN),
    .b_wen      (B_WEN),
    .b_bist_en  (B_BIST_EN),
    .b_bist_men (B_BIST_MEN),
    .b_bist_ren (B_BIST_REN),
    .b_bist_wen (B_BIST_WEN)
  );

  // FAULT SELECTION
  // +sram_fault_2p_256x32=port_a_bitN or port_b_bitN holds that DOUT bit at
  // 0 in every macro of this type. A model cannot tell its instance apart.

  logic [31:0] a_stuck;
  logic [31:0] b_stuck;
  int          bit_index;

  initial begin
    a_stuck = '0;
    b_stuck = '0;
    if ($value$plusargs("sram_fault_2p_256x32=port_a_bit%d", bit_index)) begin
      if (bit_index < 0 || bit_index > 31) begin
        $error("+sram_fault_2p_256x32: port A bit %0d is not in 0 to 31", bit_index);
      end else begin
        a_stuck[bit_index] = 1'b1;
        $display("NOTE  %m: A_DOUT[%0d] stuck at 0", bit_index);
      end
    end
    if ($value$plusargs("sram_fault_2p_256x32=port_b_bit%d", bit_index)) begin
      if (bit_index < 0 || bit_index > 31) begin
        $error("+sram_fault_2p_256x32: port B bit %0d is not in 0 to 31", bit_index);
      end else begin
        b_stuck[bit_index] = 1'b1;
        $display("NOTE  %m: B_DOUT[%0d] stuck at 0", bit_index);
      end
    end
  end

  assign A_DOUT = core_a_dout & ~a_stuck;
  assign B_DOUT = core_b_dout & ~b_stuck;

endmodule
