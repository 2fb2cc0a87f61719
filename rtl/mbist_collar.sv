// Memory BIST collar at one SRAM macro.
module mbist_collar #(
  parameter int WIDTH      = 32,
  parameter int ADDR_WIDTH = 9,
  parameter bit TWO_PORT   = 1'b1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,

  // BIST broadcast
  input  logic                  bist_mode,
  input  logic                  bist_port_b,
  input  logic                  bist_read,
  input  logic                  bist_write,
  input  logic                  bist_data,
  input  logic [8:0]            bist_addr,
  output logic                  bist_fail,

  // Functional requests
  input  logic                  a_read,
  input  logic                  a_write,
  input  logic                  b_read,
  input  logic                  b_write,

  // Macro enables
  output logic                  a_men,
  output logic                  a_ren,
  output logic                  a_wen,
  output logic                  b_men,
  output logic                  b_ren,
  output logic                  b_wen,

  // Macro BIST pins
  output logic                  macro_bist_en,
  output logic                  a_bist_men,
  output logic                  a_bist_ren,
  output logic                  a_bist_wen,
  output logic                  b_bist_men,
  output logic                  b_bist_ren,
  output logic                  b_bist_wen,
  output logic [ADDR_WIDTH-1:0] macro_bist_addr,
  output logic [WIDTH-1:0]      macro_bist_din,

  // Read register
  output logic                  read_port_b,  // selects B_DOUT into the read register
  input  logic [WIDTH-1:0]      read_data
);

  // BROADCAST CAPTURE
  // Every collar keeps its own copy of these registers beside its macro.
  // Without keep, synthesis merges the ten equal copies into one, which then
  // drives all ten macros across the die in one cycle.

  (* keep *) logic       mode_request;
  (* keep *) logic       op_port_b;
  (* keep *) logic       op_read;
  (* keep *) logic       op_write;
  (* keep *) logic       op_data;
  (* keep *) logic [8:0] op_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_request <= 1'b0;
      op_port_b    <= 1'b0;
      op_read      <= 1'b0;
      op_write     <= 1'b0;
    end else begin
      mode_request <= bist_mode;
      op_port_b    <= bist_port_b;
      op_read      <= bist_read;
      op_write     <= bist_write;
    end
  end

  always_ff @(posedge clk) begin
    op_data <= bist_data;
    op_addr <= bist_addr;
  end

  // BIST_EN SEQUENCING
  // A change of mode_request starts a five-cycle quiet window. BIST_EN moves
  // in its fourth cycle, so the macro sees no access for two cycles on either
  // side of the change, as its datasheet requires.
  //
  // bist_enable is reset synchronously on purpose. An asynchronous reset in
  // the middle of a BIST access would move BIST_EN in the same cycle as the
  // access. Now mode_request and the operation registers clear at once, the
  // quiet window holds every enable low, and BIST_EN falls at the next edge.
  // The reset lasts many clk cycles, so the clock is always there for it.

  logic       bist_enable;
  logic [2:0] settle_count;
  logic       quiet;
  logic       allow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 3'd0;
    end else if (settle_count != 3'd0) begin
      settle_count <= settle_count - 3'd1;
    end else if (mode_request != bist_enable) begin
      settle_count <= 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
    end else if (settle_count == 3'd3) begin
      bist_enable <= mode_request;
    end
  end

  assign quiet = (settle_count != 3'd0) || (mode_request != bist_enable);
  assign allow = !scan_en && !quiet;

  // Scan can load any value into bist_enable, so the pin is forced low in
  // test mode to keep BIST_EN still next to a capture access.
  assign macro_bist_en = bist_enable && !test_mode;

  // FUNCTIONAL ENABLES

  assign a_men = (a_read || a_write) && allow;
  assign a_ren = a_read && allow;
  assign a_wen = a_write && allow;
  assign b_men = (b_read || b_write) && allow;
  assign b_ren = b_read && allow;
  assign b_wen = b_write && allow;

  // BIST ACCESS

  logic in_range;
  logic op_access;
  logic op_on_a;
  logic op_on_b;

  // A 256-word macro skips the upper half of the broadcast address range.
  assign in_range  = (ADDR_WIDTH == 9) || !op_addr[8];
  assign op_access = (op_read || op_write) && in_range && allow;
  assign op_on_a   = op_access && !op_port_b;
  assign op_on_b   = op_access && op_port_b && TWO_PORT;

  assign a_bist_men = op_on_a;
  assign a_bist_ren = op_on_a && op_read;
  assign a_bist_wen = op_on_a && op_write;
  assign b_bist_men = op_on_b;
  assign b_bist_ren = op_on_b && op_read;
  assign b_bist_wen = op_on_b && op_write;

  assign macro_bist_addr = op_addr[ADDR_WIDTH-1:0];
  assign macro_bist_din  = {WIDTH{op_data}};

  // COMPARE PIPELINE
  // A read presented in cycle t reaches the read register in cycle t+2.

  logic read_issued;
  logic check_1;
  logic check_2;
  logic expect_1;
  logic expect_2;
  logic mismatch;

  assign read_issued = op_read && (op_on_a || op_on_b) && macro_bist_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_1     <= 1'b0;
      check_2     <= 1'b0;
      read_port_b <= 1'b0;
    end else begin
      check_1     <= read_issued;
      check_2     <= check_1;
      read_port_b <= op_port_b && TWO_PORT;
    end
  end

  always_ff @(posedge clk) begin
    expect_1 <= op_data;
    expect_2 <= expect_1;
  end

  assign mismatch = |(read_data ^ {WIDTH{expect_2}});

  // FAIL FLAG
  // Cleared while the collar enters BIST mode, kept after the run so that the
  // controller can collect it.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (mode_request && !bist_enable) begin
      bist_fail <= 1'b0;
    end else if (check_2 && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
