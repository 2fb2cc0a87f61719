// Clock-crossing FIFO with Gray-coded pointers and a flop store.
module async_fifo #(
  parameter int WIDTH = 5,
  parameter int ADDR_BITS = 3
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0]   storage [DEPTH];

  logic [ADDR_BITS:0] wr_binary;
  logic [ADDR_BITS:0] wr_binary_next;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] wr_gray_synced;
  logic               wr_push;

  logic [ADDR_BITS:0] rd_binary;
  logic [ADDR_BITS:0] rd_binary_next;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_gray_synced;
  logic               rd_pop;

  // WRITE SIDE
  assign wr_push = wr_en & ~wr_full;
  assign wr_binary_next = wr_binary + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      storage[wr_binary[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // Full when the pointers differ in exactly the two top Gray bits.
  assign wr_full = (wr_gray == {~rd_gray_synced[ADDR_BITS:ADDR_BITS-1], rd_gray_synced[ADDR_BITS-2:0]});

  for (genvar index = 0; index <= ADDR_BITS; index++) begin : g_rd_gray_sync
    sync_2ff u_sync (
      .clk      (wr_clk),
      .rst_n    (wr_rst_n),
      .data_in  (rd_gray[index]),
      .data_out (rd_gray_synced[index])
    );
  end

  // READ SIDE
  assign rd_empty = (rd_gray == wr_gray_synced);
  assign rd_pop = rd_en & ~rd_empty;
  assign rd_binary_next = rd_binary + 1'b1;
  assign rd_data = storage[rd_binary[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  for (genvar index = 0; index <= ADDR_BITS; index++) begin : g_wr_gray_sync
    sync_2ff u_sync (
      .clk      (rd_clk),
      .rst_n    (rd_rst_n),
      .data_in  (wr_gray[index]),
      .data_out (wr_gray_synced[index])
    );
  end

  // ASSERTIONS
  no_overflow: assert property (@(posedge wr_clk) disable iff (!wr_rst_n) !(wr_en && wr_full));

endmodule
