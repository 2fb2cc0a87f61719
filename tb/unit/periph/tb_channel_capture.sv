`timescale 1ns/1ps
module tb_channel_capture;

  localparam int SYMBOLS = 8192;
  localparam int RING = 8;

  // CLOCKS AND RESET
  realtime clk_half = 4.34ns;
  realtime ch_half = 17.36ns;
  logic    clk = 1'b0;
  logic    ch_clk = 1'b0;
  logic    rst_raw_n = 1'b0;
  logic    rst_n;

  initial begin
    int period_ps;
    if ($value$plusargs("ch_period_ps=%d", period_ps)) begin
      ch_half = period_ps * 0.5ps;
    end
  end

  always #(clk_half) clk = ~clk;

  initial begin
    #3.1ns;
    forever #(ch_half) ch_clk = ~ch_clk;
  end

  reset_sync u_clk_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_raw_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  // DEVICE UNDER TEST
  logic [3:0]  ch_soft = '0;
  logic        ch_valid = 1'b0;
  logic        ch_sof = 1'b0;
  logic        enable = 1'b0;
  logic        bist_running = 1'b0;
  logic        ch0_en, ch0_we, ch1_en, ch1_we;
  logic [8:0]  ch0_addr, ch1_addr;
  logic [63:0] ch0_wdata, ch0_wmask, ch0_rdata, ch1_wdata, ch1_wmask, ch1_rdata;
  logic        ch_rd_en;
  logic [8:0]  ch_rd_addr;
  logic [63:0] ch_rd_data;
  logic        frame_ready;
  logic        decode_start;
  logic        decode_done;
  logic [19:0] timestamp, frame_stamp;
  logic        frame_lost, short_frame, capture_busy, frame_waiting, idle;

  channel_capture dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_raw_n     (rst_raw_n),
    .test_mode     (1'b0),
    .ch_clk        (ch_clk),
    .ch_soft       (ch_soft),
    .ch_valid      (ch_valid),
    .ch_sof        (ch_sof),
    .enable        (enable),
    .bist_running  (bist_running),
    .ch0_en        (ch0_en),
    .ch0_we        (ch0_we),
    .ch0_addr      (ch0_addr),
    .ch0_wdata     (ch0_wdata),
    .ch0_wmask     (ch0_wmask),
    .ch0_rdata     (ch0_rdata),
    .ch1_en        (ch1_en),
    .ch1_we        (ch1_we),
    .ch1_addr      (ch1_addr),
    .ch1_wdata     (ch1_wdata),
    .ch1_wmask     (ch1_wmask),
    .ch1_rdata     (ch1_rdata),
    .ch_rd_en      (ch_rd_en),
    .ch_rd_addr    (ch_rd_addr),
    .ch_rd_data    (ch_rd_data),
    .frame_ready   (frame_ready),
    .decode_start  (decode_start),
    .decode_done   (decode_done),
    .timestamp     (timestamp),
    .frame_stamp   (frame_stamp),
    .frame_lost    (frame_lost),
    .short_frame   (short_frame),
    .capture_busy  (capture_busy),
    .frame_waiting (frame_waiting),
    .idle          (idle)
  );

  channel_memory_model u_buffer0 (
    .clk   (clk),
    .en    (ch0_en),
    .we    (ch0_we),
    .addr  (ch0_addr),
    .wdata (ch0_wdata),
    .wmask (ch0_wmask),
    .rdata (ch0_rdata)
  );

  channel_memory_model u_buffer1 (
    .clk   (clk),
    .en    (ch1_en),
    .we    (ch1_we),
    .addr  (ch1_addr),
    .wdata (ch1_wdata),
    .wmask (ch1_wmask),
    .rdata (ch1_rdata)
  );

  // BOOKKEEPING
  int errors = 0;
  int completions = 0;
  int write_count = 0;
  int short_count = 0;
  int lost_count = 0;
  int symbols_sent = 0;
  int gap_percent = 0;

  logic [3:0]  expected_frames [RING][SYMBOLS];
  int          expected_head = 0;
  int          expected_tail = 0;
  logic [63:0] image [2][512];
  bit [1:0]    compare_pending = '0;
  int          ready_buffers [$];
  int          ready_stamps [$];

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endtask

  function automatic bit buffer_matches(input int buffer);
    for (int word = 0; word < 512; word++) begin
      logic [63:0] stored;
      stored = (buffer == 0) ? u_buffer0.words[word] : u_buffer1.words[word];
      if (stored !== image[buffer][word]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // WRITE AND COMPLETION MONITOR
  // A write of word 511, segment 3 is the last quarter of a frame.
  logic        decode_active = 1'b0;
  int          under_decode = 0;

  task automatic note_write(input int buffer, input logic [8:0] address, input logic [63:0] mask);
    write_count++;
    if (decode_active && buffer == under_decode) begin
      fail($sformatf("write into buffer %0d while it is decoded", buffer));
    end
    if (address == 9'd511 && mask[63]) begin
      completions++;
      if (expected_head == expected_tail) begin
        fail($sformatf("frame completed in buffer %0d without one expected", buffer));
      end else begin
        for (int word = 0; word < 512; word++) begin
          for (int segment = 0; segment < 4; segment++) begin
            for (int lane = 0; lane < 4; lane++) begin
              image[buffer][word][16*segment+4*lane +: 4] = expected_frames[expected_head % RING][2048*segment + 4*word + lane];
            end
          end
        end
        expected_head++;
      end
      compare_pending[buffer] = 1'b1;
      ready_buffers.push_back(buffer);
      ready_stamps.push_back(int'(timestamp - 20'd1));
    end
  endtask

  always @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (compare_pending[buffer]) begin
        check(buffer_matches(buffer), $sformatf("buffer %0d differs from the frame sent", buffer));
        compare_pending[buffer] = 1'b0;
      end
    end
    if (rst_n) begin
      if (ch0_en && ch0_we) begin
        note_write(0, ch0_addr, ch0_wmask);
      end
      if (ch1_en && ch1_we) begin
        note_write(1, ch1_addr, ch1_wmask);
      end
      if (ch0_en && ch1_en && ch0_we && ch1_we) begin
        fail("both buffers written in one cycle");
      end
      if (short_frame) begin
        short_count++;
      end
      if (frame_lost) begin
        lost_count++;
      end
    end
  end

  // The stamp of a frame is the cycle before its ready flag is seen.
  logic frame_ready_previous = 1'b0;

  always @(posedge clk) begin
    frame_ready_previous <= frame_ready;
    if (rst_n && frame_ready && !frame_ready_previous) begin
      check(frame_stamp == timestamp - 20'd1, "frame_stamp is not the completion cycle");
    end
    check(frame_waiting == frame_ready, "frame_waiting differs from frame_ready");
  end

  // DECODER MODEL
  // Takes the waiting frame, reads some words through the buffer port (one
  // in the decode_start cycle itself), and reports done after decode_length.
  bit          hold_start = 1'b0;
  bit          hold_done = 1'b0;
  int          decode_length = 400;
  int          decode_cycle;
  logic [1:0]  read_pipe;
  logic [8:0]  read_address_pipe [2];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_start <= 1'b0;
      decode_done <= 1'b0;
      ch_rd_en <= 1'b0;
      ch_rd_addr <= '0;
      read_pipe <= '0;
      decode_active <= 1'b0;
      decode_cycle <= 0;
    end else begin
      decode_start <= 1'b0;
      decode_done <= 1'b0;
      ch_rd_en <= 1'b0;
      read_pipe <= {read_pipe[0], ch_rd_en};
      read_address_pipe[0] <= ch_rd_addr;
      read_address_pipe[1] <= read_address_pipe[0];

      if (read_pipe[1]) begin
        check(ch_rd_data === image[under_decode][read_address_pipe[1]],
              $sformatf("read of word %0d from buffer %0d gave the wrong data", read_address_pipe[1], under_decode));
      end

      if (!decode_active && !decode_start && frame_ready && !hold_start) begin
        if (ready_buffers.size() == 0) begin
          fail("frame_ready without a completed frame");
        end else begin
          under_decode <= ready_buffers.pop_front();
          check(frame_stamp == 20'(ready_stamps.pop_front()), "frame_stamp is not that of the oldest frame");
        end
        decode_start <= 1'b1;
        decode_active <= 1'b1;
        decode_cycle <= 0;
        ch_rd_en <= 1'b1;
        ch_rd_addr <= 9'd0;
      end else if (decode_active) begin
        decode_cycle <= decode_cycle + 1;
        if (decode_cycle % 4 == 3 && decode_cycle < 200) begin
          ch_rd_en <= 1'b1;
          ch_rd_addr <= 9'($urandom);
        end
        if (decode_cycle >= decode_length && !hold_done && read_pipe == 2'b00 && !ch_rd_en) begin
          check(buffer_matches(under_decode), "buffer changed while it was decoded");
          decode_done <= 1'b1;
          decode_active <= 1'b0;
        end
      end
    end
  end

  // SYMBOL DRIVER
  // Inputs change 2 ns after the ch_clk edge, the specification's hold time.
  task automatic idle_cycles(input int count);
    repeat (count) begin
      @(posedge ch_clk);
      #2ns;
      ch_valid = 1'b0;
      ch_sof = 1'($urandom_range(0, 1));
      ch_soft = 4'($urandom);
    end
  endtask

  task automatic send_symbol(input logic sof, input logic [3:0] value);
    if (gap_percent > 0 && $urandom_range(0, 99) < gap_percent) begin
      idle_cycles($urandom_range(1, 3));
    end
    @(posedge ch_clk);
    #2ns;
    ch_valid = 1'b1;
    ch_sof = sof;
    ch_soft = value;
    symbols_sent++;
  endtask

  // Sends the first `count` symbols of a new random frame. A frame expected
  // in a buffer is queued for the completion monitor. `second_sof` puts
  // ch_sof on one more symbol as well.
  task automatic send_frame(input int count, input bit expected, input int second_sof = -1);
    logic [3:0] symbols [SYMBOLS];
    for (int index = 0; index < SYMBOLS; index++) begin
      symbols[index] = 4'($urandom);
    end
    if (expected) begin
      expected_frames[expected_tail % RING] = symbols;
      expected_tail++;
    end
    for (int index = 0; index < count; index++) begin
      send_symbol(index == 0 || index == second_sof, symbols[index]);
    end
  endtask

  task automatic wait_completions(input int count);
    int cycles;
    cycles = 0;
    while (completions < count && cycles < 200000) begin
      @(posedge clk);
      cycles++;
    end
    check(completions >= count, $sformatf("timed out waiting for %0d completions", count));
  endtask

  task automatic wait_decoder_idle();
    wait (!decode_active && !frame_ready);
    @(posedge clk);
    @(posedge clk);
  endtask

  task automatic expect_counts(input int shorts, input int losts, input string name);
    check(short_count == shorts, $sformatf("%s: %0d short frames, expected %0d", name, short_count, shorts));
    check(lost_count == losts, $sformatf("%s: %0d lost frames, expected %0d", name, lost_count, losts));
  endtask

  task automatic apply_reset(input realtime low_time);
    rst_raw_n = 1'b0;
    expected_head = 0;
    expected_tail = 0;
    ready_buffers.delete();
    ready_stamps.delete();
    #0.1ns;
    check(!frame_ready && !capture_busy && idle, "state not cleared at once by rst_n");
    check(!ch0_en && !ch1_en, "buffer enabled during reset");
    #(low_time - 0.1ns);
    // Release between two ch_clk edges so the third edge is well defined.
    rst_raw_n = 1'b1;
    short_count = 0;
    lost_count = 0;
  endtask

  // TESTS
  int writes_before;
  int base;

  initial begin
    #1us;
    @(posedge ch_clk);
    #5ns;
    rst_raw_n = 1'b1;
    repeat (10) @(posedge clk);
    check(idle && !capture_busy && !frame_ready, "not idle after reset");

    // Normal frame with gaps, ch_sof without ch_valid in the gaps, and
    // symbols after the 8,192nd.
    $display("TEST normal frame");
    enable = 1'b1;
    gap_percent = 20;
    idle_cycles(5);
    base = symbols_sent;
    fork
      send_frame(SYMBOLS, 1'b1);
      begin
        wait (symbols_sent >= base + 100);
        check(capture_busy && !idle && !frame_ready, "status wrong in mid-frame");
      end
    join
    idle_cycles(2);
    wait_completions(1);
    writes_before = write_count;
    send_symbol(1'b0, 4'h5);
    send_symbol(1'b0, 4'h6);
    idle_cycles(10);
    check(write_count == writes_before, "symbols after the frame were written");
    check(!capture_busy, "capture busy after a complete frame");
    wait_decoder_idle();
    check(idle, "not idle after the decode");
    expect_counts(0, 0, "normal frame");

    // Early ch_sof while the other buffer is decoded.
    $display("TEST early ch_sof restart");
    hold_done = 1'b1;
    send_frame(SYMBOLS, 1'b1);
    idle_cycles(2);
    wait_completions(2);
    repeat (20) @(posedge clk);
    check(decode_active, "decoder did not take the frame");
    send_frame(1000, 1'b0);
    check(capture_busy && !idle, "capture not busy in mid-frame");
    send_frame(SYMBOLS, 1'b1);
    idle_cycles(2);
    wait_completions(3);
    expect_counts(1, 0, "early ch_sof");
    check(frame_ready, "restarted frame not waiting");
    hold_done = 1'b0;
    wait_decoder_idle();

    // ch_sof on three symbols in a row.
    $display("TEST repeated ch_sof");
    send_symbol(1'b1, 4'h1);
    send_symbol(1'b1, 4'h2);
    send_frame(SYMBOLS, 1'b1);
    idle_cycles(2);
    wait_completions(4);
    expect_counts(3, 0, "repeated ch_sof");
    wait_decoder_idle();

    // Overrun: two frames wait, then one is decoded and one waits when a
    // third arrives. The third is dropped whole, even after a buffer frees.
    $display("TEST overrun");
    hold_start = 1'b1;
    send_frame(SYMBOLS, 1'b1);
    send_frame(SYMBOLS, 1'b1);
    idle_cycles(2);
    wait_completions(6);
    hold_done = 1'b1;
    hold_start = 1'b0;
    repeat (10) @(posedge clk);
    check(decode_active && frame_ready, "expected one frame decoded and one waiting");
    writes_before = write_count;
    base = symbols_sent;
    fork
      send_frame(SYMBOLS, 1'b0);
      begin
        wait (symbols_sent >= base + 3000);
        hold_done = 1'b0;
      end
    join
    idle_cycles(2);
    check(write_count == writes_before, "dropped frame was written");
    expect_counts(3, 1, "overrun");
    send_frame(SYMBOLS, 1'b1);
    idle_cycles(2);
    wait_completions(7);
    wait_decoder_idle();

    // Input while disabled: ch_sof is ignored and not counted; a frame
    // already started completes, and a ch_sof inside it is only a symbol.
    $display("TEST disabled");
    enable = 1'b0;
    writes_before = write_count;
    base = symbols_sent;
    fork
      send_frame(3000, 1'b0);
      begin
        wait (symbols_sent >= base + 100);
        @(posedge clk);
        #1ns;
        enable = 1'b1;
      end
    join
    idle_cycles(2);
    check(write_count == writes_before, "frame written while disabled");
    check(!capture_busy, "capture busy after an ignored ch_sof");
    base = symbols_sent;
    fork
      send_frame(SYMBOLS, 1'b1, 4000);
      begin
        wait (symbols_sent >= base + 2000);
        @(posedge clk);
        #1ns;
        enable = 1'b0;
      end
    join
    idle_cycles(2);
    wait_completions(8);
    expect_counts(3, 1, "disabled");
    wait_decoder_idle();

    // While BIST runs every ch_sof is dropped and counted, enabled or not.
    $display("TEST BIST running");
    bist_running = 1'b1;
    writes_before = write_count;
    send_frame(500, 1'b0);
    idle_cycles(3);
    enable = 1'b1;
    send_frame(500, 1'b0);
    idle_cycles(3);
    repeat (10) @(posedge clk);
    check(write_count == writes_before, "frame written while BIST runs");
    expect_counts(3, 3, "BIST running");
    bist_running = 1'b0;

    // rst_n alone in mid-frame, with a frame under decode.
    $display("TEST reset in mid-frame");
    hold_done = 1'b1;
    send_frame(SYMBOLS, 1'b1);
    idle_cycles(1);
    wait_completions(9);
    base = symbols_sent;
    fork
      send_frame(3000, 1'b0);
      begin
        wait (symbols_sent >= base + 1500);
        #7ns;
        apply_reset(200ns);
        writes_before = write_count;
        repeat (5) @(posedge clk);
        check(timestamp < 20'd8, "timestamp not cleared");
      end
    join
    hold_done = 1'b0;
    idle_cycles(4);
    check(write_count == writes_before, "symbols written after reset without a ch_sof");
    check(idle && !frame_ready, "state survived the reset");
    expect_counts(0, 0, "after reset");

    // A ch_sof sampled at the second ch_clk edge after release falls in
    // reset and is ignored, even with ch_valid high all through the reset.
    $display("TEST ch_sof at the second edge after reset");
    gap_percent = 0;
    send_symbol(1'b0, 4'h3);
    send_symbol(1'b0, 4'h4);
    #5ns;
    apply_reset(12 * ch_half);
    writes_before = write_count;
    send_frame(200, 1'b0);
    idle_cycles(4);
    check(write_count == writes_before && !capture_busy, "ch_sof taken while the domain was in reset");

    // A ch_sof at the third edge after release starts a frame.
    $display("TEST ch_sof at the third edge after reset");
    @(posedge ch_clk);
    #5ns;
    apply_reset(12 * ch_half);
    completions = 0;
    @(posedge ch_clk);
    send_frame(SYMBOLS, 1'b1);
    idle_cycles(2);
    wait_completions(1);
    wait_decoder_idle();
    expect_counts(0, 0, "first access after reset");

    // Sustained rate, frames back to back, decoding at its planned length.
    $display("TEST sustained rate");
    decode_length = 19850;
    send_frame(SYMBOLS, 1'b1);
    send_frame(SYMBOLS, 1'b1);
    send_frame(SYMBOLS, 1'b1);
    idle_cycles(2);
    wait_completions(4);
    wait_decoder_idle();
    expect_counts(0, 0, "sustained rate");

    check(completions == 4 && expected_head == expected_tail, "not every expected frame completed");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #30ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
