// Two-port SRAM with a BIST collar: port A reads, port B writes.
module sram_2p #(
  parameter int  WORDS = 512,
  localparam int AW    = (WORDS == 256) ? 8 : 9
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          scan_en,

  // Port A read
  input  logic          rd_en,
  input  logic [AW-1:0] rd_addr,
  output logic [31:0]   rd_data,

  // Port B write
  input  logic          wr_en,
  input  logic [AW-1:0] wr_addr,
  input  logic [31:0]   wr_data,
  input  logic [31:0]   wr_mask,

  // BIST broadcast
  input  logic          bist_mode,
  input  logic          bist_port_b,
  input  logic          bist_read,
  input  logic          bist_write,
  input  logic          bist_data,
  input  logic [8:0]    bist_addr,
  output logic          bist_fail
);

  logic          a_men;
  logic          a_ren;
  logic          a_wen;
  logic          b_men;
  logic          b_ren;
  logic          b_wen;
  logic          macro_bist_en;
  logic          a_bist_men;
  logic          a_bist_ren;
  logic          a_bist_wen;
  logic          b_bist_men;
  logic          b_bist_ren;
  logic          b_bist_wen;
  logic [AW-1:0] macro_bist_addr;
  logic [31:0]   macro_bist_din;
  logic          read_port_b;
  logic [31:0]   a_dout;
  logic [31:0]   b_dout;
  logic [31:0]   read_q;

  // COLLAR

  mbist_collar #(
    .WIDTH      (32),
    .ADDR_WIDTH (AW),
    .TWO_PORT   (1'b1)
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
    .a_read          (rd_en),
    .a_write         (1'b0),
    .b_read          (1'b0),
    .b_write         (wr_en),
    .a_men           (a_men),
    .a_ren           (a_ren),
    .a_wen           (a_wen),
    .b_men           (b_men),
    .b_ren           (b_ren),
    .b_wen           (b_wen),
    .macro_bist_en   (macro_bist_en),
    .a_bist_men      (a_bist_men),
    .a_bist_ren      (a_bist_ren),
    .a_bist_wen      (a_bist_wen),
    .b_bist_men      (b_bist_men),
    .b_bist_ren      (b_bist_ren),
    .b_bist_wen      (b_bist_wen),
    .macro_bist_addr (macro_bist_addr),
    .macro_bist_din  (macro_bist_din),
    .read_port_b     (read_port_b),
    .read_data       (read_q)
  );

  // MACRO

  if (WORDS == 256) begin : g_256
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (a_men),
      .A_WEN       (a_wen),
      .A_REN       (a_ren),
      .A_ADDR      (rd_addr),
      .A_DIN       (32'd0),
      .A_DLY       (1'b1),
      .A_DOUT      (a_dout),
      .A_BM        (32'd0),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (macro_bist_en),
      .A_BIST_MEN  (a_bist_men),
      .A_BIST_WEN  (a_bist_wen),
      .A_BIST_REN  (a_bist_ren),
      .A_BIST_ADDR (macro_bist_addr),
      .A_BIST_DIN  (macro_bist_din),
      .A_BIST_BM   ({32{1'b1}}),
      .B_CLK       (clk),
      .B_MEN       (b_men),
      .B_WEN       (b_wen),
      .B_REN       (b_ren),
      .B_ADDR      (wr_addr),
      .B_DIN       (wr_data),
      .B_DLY       (1'b1),
      .B_DOUT      (b_dout),
      .B_BM        (wr_mask),
      .B_BIST_CLK  (clk),
      .B_BIST_EN   (macro_bist_en),
      .B_BIST_MEN  (b_bist_men),
      .B_BIST_WEN  (b_bist_wen),
      .B_BIST_REN  (b_bist_ren),
      .B_BIST_ADDR (macro_bist_addr),
      .B_BIST_DIN  (macro_bist_din),
      .B_BIST_BM   ({32{1'b1}})
    );
  end else begin : g_512
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (a_men),
      .A_WEN       (a_wen),
      .A_REN       (a_ren),
      .A_ADDR      (rd_addr),
      .A_DIN       (32'd0),
      .A_DLY       (1'b1),
      .A_DOUT      (a_dout),
      .A_BM        (32'd0),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (macro_bist_en),
      .A_BIST_MEN  (a_bist_men),
      .A_BIST_WEN  (a_bist_wen),
      .A_BIST_REN  (a_bist_ren),
      .A_BIST_ADDR (macro_bist_addr),
      .A_BIST_DIN  (macro_bist_din),
      .A_BIST_BM   ({32{1'b1}}),
      .B_CLK       (clk),
      .B_MEN       (b_men),
      .B_WEN       (b_wen),
      .B_REN       (b_ren),
      .B_ADDR      (wr_addr),
      .B_DIN       (wr_data),
      .B_DLY       (1'b1),
      .B_DOUT      (b_dout),
      .B_BM        (wr_mask),
      .B_BIST_CLK  (clk),
      .B_BIST_EN   (macro_bist_en),
      .B_BIST_MEN  (b_bist_men),
      .B_BIST_WEN  (b_bist_wen),
      .B_BIST_REN  (b_bist_ren),
      .B_BIST_ADDR (macro_bist_addr),
      .B_BIST_DIN  (macro_bist_din),
      .B_BIST_BM   ({32{1'b1}})
    );
  end

  // READ REGISTER
  // Port B is read only by BIST. Its DOUT shares the register through a mux
  // whose select holds still for a whole port phase.

  always_ff @(posedge clk) begin
    read_q <= read_port_b ? b_dout : a_dout;
  end

  assign rd_data = read_q;

  // ASSERTIONS

  // No access in the two cycles before or after a BIST_EN change.
  assert property (@(posedge clk) disable iff (!rst_n)
    !((macro_bist_en != $past(macro_bist_en))
      && (a_men || a_bist_men || b_men || b_bist_men
          || $past(a_men || a_bist_men || b_men || b_bist_men)
          || $past(a_men || a_bist_men || b_men || b_bist_men, 2))));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(($past(macro_bist_en) != $past(macro_bist_en, 2))
      && (a_men || a_bist_men || b_men || b_bist_men)));

  // The ports never meet on one word.
  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !((macro_bist_en ? (a_bist_men && (a_bist_ren || a_bist_wen)) : (a_men && (a_ren || a_wen)))
      && (macro_bist_en ? (b_bist_men && (b_bist_ren || b_bist_wen)) : (b_men && (b_ren || b_wen)))
      && ((macro_bist_en ? macro_bist_addr : rd_addr) == (macro_bist_en ? macro_bist_addr : wr_addr))));

  // No read and write of one word in one cycle.
  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(rd_en && wr_en && (rd_addr == wr_addr)));

  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !((a_ren && a_wen) || (b_ren && b_wen) || (a_bist_ren && a_bist_wen) || (b_bist_ren && b_bist_wen)));

endmodule
