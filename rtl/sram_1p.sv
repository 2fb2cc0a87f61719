// Single-port 512x64 SRAM with a BIST collar.
module sram_1p (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // Functional port
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata,

  // BIST broadcast
  input  logic        bist_mode,
  input  logic        bist_port_b,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic        bist_data,
  input  logic [8:0]  bist_addr,
  output logic        bist_fail
);

  logic        a_men;
  logic        a_ren;
  logic        a_wen;
  logic        macro_bist_en;
  logic        a_bist_men;
  logic        a_bist_ren;
  logic        a_bist_wen;
  logic [8:0]  macro_bist_addr;
  logic [63:0] macro_bist_din;
  logic [63:0] a_dout;
  logic [63:0] read_q;

  // COLLAR

  mbist_collar #(
    .WIDTH      (64),
    .ADDR_WIDTH (9),
    .TWO_PORT   (1'b0)
  ) u_collar (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .bist_mode       (bist_mode),
    .bist_port_b     (bist_port_b),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_data       (bist_data),
    .bist_addr       (bist_addr),
    .bist_fail       (bist_fail),
    .a_read          (en && !we),
    .a_write         (en && we),
    .b_read          (1'b0),
    .b_write         (1'b0),
    .a_men           (a_men),
    .a_ren           (a_ren),
    .a_wen           (a_wen),
    .b_men           (),
    .b_ren           (),
    .b_wen           (),
    .macro_bist_en   (macro_bist_en),
    .a_bist_men      (a_bist_men),
    .a_bist_ren      (a_bist_ren),
    .a_bist_wen      (a_bist_wen),
    .b_bist_men      (),
    .b_bist_ren      (),
    .b_bist_wen      (),
    .macro_bist_addr (macro_bist_addr),
    .macro_bist_din  (macro_bist_din),
    .read_port_b     (),
    .read_data       (read_q)
  );

  // MACRO

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (macro_bist_addr),
    .A_BIST_DIN  (macro_bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // READ REGISTER

  always_ff @(posedge clk) begin
    read_q <= a_dout;
  end

  assign rdata = read_q;

  // ASSERTIONS

  // No access in the two cycles before or after a BIST_EN change.
  assert property (@(posedge clk) disable iff (!rst_n)
    !((macro_bist_en != $past(macro_bist_en))
      && (a_men || a_bist_men || $past(a_men || a_bist_men) || $past(a_men || a_bist_men, 2))));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(($past(macro_bist_en) != $past(macro_bist_en, 2)) && (a_men || a_bist_men)));

  // No read and write of one word in one cycle.
  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !((a_ren && a_wen) || (a_bist_ren && a_bist_wen)));

endmodule
