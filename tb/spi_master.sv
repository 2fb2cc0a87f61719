// SPI mode 0 master at 10 MHz that also checks when spi_miso is driven.
module spi_master (
  input  wire  rst_n,
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  wire  spi_miso,
  output logic miso_probe
);

  import bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real HALF_PERIOD_NS = 50.0;    // 10 MHz, 50 ns high and low
  localparam real SELECT_LEAD_NS = 50.0;    // spi_cs_n low to first rising edge
  localparam real SELECT_LAG_NS  = 50.0;    // last falling edge to spi_cs_n high
  localparam real DESELECT_NS    = 100.0;   // spi_cs_n high between transfers
  localparam real RESET_GAP_NS   = 100.0;   // rst_n high to spi_cs_n low

  localparam logic PROBE_REST = 1'b0;

  bit  busy;
  bit  probing;
  bit  armed;                    // set once rst_n has been low
  real select_rise_time = -1000.0;
  real reset_rise_time = -1000.0;
  int  transfers;

  initial begin
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    miso_probe = PROBE_REST;
  end

  always @(posedge rst_n) begin
    reset_rise_time = $realtime;
  end

  // Before the first reset the pin may hold anything.
  initial begin
    #0.5;
    wait (rst_n === 1'b0);
    armed = 1'b1;
  end

  // HIGH IMPEDANCE PROBE
  // A weak driver on the pin is pulled both ways. A pin that follows it is
  // undriven.
  task automatic probe(output bit driven, output logic level);
    logic high_read;
    logic low_read;

    probing = 1'b1;
    miso_probe = 1'b1;
    #0.001;
    high_read = spi_miso;
    miso_probe = 1'b0;
    #0.001;
    low_read = spi_miso;
    miso_probe = PROBE_REST;
    #0.001;
    probing = 1'b0;

    driven = (high_read == low_read);
    level = low_read;
  endtask

  task automatic expect_released(input string when);
    bit   driven;
    logic level;

    if (!armed) begin
      return;
    end
    probe(driven, level);
    if (driven) begin
      fail($sformatf("spi_miso driven to %b %s", level, when));
    end
  endtask

  always @(posedge spi_cs_n) begin
    #1;
    if (spi_cs_n) begin
      expect_released("1 ns after spi_cs_n rose");
    end
  end

  always @(negedge rst_n) begin
    #1;
    if (!rst_n) begin
      expect_released("1 ns after rst_n fell");
    end
  end

  // Background look at the pin while it must be released.
  initial begin
    forever begin
      #(1733.0);
      if ((spi_cs_n || !rst_n) && !probing) begin
        expect_released(spi_cs_n ? "while spi_cs_n is high" : "while rst_n is low");
      end
    end
  end

  // TRANSFERS
  // bits below 24 cut the transfer short. With timed set, the 24th rising
  // edge falls at edge_time. With early set, spi_cs_n may fall less than
  // 100 ns after rst_n rises.
  task automatic transfer(input logic write, input logic [6:0] address, input logic [15:0] data,
                          input int bits, input bit early, input bit timed, input real edge_time,
                          output logic [15:0] read_data);
    logic [23:0] outgoing;
    logic        sample;
    bit          driven;
    bit          checking;
    real         start_time;

    // A caller may start right at the release of rst_n. The 1 ps lets the
    // release time be taken first.
    #0.001;
    wait (!busy);
    busy = 1'b1;
    outgoing = {write, address, data};
    read_data = 16'h0000;

    if (timed) begin
      start_time = edge_time - SELECT_LEAD_NS - 23.0 * 2.0 * HALF_PERIOD_NS;
      if (start_time < $realtime - 0.001) begin
        fail($sformatf("timed SPI transfer asked to start in the past (%0.3f ns)", start_time));
      end else if (start_time > $realtime + 0.001) begin
        #(start_time - $realtime);
      end
    end else begin
      // Times are compared 1 ps short, so that rounding never leaves a zero
      // wait in the loop.
      while ($realtime < select_rise_time + DESELECT_NS - 0.001
             || (!early && (!rst_n || $realtime < reset_rise_time + RESET_GAP_NS - 0.001))) begin
        if (!rst_n) begin
          @(posedge rst_n);
        end else if ($realtime < select_rise_time + DESELECT_NS - 0.001) begin
          #(select_rise_time + DESELECT_NS - $realtime);
        end else begin
          #(reset_rise_time + RESET_GAP_NS - $realtime);
        end
      end
    end

    // The transfer is checked only when the target must accept it.
    checking = rst_n && $realtime >= reset_rise_time + RESET_GAP_NS - 0.001;

    spi_cs_n = 1'b0;
    spi_mosi = outgoing[23];
    #(SELECT_LEAD_NS);

    for (int index = 0; index < bits; index++) begin
      spi_sclk = 1'b1;
      if (checking) begin
        probe(driven, sample);
        if (!driven) begin
          fail($sformatf("spi_miso undriven at rising edge %0d of a transfer", index + 1));
        end
        if (index < 8 && sample !== 1'b0) begin
          fail($sformatf("spi_miso %b at rising edge %0d, expected 0 in the first eight bits", sample, index + 1));
        end
      end else begin
        sample = spi_miso;
      end
      if (index >= 8 && index < 24) begin
        read_data[23 - index] = sample;
      end

      #(HALF_PERIOD_NS - (checking ? 0.003 : 0.0));
      spi_sclk = 1'b0;
      if (index + 1 < bits) begin
        spi_mosi = index + 1 < 24 ? outgoing[22 - index] : 1'($urandom);
        #(HALF_PERIOD_NS);
      end
    end

    #(SELECT_LAG_NS);
    spi_cs_n = 1'b1;
    select_rise_time = $realtime;
    spi_mosi = 1'b0;
    transfers++;
    busy = 1'b0;
  endtask

  task automatic write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    transfer(1'b1, address, data, 24, 1'b0, 1'b0, 0.0, ignored);
  endtask

  task automatic read(input logic [6:0] address, output logic [15:0] data);
    transfer(1'b0, address, 16'h0000, 24, 1'b0, 1'b0, 0.0, data);
  endtask

  task automatic write_timed(input logic [6:0] address, input logic [15:0] data, input real edge_time);
    logic [15:0] ignored;
    transfer(1'b1, address, data, 24, 1'b0, 1'b1, edge_time, ignored);
  endtask

  // Random levels on the three inputs, ending deselected.
  task automatic random_activity(input real duration_ns);
    real end_time;
    real step_ns;

    wait (!busy);
    busy = 1'b1;
    end_time = $realtime + duration_ns;
    forever begin
      step_ns = $urandom_range(200000, 20000) / 1000.0;
      if ($realtime + step_ns >= end_time) begin
        break;
      end
      #(step_ns);
      spi_sclk = 1'($urandom);
      spi_cs_n = 1'($urandom);
      spi_mosi = 1'($urandom);
    end
    if (end_time > $realtime + 0.001) begin
      #(end_time - $realtime);
    end
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    select_rise_time = $realtime;
    spi_mosi = 1'b0;
    busy = 1'b0;
  endtask

endmodule
