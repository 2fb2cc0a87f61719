module channel_memory_model (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic [63:0] words [512];
  logic [63:0] read_stage;
  logic        read_pending;

  initial begin
    for (int index = 0; index < 512; index++) begin
      words[index] = '0;
    end
    read_pending = 1'b0;
    rdata = '0;
  end

  always @(posedge clk) begin
    read_pending <= en & ~we;
    if (en && we) begin
      words[addr] <= (words[addr] & ~wmask) | (wdata & wmask);
    end
    if (en && !we) begin
      read_stage <= words[addr];
    end
    if (read_pending) begin
      rdata <= read_stage;
    end
  end

endmodule
