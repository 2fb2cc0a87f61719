// The kit's 512x64 single-port SRAM core with an optional stuck output bit.
`include "tb/sram_fault/sram_pin_monitor.svh"

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  wire [63:0] core_a_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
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
    .A_BIST_BM   (A_BIST_BM)
  );

  // PIN MONITOR

  sram_pin_monitor #(
    .WORDS (512),
    .PORTS (1)
  ) u_monitor (
    .clk        (A_CLK),
    .a_men      (A_MEN),
    .a_ren      (A_REN),
    .a_wen      (A_WEN),
    .a_bist_en  (A_BIST_EN),
    .a_bist_men (A_BIST_MEN),
    .a_bist_ren (A_BIST_REN),
    .a_bist_wen (A_BIST_WEN),
    .b_men      (1'b0),
    .b_ren      (1'b0),
    .b_wen      (1'b0),
    .b_bist_en  (1'b0),
    .b_bist_men (1'b0),
    .b_bist_ren (1'b0),
    .b_bist_wen (1'b0)
  );

  // FAULT SELECTION
  // +sram_fault_1p_512x64=port_a_bitN holds that DOUT bit at 0 in every
  // macro of this type. A model cannot tell its instance apart.

  logic [63:0] a_stuck;
  int          bit_index;

  initial begin
    a_stuck = '0;
    if ($value$plusargs("sram_fault_1p_512x64=port_a_bit%d", bit_index)) begin
      if (bit_index < 0 || bit_index > 63) begin
        $error("+sram_fault_1p_512x64: port A bit %0d is not in 0 to 63", bit_index);
      end else begin
        a_stuck[bit_index] = 1'b1;
        $display("NOTE  %m: A_DOUT[%0d] stuck at 0", bit_index);
      end
    end
  end

  assign A_DOUT = core_a_dout & ~a_stuck;

endmodule
