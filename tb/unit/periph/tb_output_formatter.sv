`timescale 1ns/1ps
module tb_output_formatter;

  localparam int BITS = 4096;
  localparam int BYTES = 512;
  localparam int READ_LATENCY = 4;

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

  // DEVICE UNDER TEST
  logic        decode_done = 1'b0;
  logic [19:0] done_stamp = '0;
  logic [19:0] timestamp;
  logic        output_busy;
  logic        fmt_rd_en;
  logic [1:0]  fmt_rd_bank;
  logic [8:0]  fmt_rd_addr;
  logic [31:0] fmt_rd_data;
  logic        out_clk;
  logic [7:0]  out_data;
  logic        out_valid, out_last, out_crc_ok;
  logic        frame_sent, crc_error, latency_valid;
  logic [15:0] latency_cycles;

  output_formatter dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .decode_done    (decode_done),
    .done_stamp     (done_stamp),
    .timestamp      (timestamp),
    .output_busy    (output_busy),
    .fmt_rd_en      (fmt_rd_en),
    .fmt_rd_bank    (fmt_rd_bank),
    .fmt_rd_addr    (fmt_rd_addr),
    .fmt_rd_data    (fmt_rd_data),
    .out_clk        (out_clk),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .out_crc_ok     (out_crc_ok),
    .frame_sent     (frame_sent),
    .crc_error      (crc_error),
    .latency_cycles (latency_cycles),
    .latency_valid  (latency_valid)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // TIMESTAMP
  bit          load_timestamp = 1'b0;
  logic [19:0] timestamp_value = '0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timestamp <= '0;
    end else if (load_timestamp) begin
      timestamp <= timestamp_value;
    end else begin
      timestamp <= timestamp + 20'd1;
    end
  end

  // BANK READ MODEL
  // Read data appears exactly four cycles after fmt_rd_en and is random
  // garbage in every other cycle.
  logic [31:0] banks [4][512];
  logic        read_valid_pipe [READ_LATENCY-1];
  logic [10:0] read_address_pipe [READ_LATENCY-1];

  always @(posedge clk) begin
    read_valid_pipe[0] <= fmt_rd_en;
    read_address_pipe[0] <= {fmt_rd_bank, fmt_rd_addr};
    for (int stage = 1; stage < READ_LATENCY - 1; stage++) begin
      read_valid_pipe[stage] <= read_valid_pipe[stage-1];
      read_address_pipe[stage] <= read_address_pipe[stage-1];
    end
    if (read_valid_pipe[READ_LATENCY-2]) begin
      fmt_rd_data <= banks[read_address_pipe[READ_LATENCY-2][10:9]][read_address_pipe[READ_LATENCY-2][8:0]];
    end else begin
      fmt_rd_data <= $urandom;
    end
  end

  // FRAME GENERATION
  logic [7:0] expected_bytes [BYTES];
  bit         expected_crc_ok;

  function automatic logic [15:0] crc_bit(input logic [15:0] crc, input logic value);
    logic feedback;
    feedback = crc[15] ^ value;
    return {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
  endfunction

  // Payload and CRC as the decoding part of the specification defines
  // them, written with garbage in every bit but 24 and 25.
  task automatic load_frame(input bit corrupt);
    logic        bits [BITS];
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int index = 0; index < BITS - 16; index++) begin
      bits[index] = 1'($urandom);
      crc = crc_bit(crc, bits[index]);
    end
    for (int index = 0; index < 16; index++) begin
      bits[BITS - 16 + index] = crc[15 - index];
    end
    if (corrupt) begin
      int position;
      position = $urandom_range(0, BITS - 1);
      bits[position] = ~bits[position];
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = 0; word < 512; word++) begin
        banks[bank][word] = $urandom;
        banks[bank][word][24] = bits[1024*bank + 2*word];
        banks[bank][word][25] = bits[1024*bank + 2*word + 1];
      end
    end
    for (int index = 0; index < BYTES; index++) begin
      for (int position = 0; position < 8; position++) begin
        expected_bytes[index][7 - position] = bits[8*index + position];
      end
    end
    expected_crc_ok = !corrupt;
  endtask

  // OUT_CLK AND BUS TIMING
  logic [2:0] out_clk_history;
  logic [10:0] bus_previous;
  int          level_cycles;
  int          cycles_since_reset;

  bit          out_clk_started;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_since_reset <= 0;
      level_cycles <= 0;
      out_clk_started <= 1'b0;
      out_clk_history <= '0;
    end else begin
      cycles_since_reset <= cycles_since_reset + 1;
      out_clk_history <= {out_clk_history[1:0], out_clk};
      bus_previous <= {out_data, out_valid, out_last, out_crc_ok};
      if (out_clk != out_clk_history[0]) begin
        check(!out_clk_started || level_cycles == 1, "out_clk level did not last two cycles");
        out_clk_started <= 1'b1;
        level_cycles <= 0;
      end else begin
        level_cycles <= level_cycles + 1;
      end
      check(cycles_since_reset < 4 || out_clk_started, "out_clk does not run after reset");
      if (cycles_since_reset > 3 && {out_data, out_valid, out_last, out_crc_ok} != bus_previous) begin
        check(out_clk_history[0] && !out_clk_history[1], "bus changed other than one cycle after out_clk rose");
      end
      if (fmt_rd_en) begin
        check(output_busy, "reading banks without output_busy");
      end
    end
  end

  // BOARD RECEIVER
  int byte_index = 0;
  int frames_received = 0;

  always @(posedge out_clk) begin
    if (out_valid) begin
      check(byte_index < BYTES, "more than 512 bytes in a frame");
      check(out_data == expected_bytes[byte_index % BYTES],
            $sformatf("byte %0d is %02x, expected %02x", byte_index, out_data, expected_bytes[byte_index % BYTES]));
      check(out_last == (byte_index == BYTES - 1), $sformatf("out_last wrong at byte %0d", byte_index));
      check(out_crc_ok == (byte_index == BYTES - 1 && expected_crc_ok), $sformatf("out_crc_ok wrong at byte %0d", byte_index));
      byte_index++;
      if (byte_index == BYTES) begin
        frames_received++;
        byte_index = 0;
      end
    end else begin
      check(out_data == 8'h00 && !out_last && !out_crc_ok, "bus not zero between frames");
      check(byte_index == 0, $sformatf("gap after byte %0d", byte_index));
    end
  end

  // EVENTS AND LATENCY
  logic [19:0] frame_stamp = '0;
  int          frames_sent = 0;
  int          crc_errors = 0;
  int          done_cycle;
  int          cycle = 0;
  logic [19:0] launch_stamp;
  logic        out_last_previous = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    out_last_previous <= out_last;
    if (rst_n) begin
      if (decode_done) begin
        done_cycle = cycle;
        check(output_busy, "output_busy low in the decode_done cycle");
      end
      if (out_last && !out_last_previous) begin
        launch_stamp = timestamp - 20'd1;
        check(cycle - done_cycle <= 2048 + 12, $sformatf("last byte %0d cycles after decode_done", cycle - done_cycle));
      end
      if (frame_sent) begin
        frames_sent++;
        check(!output_busy, "output_busy still high after the last byte");
      end
      if (crc_error) begin
        crc_errors++;
        check(frame_sent, "crc_error without frame_sent");
      end
      check(latency_valid == frame_sent, "latency_valid apart from frame_sent");
      if (latency_valid) begin
        logic [19:0] elapsed;
        elapsed = launch_stamp - frame_stamp;
        check(latency_cycles == ((elapsed > 20'd65535) ? 16'hFFFF : elapsed[15:0]),
              $sformatf("latency %0d, expected %0d", latency_cycles, elapsed));
      end
    end
  end

  // STIMULUS
  task automatic pulse_decode_done(input logic [19:0] stamp);
    @(posedge clk);
    #1ns;
    decode_done = 1'b1;
    done_stamp = stamp;
    frame_stamp = stamp;
    @(posedge clk);
    #1ns;
    decode_done = 1'b0;
    // done_stamp is only taken with decode_done.
    done_stamp = 20'($urandom);
  endtask

  task automatic wait_frame_sent(input int count);
    int cycles;
    cycles = 0;
    while (frames_sent < count && cycles < 5000) begin
      @(posedge clk);
      cycles++;
    end
    check(frames_sent >= count, $sformatf("frame %0d not sent", count));
    // Let the receiver take the last byte at the next out_clk edge.
    repeat (8) @(posedge clk);
  endtask

  int frame_count = 0;
  int crc_count = 0;

  initial begin
    #100ns;
    rst_raw_n = 1'b1;
    repeat (20) @(posedge clk);

    // Good and bad frames, with decode_done at each phase of out_clk.
    for (int phase = 0; phase < 4; phase++) begin
      $display("TEST frame at phase %0d", phase);
      load_frame(phase == 2);
      repeat (phase) @(posedge clk);
      pulse_decode_done(timestamp - 20'd19850);
      frame_count++;
      crc_count += (phase == 2);
      wait_frame_sent(frame_count);
      repeat (30) @(posedge clk);
      check(crc_errors == crc_count, "CRC error count wrong");
      check(frames_received == frame_count, "frame not received whole");
    end

    // Latency saturates at 65,535 and wraps with the timestamp.
    $display("TEST latency saturation");
    load_frame(1'b0);
    pulse_decode_done(timestamp - 20'd70000);
    frame_count++;
    wait_frame_sent(frame_count);

    $display("TEST timestamp wrap");
    @(posedge clk);
    #1ns;
    load_timestamp = 1'b1;
    timestamp_value = 20'hFFE00;
    @(posedge clk);
    #1ns;
    load_timestamp = 1'b0;
    load_frame(1'b0);
    pulse_decode_done(20'hFFC00);
    frame_count++;
    wait_frame_sent(frame_count);

    // rst_n alone in mid-frame stops the output at once. A decode_done in
    // the first cycle after the reset ends sends a whole frame.
    $display("TEST reset in mid-frame");
    load_frame(1'b0);
    pulse_decode_done(timestamp);
    wait (byte_index == 100);
    #3ns;
    rst_raw_n = 1'b0;
    #0.1ns;
    check(!out_clk && !out_valid && !out_last && !out_crc_ok && out_data == 8'h00, "bus not cleared at once by rst_n");
    check(!fmt_rd_en && !output_busy, "reads not stopped by rst_n");
    byte_index = 0;
    #200ns;
    check(!out_clk, "out_clk ran during reset");
    rst_raw_n = 1'b1;
    @(posedge rst_n);
    #1ns;
    decode_done = 1'b1;
    done_stamp = 20'd0;
    frame_stamp = 20'd0;
    @(posedge clk);
    #1ns;
    decode_done = 1'b0;
    wait_frame_sent(frame_count + 1);
    check(frames_sent == frame_count + 1, "interrupted frame was reported as sent");
    frame_count++;
    repeat (30) @(posedge clk);
    check(frames_received == frame_count, "frames received differ from frames sent");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
