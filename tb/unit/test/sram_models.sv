`timescale 1ns/1ps

// Behavioural stand-ins for the kit SRAM macros, with a stuck-at fault and
// checks of the datasheet's access rules. A fault is placed by plusargs:
//   +stuck=NAME        part of the macro's hierarchical name, e.g. u_ex2
//   +stuck_word=N +stuck_bit=B +stuck_value=V
//   +stuck_port=cell   the array cell is stuck (default)
//   +stuck_port=a|b    only that port's read path is stuck
module tb_sram_model #(
  parameter int WIDTH      = 32,
  parameter int ADDR_WIDTH = 9,
  parameter bit TWO_PORT   = 1'b1
) (
  input  logic                  a_clk,
  input  logic                  a_men,
  input  logic                  a_wen,
  input  logic                  a_ren,
  input  logic [ADDR_WIDTH-1:0] a_addr,
  input  logic [WIDTH-1:0]      a_din,
  input  logic [WIDTH-1:0]      a_bm,
  input  logic                  a_dly,
  output logic [WIDTH-1:0]      a_dout,
  input  logic                  a_bist_clk,
  input  logic                  a_bist_en,
  input  logic                  a_bist_men,
  input  logic                  a_bist_wen,
  input  logic                  a_bist_ren,
  input  logic [ADDR_WIDTH-1:0] a_bist_addr,
  input  logic [WIDTH-1:0]      a_bist_din,
  input  logic [WIDTH-1:0]      a_bist_bm,
  input  logic                  b_clk,
  input  logic                  b_men,
  input  logic                  b_wen,
  input  logic                  b_ren,
  input  logic [ADDR_WIDTH-1:0] b_addr,
  input  logic [WIDTH-1:0]      b_din,
  input  logic [WIDTH-1:0]      b_bm,
  input  logic                  b_dly,
  output logic [WIDTH-1:0]      b_dout,
  input  logic                  b_bist_clk,
  input  logic                  b_bist_en,
  input  logic                  b_bist_men,
  input  logic                  b_bist_wen,
  input  logic                  b_bist_ren,
  input  logic [ADDR_WIDTH-1:0] b_bist_addr,
  input  logic [WIDTH-1:0]      b_bist_din,
  input  logic [WIDTH-1:0]      b_bist_bm
);

  logic [WIDTH-1:0] memory [0:(1 << ADDR_WIDTH) - 1];

  // FAULT

  bit    faulty = 1'b0;
  string stuck_name;
  string stuck_port = "cell";
  string own_name;
  int    stuck_word = 0;
  int    stuck_bit = 0;
  int    stuck_value = 0;

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    own_name = $sformatf("%m");
    if ($value$plusargs("stuck=%s", stuck_name) && contains(own_name, stuck_name)) begin
      faulty = 1'b1;
      void'($value$plusargs("stuck_word=%d", stuck_word));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
      void'($value$plusargs("stuck_port=%s", stuck_port));
      $display("fault: %s word %0d bit %0d stuck at %0d (%s)", own_name, stuck_word, stuck_bit, stuck_value, stuck_port);
    end
  end

  function automatic logic [WIDTH-1:0] read_word(input logic [ADDR_WIDTH-1:0] address, input string port);
    logic [WIDTH-1:0] word;
    word = memory[address];
    if (faulty && address == stuck_word && (stuck_port == "cell" || stuck_port == port)) begin
      word[stuck_bit] = stuck_value[0];
    end
    return word;
  endfunction

  // PORTS

  logic                  a_bist;
  logic                  b_bist;
  logic                  a_access_men;
  logic                  a_access_wen;
  logic                  a_access_ren;
  logic [ADDR_WIDTH-1:0] a_access_addr;
  logic [WIDTH-1:0]      a_access_din;
  logic [WIDTH-1:0]      a_access_bm;
  logic                  b_access_men;
  logic                  b_access_wen;
  logic                  b_access_ren;
  logic [ADDR_WIDTH-1:0] b_access_addr;
  logic [WIDTH-1:0]      b_access_din;
  logic [WIDTH-1:0]      b_access_bm;

  assign a_bist        = a_bist_en;
  assign b_bist        = b_bist_en;
  assign a_access_men  = a_bist ? a_bist_men : a_men;
  assign a_access_wen  = a_bist ? a_bist_wen : a_wen;
  assign a_access_ren  = a_bist ? a_bist_ren : a_ren;
  assign a_access_addr = a_bist ? a_bist_addr : a_addr;
  assign a_access_din  = a_bist ? a_bist_din : a_din;
  assign a_access_bm   = a_bist ? a_bist_bm : a_bm;
  assign b_access_men  = b_bist ? b_bist_men : b_men;
  assign b_access_wen  = b_bist ? b_bist_wen : b_wen;
  assign b_access_ren  = b_bist ? b_bist_ren : b_ren;
  assign b_access_addr = b_bist ? b_bist_addr : b_addr;
  assign b_access_din  = b_bist ? b_bist_din : b_din;
  assign b_access_bm   = b_bist ? b_bist_bm : b_bm;

  // Both ports run on the core clock in this design, so one process serves
  // them and a same-word collision can be seen.
  always @(posedge a_clk) begin
    if (a_access_men && a_access_ren && !a_access_wen) begin
      a_dout <= read_word(a_access_addr, "a");
    end
    if (TWO_PORT && b_access_men && b_access_ren && !b_access_wen) begin
      b_dout <= read_word(b_access_addr, "b");
    end
    if (a_access_men && a_access_wen) begin
      memory[a_access_addr] <= (memory[a_access_addr] & ~a_access_bm) | (a_access_din & a_access_bm);
    end
    if (TWO_PORT && b_access_men && b_access_wen) begin
      memory[b_access_addr] <= (memory[b_access_addr] & ~b_access_bm) | (b_access_din & b_access_bm);
    end
  end

  // DATASHEET RULES

  logic any_enable;
  logic previous_enable = 1'b0;
  logic previous_bist_en = 1'b0;
  logic changed_last_cycle = 1'b0;
  bit   started = 1'b0;

  assign any_enable = a_men || a_bist_men || (TWO_PORT && (b_men || b_bist_men));

  always @(posedge a_clk) begin
    if (started) begin
      if (a_dly !== 1'b1 || (TWO_PORT && b_dly !== 1'b1)) begin
        $error("%s: DLY not tied to 1", own_name);
      end
      if (TWO_PORT && a_bist_en !== b_bist_en) begin
        $error("%s: port BIST_EN pins differ", own_name);
      end
      if (a_bist_en !== previous_bist_en && (any_enable || previous_enable)) begin
        $error("%s: access within one cycle of a BIST_EN change", own_name);
      end
      if (changed_last_cycle && any_enable) begin
        $error("%s: access in the cycle after a BIST_EN change", own_name);
      end
      if (a_access_men && a_access_ren && a_access_wen) begin
        $error("%s: write-through on port A", own_name);
      end
      if (TWO_PORT && a_access_men && (a_access_ren || a_access_wen) && b_access_men
          && (b_access_ren || b_access_wen) && a_access_addr == b_access_addr) begin
        $error("%s: both ports on word %0d", own_name, a_access_addr);
      end
    end
    started            <= 1'b1;
    changed_last_cycle <= (a_bist_en !== previous_bist_en);
    previous_bist_en   <= a_bist_en;
    previous_enable    <= any_enable;
  end

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);
  tb_sram_model #(.WIDTH(32), .ADDR_WIDTH(8), .TWO_PORT(1'b1)) u_model (
    .a_clk (A_CLK), .a_men (A_MEN), .a_wen (A_WEN), .a_ren (A_REN), .a_addr (A_ADDR),
    .a_din (A_DIN), .a_bm (A_BM), .a_dly (A_DLY), .a_dout (A_DOUT),
    .a_bist_clk (A_BIST_CLK), .a_bist_en (A_BIST_EN), .a_bist_men (A_BIST_MEN),
    .a_bist_wen (A_BIST_WEN), .a_bist_ren (A_BIST_REN), .a_bist_addr (A_BIST_ADDR),
    .a_bist_din (A_BIST_DIN), .a_bist_bm (A_BIST_BM),
    .b_clk (B_CLK), .b_men (B_MEN), .b_wen (B_WEN), .b_ren (B_REN), .b_addr (B_ADDR),
    .b_din (B_DIN), .b_bm (B_BM), .b_dly (B_DLY), .b_dout (B_DOUT),
    .b_bist_clk (B_BIST_CLK), .b_bist_en (B_BIST_EN), .b_bist_men (B_BIST_MEN),
    .b_bist_wen (B_BIST_WEN), .b_bist_ren (B_BIST_REN), .b_bist_addr (B_BIST_ADDR),
    .b_bist_din (B_BIST_DIN), .b_bist_bm (B_BIST_BM)
  );
endmodule

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);
  tb_sram_model #(.WIDTH(32), .ADDR_WIDTH(9), .TWO_PORT(1'b1)) u_model (
    .a_clk (A_CLK), .a_men (A_MEN), .a_wen (A_WEN), .a_ren (A_REN), .a_addr (A_ADDR),
    .a_din (A_DIN), .a_bm (A_BM), .a_dly (A_DLY), .a_dout (A_DOUT),
    .a_bist_clk (A_BIST_CLK), .a_bist_en (A_BIST_EN), .a_bist_men (A_BIST_MEN),
    .a_bist_wen (A_BIST_WEN), .a_bist_ren (A_BIST_REN), .a_bist_addr (A_BIST_ADDR),
    .a_bist_din (A_BIST_DIN), .a_bist_bm (A_BIST_BM),
    .b_clk (B_CLK), .b_men (B_MEN), .b_wen (B_WEN), .b_ren (B_REN), .b_addr (B_ADDR),
    .b_din (B_DIN), .b_bm (B_BM), .b_dly (B_DLY), .b_dout (B_DOUT),
    .b_bist_clk (B_BIST_CLK), .b_bist_en (B_BIST_EN), .b_bist_men (B_BIST_MEN),
    .b_bist_wen (B_BIST_WEN), .b_bist_ren (B_BIST_REN), .b_bist_addr (B_BIST_ADDR),
    .b_bist_din (B_BIST_DIN), .b_bist_bm (B_BIST_BM)
  );
endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
  logic [63:0] unused_dout;
  tb_sram_model #(.WIDTH(64), .ADDR_WIDTH(9), .TWO_PORT(1'b0)) u_model (
    .a_clk (A_CLK), .a_men (A_MEN), .a_wen (A_WEN), .a_ren (A_REN), .a_addr (A_ADDR),
    .a_din (A_DIN), .a_bm (A_BM), .a_dly (A_DLY), .a_dout (A_DOUT),
    .a_bist_clk (A_BIST_CLK), .a_bist_en (A_BIST_EN), .a_bist_men (A_BIST_MEN),
    .a_bist_wen (A_BIST_WEN), .a_bist_ren (A_BIST_REN), .a_bist_addr (A_BIST_ADDR),
    .a_bist_din (A_BIST_DIN), .a_bist_bm (A_BIST_BM),
    .b_clk (A_CLK), .b_men (1'b0), .b_wen (1'b0), .b_ren (1'b0), .b_addr (9'd0),
    .b_din (64'd0), .b_bm (64'd0), .b_dly (1'b1), .b_dout (unused_dout),
    .b_bist_clk (A_CLK), .b_bist_en (A_BIST_EN), .b_bist_men (1'b0),
    .b_bist_wen (1'b0), .b_bist_ren (1'b0), .b_bist_addr (9'd0),
    .b_bist_din (64'd0), .b_bist_bm (64'd0)
  );
endmodule
