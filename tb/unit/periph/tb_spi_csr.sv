`timescale 1ns/1ps
module tb_spi_csr;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_raw_n = 1'b0;
  logic rst_n;

  always #4.34ns clk = ~clk;

  reset_sync u_clk_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_raw_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  // DEVICES UNDER TEST
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        spi_miso_oe;
  logic [6:0]  reg_addr;
  logic        reg_wr;
  logic [15:0] reg_wdata;
  logic        reg_rd;
  logic [15:0] reg_rdata;

  logic        enable;
  logic [2:0]  iterations;
  logic        irq;
  logic        capture_busy = 1'b0;
  logic        frame_waiting = 1'b0;
  logic        decoding = 1'b0;
  logic        output_busy = 1'b0;
  logic        bist_running = 1'b0;
  logic        frame_lost = 1'b0;
  logic        short_frame = 1'b0;
  logic        frame_sent = 1'b0;
  logic        crc_error = 1'b0;
  logic [15:0] decode_cycles = '0;
  logic        decode_cycles_valid = 1'b0;
  logic [15:0] latency_cycles = '0;
  logic        latency_valid = 1'b0;
  logic [13:0] bist_result = '0;

  spi_target u_spi_target (
    .clk         (clk),
    .rst_n       (rst_n),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .spi_miso_oe (spi_miso_oe),
    .reg_addr    (reg_addr),
    .reg_wr      (reg_wr),
    .reg_wdata   (reg_wdata),
    .reg_rd      (reg_rd),
    .reg_rdata   (reg_rdata)
  );

  csr u_csr (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reg_addr            (reg_addr),
    .reg_wr              (reg_wr),
    .reg_wdata           (reg_wdata),
    .reg_rd              (reg_rd),
    .reg_rdata           (reg_rdata),
    .enable              (enable),
    .iterations          (iterations),
    .irq                 (irq),
    .capture_busy        (capture_busy),
    .frame_waiting       (frame_waiting),
    .decoding            (decoding),
    .output_busy         (output_busy),
    .bist_running        (bist_running),
    .frame_lost          (frame_lost),
    .short_frame         (short_frame),
    .frame_sent          (frame_sent),
    .crc_error           (crc_error),
    .decode_cycles       (decode_cycles),
    .decode_cycles_valid (decode_cycles_valid),
    .latency_cycles      (latency_cycles),
    .latency_valid       (latency_valid),
    .bist_result         (bist_result)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // REGISTER MODEL
  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CTRL = 7'h01;
  localparam logic [6:0] STATUS = 7'h02;
  localparam logic [6:0] IRQ_STATUS = 7'h03;
  localparam logic [6:0] IRQ_ENABLE = 7'h04;
  localparam logic [6:0] FRAMES = 7'h05;
  localparam logic [6:0] CRC_ERRORS = 7'h06;
  localparam logic [6:0] LOST_FRAMES = 7'h07;
  localparam logic [6:0] DECODE_CYCLES = 7'h08;
  localparam logic [6:0] LATENCY_CYCLES = 7'h09;
  localparam logic [6:0] BIST_RESULT = 7'h0A;
  localparam logic [6:0] REVISION = 7'h0B;

  logic        model_enable;
  logic [2:0]  model_iterations;
  logic [4:0]  model_irq_status;
  logic [4:0]  model_irq_enable;
  logic [15:0] model_frames;
  logic [15:0] model_crc_errors;
  logic [15:0] model_lost_frames;
  logic [15:0] model_decode_cycles;
  logic [15:0] model_latency_cycles;
  logic        model_bist_done;
  bit          write_expected = 1'b0;
  logic [6:0]  expected_address;
  logic [15:0] expected_data;

  task automatic model_reset();
    model_enable = 1'b0;
    model_iterations = 3'd6;
    model_irq_status = '0;
    model_irq_enable = '0;
    model_frames = '0;
    model_crc_errors = '0;
    model_lost_frames = '0;
    model_decode_cycles = '0;
    model_latency_cycles = '0;
    model_bist_done = 1'b0;
  endtask

  task automatic model_write(input logic [6:0] address, input logic [15:0] data);
    case (address)
      CTRL: begin
        model_enable = data[0];
        if (data[3:1] != 3'd0 && data[3:1] != 3'd7) begin
          model_iterations = data[3:1];
        end
      end
      IRQ_STATUS: model_irq_status = model_irq_status & ~data[4:0];
      IRQ_ENABLE: model_irq_enable = data[4:0];
      default: ;
    endcase
  endtask

  function automatic logic [15:0] model_read(input logic [6:0] address);
    case (address)
      ID:             return 16'h5CCC;
      CTRL:           return {12'd0, model_iterations, model_enable};
      STATUS:         return {11'd0, bist_running, output_busy, decoding, frame_waiting, capture_busy};
      IRQ_STATUS:     return {11'd0, model_irq_status};
      IRQ_ENABLE:     return {11'd0, model_irq_enable};
      FRAMES:         return model_frames;
      CRC_ERRORS:     return model_crc_errors;
      LOST_FRAMES:    return model_lost_frames;
      DECODE_CYCLES:  return model_decode_cycles;
      LATENCY_CYCLES: return model_latency_cycles;
      BIST_RESULT:    return {2'd0, bist_result};
      REVISION:       return 16'h0003;
      default:        return 16'h0000;
    endcase
  endfunction

  // The model steps once a cycle on the same inputs as the CSR, with the
  // write that the current transfer is expected to make.
  always @(posedge clk) begin
    if (rst_n) begin
      check(enable == model_enable && iterations == model_iterations, "CTRL outputs differ from the model");
      check(irq == |(model_irq_status & model_irq_enable), "irq differs from the model");
      if (reg_wr) begin
        check(write_expected, "register write without a transfer that makes one");
        check(reg_addr == expected_address && reg_wdata == expected_data, "write carries the wrong address or data");
        model_write(expected_address, expected_data);
        write_expected = 1'b0;
      end
      model_irq_status = model_irq_status | {bist_result[10] & ~model_bist_done, short_frame, frame_lost, crc_error, frame_sent};
      model_bist_done = bist_result[10];
      model_frames = model_frames + 16'(frame_sent);
      model_crc_errors = model_crc_errors + 16'(crc_error);
      model_lost_frames = model_lost_frames + 16'(frame_lost | short_frame);
      if (decode_cycles_valid) begin
        model_decode_cycles = decode_cycles;
      end
      if (latency_valid) begin
        model_latency_cycles = latency_cycles;
      end
    end else begin
      check(!irq, "irq high during reset");
    end
  end

  // MISO DRIVER RULES
  always @(spi_cs_n or spi_miso_oe or rst_n) begin
    #10ps;
    if (spi_miso_oe) begin
      check(!spi_cs_n && rst_n, "spi_miso driven while deselected or in reset");
    end
  end

  // SPI MASTER
  // Mode 0 at 10 MHz with the specification's minimum select timing. MISO
  // is checked at 40 ns after each falling edge and again at the next
  // rising edge.
  localparam realtime HALF = 50ns;

  task automatic spi_transfer(input logic write, input logic [6:0] address, input logic [15:0] data,
                              output logic [15:0] read_data, input int bits = 24, input bit expect_driven = 1'b1);
    logic [23:0] frame;
    logic        early_sample;
    frame = {write, address, data};
    read_data = '0;
    spi_cs_n = 1'b0;
    spi_mosi = frame[23];
    #HALF;
    for (int index = 0; index < bits; index++) begin
      spi_sclk = 1'b1;
      if (expect_driven) begin
        check(spi_miso_oe, "spi_miso not driven during a transfer");
      end
      if (index < 8 || write) begin
        check(!spi_miso || !spi_miso_oe, $sformatf("spi_miso high at bit %0d of a header or a write", index));
      end else if (index < 24) begin
        check(spi_miso == early_sample, "spi_miso changed later than 40 ns after the falling edge");
        read_data[23 - index] = spi_miso;
      end
      #HALF;
      spi_sclk = 1'b0;
      spi_mosi = (index + 1 < 24) ? frame[22 - index] : 1'($urandom);
      #40ns;
      early_sample = spi_miso;
      #(HALF - 40ns);
    end
    spi_cs_n = 1'b1;
    #(2 * HALF);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] data, input int bits = 24);
    logic [15:0] unused;
    write_expected = 1'b1;
    expected_address = address;
    expected_data = data;
    spi_transfer(1'b1, address, data, unused, bits);
    check(!write_expected, $sformatf("write of %04x to address %02x was not made", data, address));
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] data);
    spi_transfer(1'b0, address, 16'($urandom), data);
  endtask

  task automatic expect_register(input logic [6:0] address);
    logic [15:0] value;
    read_register(address, value);
    check(value == model_read(address), $sformatf("address %02x reads %04x, expected %04x", address, value, model_read(address)));
  endtask

  task automatic expect_all_registers();
    for (int address = 0; address < 128; address++) begin
      expect_register(7'(address));
    end
  endtask

  // EVENT STIMULUS
  task automatic pulse_events(input bit sent, input bit crc, input bit lost, input bit short_cut);
    @(posedge clk);
    #1ns;
    frame_sent = sent;
    crc_error = crc;
    frame_lost = lost;
    short_frame = short_cut;
    @(posedge clk);
    #1ns;
    frame_sent = 1'b0;
    crc_error = 1'b0;
    frame_lost = 1'b0;
    short_frame = 1'b0;
  endtask

  task automatic set_bist_result(input logic [13:0] value);
    @(posedge clk);
    #1ns;
    bist_result = value;
  endtask

  // An event in the same cycle as a clearing write to its bit leaves it set,
  // while the other bits of the write are cleared.
  task automatic clear_against_event(input int event_bit);
    logic [15:0] value;
    fork
      write_register(IRQ_STATUS, 16'h001F);
      begin
        @(posedge reg_wr);
        #1ns;
        case (event_bit)
          0: frame_sent = 1'b1;
          1: crc_error = 1'b1;
          2: frame_lost = 1'b1;
          default: short_frame = 1'b1;
        endcase
        @(posedge clk);
        #1ns;
        frame_sent = 1'b0;
        crc_error = 1'b0;
        frame_lost = 1'b0;
        short_frame = 1'b0;
      end
    join
    read_register(IRQ_STATUS, value);
    check(value == 16'(1 << event_bit), $sformatf("IRQ_STATUS %04x after clearing against event %0d", value, event_bit));
  endtask

  task automatic apply_reset();
    rst_raw_n = 1'b0;
    #0.1ns;
    check(!spi_miso_oe && !irq, "outputs not released at once by rst_n");
    #200ns;
    model_reset();
    rst_raw_n = 1'b1;
  endtask

  // TESTS
  logic [15:0] value;
  logic [15:0] data;

  initial begin
    model_reset();
    #300ns;
    rst_raw_n = 1'b1;
    #500ns;

    $display("TEST reset values");
    expect_all_registers();

    $display("TEST writes to every address");
    for (int pattern = 0; pattern < 3; pattern++) begin
      data = (pattern == 0) ? 16'hFFFF : (pattern == 1) ? 16'h0000 : 16'($urandom);
      for (int address = 0; address < 128; address++) begin
        write_register(7'(address), data ^ 16'(address));
      end
      expect_all_registers();
    end

    $display("TEST iterations field");
    for (int count = 0; count < 8; count++) begin
      write_register(CTRL, 16'({count[2:0], 1'b1}));
      expect_register(CTRL);
    end

    $display("TEST status inputs");
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      {bist_running, output_busy, decoding, frame_waiting, capture_busy} = 5'(1 << bit_index);
      expect_register(STATUS);
    end
    {bist_running, output_busy, decoding, frame_waiting, capture_busy} = '0;

    $display("TEST events, interrupt and clearing");
    write_register(IRQ_ENABLE, 16'h001F);
    pulse_events(1'b1, 1'b0, 1'b0, 1'b0);
    pulse_events(1'b1, 1'b1, 1'b0, 1'b0);
    pulse_events(1'b0, 1'b0, 1'b1, 1'b0);
    pulse_events(1'b0, 1'b0, 1'b0, 1'b1);
    set_bist_result(14'h2000);
    set_bist_result(14'h0403);
    set_bist_result(14'h0407);
    expect_all_registers();
    check(irq, "irq low with enabled events");
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      write_register(IRQ_ENABLE, 16'(1 << bit_index));
      check(irq, "irq low with one enabled event");
      write_register(IRQ_STATUS, 16'(1 << bit_index));
      check(!irq, "irq high after its bit was cleared");
      expect_register(IRQ_STATUS);
    end
    set_bist_result(14'h2000);
    expect_register(BIST_RESULT);
    set_bist_result(14'h0400);
    expect_register(IRQ_STATUS);
    for (int trial = 0; trial < 4; trial++) begin
      set_bist_result(14'($urandom) & 14'h3BFF);
      expect_register(BIST_RESULT);
    end

    $display("TEST clear against event");
    write_register(IRQ_ENABLE, 16'h001F);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      pulse_events(1'b1, 1'b1, 1'b1, 1'b0);
      pulse_events(1'b0, 1'b0, 1'b0, 1'b1);
      clear_against_event(bit_index);
      check(irq, "irq low with an event kept against a clear");
    end
    write_register(IRQ_STATUS, 16'h001F);

    $display("TEST measurements");
    @(posedge clk);
    #1ns;
    decode_cycles = 16'd19850;
    decode_cycles_valid = 1'b1;
    latency_cycles = 16'd21950;
    latency_valid = 1'b1;
    @(posedge clk);
    #1ns;
    decode_cycles_valid = 1'b0;
    latency_valid = 1'b0;
    decode_cycles = 16'd1;
    latency_cycles = 16'd2;
    expect_all_registers();

    $display("TEST counters wrap");
    @(posedge clk);
    #1ns;
    frame_sent = 1'b1;
    crc_error = 1'b1;
    repeat (65536) @(posedge clk);
    #1ns;
    frame_sent = 1'b0;
    crc_error = 1'b0;
    frame_lost = 1'b1;
    repeat (65535) @(posedge clk);
    #1ns;
    frame_lost = 1'b0;
    expect_all_registers();

    $display("TEST enable seen before the write");
    write_register(CTRL, 16'h0004);
    fork
      write_register(CTRL, 16'h0005);
      begin
        @(posedge reg_wr);
        check(!enable, "enable changed in the cycle of its write");
        @(posedge clk);
        #1ns;
        check(enable, "enable not set the cycle after its write");
      end
    join

    $display("TEST transfers cut short and overlong");
    spi_transfer(1'b1, CTRL, 16'h0002, value, 23);
    spi_transfer(1'b1, CTRL, 16'h0002, value, 8);
    spi_transfer(1'b0, ID, 16'h0000, value, 12);
    expect_all_registers();
    write_register(CTRL, 16'h0008, 60);
    expect_all_registers();
    spi_transfer(1'b0, ID, 16'h0000, value, 60);
    check(value == 16'h5CCC, "overlong read gave the wrong data");

    $display("TEST reset in mid-transfer");
    write_register(IRQ_ENABLE, 16'h0001);
    pulse_events(1'b1, 1'b0, 1'b0, 1'b0);
    check(irq, "irq low before the reset");
    fork
      spi_transfer(1'b1, CTRL, 16'h000B, value, 24, 1'b0);
      begin
        #(HALF * 30);
        apply_reset();
      end
    join
    check(enable == 1'b0, "write finished across a reset");
    expect_all_registers();

    // The clk phase at the release changes from trial to trial.
    $display("TEST select falling 50 and 75 ns after reset");
    for (int trial = 0; trial < 8; trial++) begin
      #(1us + $urandom_range(0, 8680) * 1ps);
      apply_reset();
      #((trial < 4) ? 50ns : 75ns);
      spi_transfer(1'b1, CTRL, 16'h0009, value, 24, 1'b0);
      check(enable == 1'b0, "transfer whose select fell within 75 ns of reset was taken");
      expect_register(CTRL);
    end

    $display("TEST select falling 100 ns after reset");
    for (int trial = 0; trial < 8; trial++) begin
      #(1us + $urandom_range(0, 8680) * 1ps);
      apply_reset();
      #100ns;
      write_register(CTRL, 16'h0009);
      expect_register(CTRL);
    end

    $display("TEST event in the first cycle after reset");
    #1us;
    rst_raw_n = 1'b0;
    #200ns;
    model_reset();
    rst_raw_n = 1'b1;
    @(posedge rst_n);
    #1ns;
    frame_sent = 1'b1;
    @(posedge clk);
    #1ns;
    frame_sent = 1'b0;
    #200ns;
    check(model_frames == 16'd1, "event in the first cycle after reset not seen by the model");
    expect_all_registers();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
