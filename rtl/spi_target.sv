// SPI mode 0 target, oversampled by clk, with a 24-bit register transfer.
module spi_target (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,

  output logic [6:0]  reg_addr,
  output logic        reg_wr,
  output logic [15:0] reg_wdata,
  output logic        reg_rd,
  input  logic [15:0] reg_rdata
);

  // The target arms on the select synchronizer's value nine cycles after the
  // domain leaves reset. With the two or three edges of the reset
  // synchronizer, that value is a pin sample taken 78 to 96 ns after rst_n
  // rose. A select that falls from 100 ns on is therefore taken, and one that
  // fell within 78 ns is ignored until it rises again.
  localparam logic [3:0] SETTLE_CYCLES = 4'd9;

  // INPUT SYNCHRONIZERS
  logic sclk_synced;
  logic cs_n_synced;
  logic mosi_synced;
  logic sclk_previous;
  logic sclk_rise;
  logic sclk_fall;

  sync_2ff u_sclk_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (spi_sclk),
    .data_out (sclk_synced)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_cs_n_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (spi_cs_n),
    .data_out (cs_n_synced)
  );

  sync_2ff u_mosi_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (spi_mosi),
    .data_out (mosi_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_previous <= 1'b0;
    end else begin
      sclk_previous <= sclk_synced;
    end
  end

  assign sclk_rise = sclk_synced & ~sclk_previous;
  assign sclk_fall = ~sclk_synced & sclk_previous;

  // ARMING AFTER RESET
  logic [3:0] settle_count;
  logic       armed;
  logic       selected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
      armed <= 1'b0;
    end else begin
      if (settle_count != SETTLE_CYCLES) begin
        settle_count <= settle_count + 1'b1;
      end

      if (settle_count == SETTLE_CYCLES && cs_n_synced) begin
        armed <= 1'b1;
      end
    end
  end

  assign selected = armed & ~cs_n_synced;

  // RECEIVE
  logic [4:0]  bit_count;
  logic [15:0] shift_in;
  logic        write_transfer;
  logic        header_done;
  logic        data_done;

  assign header_done = selected & sclk_rise & (bit_count == 5'd7);
  assign data_done = selected & sclk_rise & (bit_count == 5'd23);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count <= '0;
    end else if (!selected) begin
      bit_count <= '0;
    end else if (sclk_rise && bit_count != 5'd24) begin
      bit_count <= bit_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (selected && sclk_rise) begin
      shift_in <= {shift_in[14:0], mosi_synced};
    end
  end

  // The first bit (read/write) sits in shift_in[6] at the eighth rising edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_addr <= '0;
      write_transfer <= 1'b0;
    end else if (header_done) begin
      reg_addr <= {shift_in[5:0], mosi_synced};
      write_transfer <= shift_in[6];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rd <= 1'b0;
      reg_wr <= 1'b0;
    end else begin
      reg_rd <= header_done & ~shift_in[6];
      reg_wr <= data_done & write_transfer;
    end
  end

  assign reg_wdata = shift_in;

  // TRANSMIT
  // shift_out is zero until the read data loads at the eighth rising edge,
  // so the header bits go out as 0.
  logic [15:0] shift_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_out <= '0;
      spi_miso <= 1'b0;
    end else if (!selected) begin
      shift_out <= '0;
      spi_miso <= 1'b0;
    end else if (reg_rd) begin
      shift_out <= reg_rdata;
    end else if (sclk_fall) begin
      spi_miso <= shift_out[15];
      shift_out <= {shift_out[14:0], 1'b0};
    end
  end

  // The raw select turns the driver off at once when spi_cs_n rises.
  assign spi_miso_oe = ~spi_cs_n & selected;

  // ASSERTIONS
  read_before_falling_edge: assert property (@(posedge clk) disable iff (!rst_n) !reg_rd || !sclk_fall);

endmodule
