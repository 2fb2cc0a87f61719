// Whole-frame decodes through the decoder units, checked against the reference model.
`timescale 1ns / 1ps

module decoder_unit_tb;

  parameter int RELIABILITY_DEPTH = 30;

  localparam int D = RELIABILITY_DEPTH;
  localparam int L = 2 * D + 48;
  localparam int DECODE_LIMIT = 24000;
  localparam int CASES_DEPTH = 30;         // depth of the expected outputs in tests/cases

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.34 clk = ~clk;

  // DECODER UNITS

  logic         frame_ready = 1'b0;
  logic         output_busy = 1'b0;
  logic [2:0]   iterations = 3'd6;
  logic [19:0]  timestamp = '0;
  logic [19:0]  frame_stamp = '0;
  logic         decode_start;
  logic         decode_done;
  logic         decoding;
  logic [15:0]  decode_cycles;
  logic         decode_cycles_valid;
  logic [19:0]  done_stamp;
  logic         ch_rd_en;
  logic [8:0]   ch_rd_addr;
  logic [63:0]  ch_rd_data;
  logic         engine_enable;
  logic         pass_outer;
  logic         first_inner;
  logic         last_outer;
  logic         step_valid;
  logic         step_first;
  logic         step_zero;
  logic         step_tail;
  logic         handover_shift;
  logic         phase;
  logic         sv_read;
  logic [15:0]  ch_soft;
  logic         read_start;
  logic         read_step;
  logic         read_acquire;
  logic         read_even;
  logic         reread;
  logic         write_start;
  logic         write_step;
  logic         rd_en;
  logic [8:0]   rd_word;
  logic [7:0]   rd_bank;
  logic [1:0]   rd_lane;
  logic         wr_en;
  logic [8:0]   wr_word;
  logic [7:0]   wr_bank;
  logic [3:0]   wr_lanes;
  logic [1:0]   wr_hard;
  logic [95:0]  la_word;
  logic [1:0]   la_lane;
  logic [47:0]  extrinsic;
  logic [3:0]   hard_bit;
  logic         fmt_rd_en = 1'b0;
  logic [1:0]   fmt_rd_bank = '0;
  logic [8:0]   fmt_rd_addr = '0;
  logic [31:0]  fmt_rd_data;
  logic [3:0]   ex_rd_en;
  logic [35:0]  ex_rd_addr;
  logic [127:0] ex_rd_data;
  logic [3:0]   ex_wr_en;
  logic [35:0]  ex_wr_addr;
  logic [127:0] ex_wr_data;
  logic [127:0] ex_wr_mask;
  logic [11:0]  handover [5];

  iteration_ctrl #(
    .RELIABILITY_DEPTH (D)
  ) u_iteration (
    .clk                 (clk),
    .rst_n               (rst_n),
    .frame_ready         (frame_ready),
    .output_busy         (output_busy),
    .iterations          (iterations),
    .timestamp           (timestamp),
    .frame_stamp         (frame_stamp),
    .decode_start        (decode_start),
    .decode_done         (decode_done),
    .decoding            (decoding),
    .decode_cycles       (decode_cycles),
    .decode_cycles_valid (decode_cycles_valid),
    .done_stamp          (done_stamp),
    .ch_rd_en            (ch_rd_en),
    .ch_rd_addr          (ch_rd_addr),
    .ch_rd_data          (ch_rd_data),
    .engine_enable       (engine_enable),
    .pass_outer          (pass_outer),
    .first_inner         (first_inner),
    .last_outer          (last_outer),
    .step_valid          (step_valid),
    .step_first          (step_first),
    .step_zero           (step_zero),
    .step_tail           (step_tail),
    .handover_shift      (handover_shift),
    .phase               (phase),
    .sv_read             (sv_read),
    .ch_soft             (ch_soft),
    .read_start          (read_start),
    .read_step           (read_step),
    .read_acquire        (read_acquire),
    .read_even           (read_even),
    .reread              (reread),
    .write_start         (write_start),
    .write_step          (write_step)
  );

  interleaver_agu u_agu (
    .clk          (clk),
    .rst_n        (rst_n),
    .pass_outer   (pass_outer),
    .last_outer   (last_outer),
    .read_start   (read_start),
    .read_step    (read_step),
    .read_acquire (read_acquire),
    .read_even    (read_even),
    .reread       (reread),
    .rd_en        (rd_en),
    .rd_word      (rd_word),
    .rd_bank      (rd_bank),
    .rd_lane      (rd_lane),
    .write_start  (write_start),
    .write_step   (write_step),
    .wr_en        (wr_en),
    .wr_word      (wr_word),
    .wr_bank      (wr_bank),
    .wr_lanes     (wr_lanes),
    .wr_hard      (wr_hard)
  );

  extrinsic_xbar u_xbar (
    .clk         (clk),
    .rst_n       (rst_n),
    .rd_en       (rd_en),
    .rd_word     (rd_word),
    .rd_bank     (rd_bank),
    .rd_lane     (rd_lane),
    .la_word     (la_word),
    .la_lane     (la_lane),
    .wr_en       (wr_en),
    .wr_word     (wr_word),
    .wr_bank     (wr_bank),
    .wr_lanes    (wr_lanes),
    .wr_hard     (wr_hard),
    .extrinsic   (extrinsic),
    .hard_bit    (hard_bit),
    .fmt_rd_en   (fmt_rd_en),
    .fmt_rd_bank (fmt_rd_bank),
    .fmt_rd_addr (fmt_rd_addr),
    .fmt_rd_data (fmt_rd_data),
    .ex_rd_en    (ex_rd_en),
    .ex_rd_addr  (ex_rd_addr),
    .ex_rd_data  (ex_rd_data),
    .ex_wr_en    (ex_wr_en),
    .ex_wr_addr  (ex_wr_addr),
    .ex_wr_data  (ex_wr_data),
    .ex_wr_mask  (ex_wr_mask)
  );

  assign handover[4] = '0;

  for (genvar e = 0; e < 4; e++) begin : g_engine
    logic        sv_rd_en;
    logic [7:0]  sv_rd_addr;
    logic [31:0] sv_rd_data;
    logic        sv_wr_en;
    logic [7:0]  sv_wr_addr;
    logic [31:0] sv_wr_data;
    logic [31:0] sv_wr_mask;
    logic [31:0] survivor_mem [256];
    logic [31:0] survivor_dout;

    siso_engine #(
      .ENGINE            (e),
      .RELIABILITY_DEPTH (D)
    ) u_engine (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .clock_enable   (engine_enable),
      .pass_outer     (pass_outer),
      .first_inner    (first_inner),
      .last_outer     (last_outer),
      .step_valid     (step_valid),
      .step_first     (step_first),
      .step_zero      (step_zero),
      .step_tail      (step_tail),
      .handover_shift (handover_shift),
      .phase          (phase),
      .la_word        (la_word[24 * e +: 24]),
      .la_lane        (la_lane),
      .ch_soft        (ch_soft[4 * e +: 4]),
      .handover_in    (handover[e + 1]),
      .handover_out   (handover[e]),
      .sv_read        (sv_read),
      .sv_rd_en       (sv_rd_en),
      .sv_rd_addr     (sv_rd_addr),
      .sv_rd_data     (sv_rd_data),
      .sv_wr_en       (sv_wr_en),
      .sv_wr_addr     (sv_wr_addr),
      .sv_wr_data     (sv_wr_data),
      .sv_wr_mask     (sv_wr_mask),
      .extrinsic      (extrinsic[12 * e +: 12]),
      .hard_bit       (hard_bit[e])
    );

    // Survivor RAM model, read data two cycles after the enable
    always @(posedge clk) begin
      if (sv_wr_en) begin
        survivor_mem[sv_wr_addr] <= (survivor_mem[sv_wr_addr] & ~sv_wr_mask) | (sv_wr_data & sv_wr_mask);
      end
      if (sv_rd_en) begin
        survivor_dout <= survivor_mem[sv_rd_addr];
      end
      sv_rd_data <= survivor_dout;
    end

    initial begin
      for (int w = 0; w < 256; w++) begin
        survivor_mem[w] = $urandom;
      end
    end
  end

  // BANK AND CHANNEL BUFFER MODELS

  logic [31:0] bank_mem [4][512];
  logic [31:0] bank_dout [4];
  logic [63:0] channel_mem [512];
  logic [63:0] channel_dout;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    always @(posedge clk) begin
      if (ex_wr_en[b]) begin
        bank_mem[b][ex_wr_addr[9 * b +: 9]] <= (bank_mem[b][ex_wr_addr[9 * b +: 9]] & ~ex_wr_mask[32 * b +: 32])
                                                 | (ex_wr_data[32 * b +: 32] & ex_wr_mask[32 * b +: 32]);
      end
      if (ex_rd_en[b]) begin
        bank_dout[b] <= bank_mem[b][ex_rd_addr[9 * b +: 9]];
      end
      ex_rd_data[32 * b +: 32] <= bank_dout[b];
    end
  end

  always @(posedge clk) begin
    if (ch_rd_en) begin
      channel_dout <= channel_mem[ch_rd_addr];
    end
    ch_rd_data <= channel_dout;
  end

  always @(posedge clk) begin
    timestamp <= timestamp + 20'd1;
  end

  // BANK TIMING
  // Every write lands exactly L cycles after the read of its step. The odd
  // step of an outer word was read with the even one, a cycle earlier.

  int cycle = 0;
  int timing_errors = 0;
  int timing_checks = 0;
  int last_read [4][512][4];
  logic [3:0] reread_pipe = '0;
  logic [2:0] outer_pipe = '0;
  logic       port_outer;

  // The pass type as the bank ports see it: a pass's last writes land after
  // the next pass's type is set.
  assign port_outer = outer_pipe[2];
  logic [1:0] lane_pipe [3];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reread_pipe <= {reread_pipe[2:0], reread};
    outer_pipe <= {outer_pipe[1:0], pass_outer};
    lane_pipe[0] <= rd_lane;
    lane_pipe[1] <= lane_pipe[0];
    lane_pipe[2] <= lane_pipe[1];
    for (int b = 0; b < 4; b++) begin
      if (ex_rd_en[b] && !reread_pipe[2] && decoding) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (port_outer || (lane == lane_pipe[1])) begin
            last_read[b][ex_rd_addr[9 * b +: 9]][lane] = cycle;
          end
        end
      end
      if (ex_wr_en[b]) begin
        for (int lane = 0; lane < 4; lane++) begin
          logic written;
          int   lag;
          written = port_outer ? ((lane < 2) ? (ex_wr_mask[32 * b + 6 * lane] || ex_wr_mask[32 * b + 24])
                                             : (ex_wr_mask[32 * b + 6 * lane] || ex_wr_mask[32 * b + 25]))
                               : ex_wr_mask[32 * b + 6 * lane];
          lag = (port_outer && lane >= 2) ? L + 1 : L;
          if (written) begin
            timing_checks++;
            if (cycle - last_read[b][ex_wr_addr[9 * b +: 9]][lane] != lag) begin
              timing_errors++;
              if (timing_errors <= 10) begin
                $display("cycle %0d: bank %0d word %0d lane %0d written %0d cycles after its read, expected %0d",
                         cycle, b, ex_wr_addr[9 * b +: 9], lane, cycle - last_read[b][ex_wr_addr[9 * b +: 9]][lane], lag);
              end
            end
          end
        end
      end
    end
  end

  // FRAMES

  int    errors = 0;
  int    frames = 0;
  int    pass_number;
  string name;
  string key;
  string path;
  int    count;
  logic [3:0]  soft_values [8192];
  logic [7:0]  expect_bytes [513];
  logic [31:0] pass_image [24576];
  bit          have_image;

  task automatic load_channel(input string frame);
    $readmemh({"tests/cases/", frame, ".soft.hex"}, soft_values);
    for (int w = 0; w < 512; w++) begin
      for (int q = 0; q < 4; q++) begin
        for (int m = 0; m < 4; m++) begin
          channel_mem[w][16 * q + 4 * m +: 4] = soft_values[2048 * q + 4 * w + m];
        end
      end
    end
  endtask

  task automatic check_pass(input int number, input bit final_pass);
    int mismatches;
    logic [31:0] care;
    mismatches = 0;
    care = final_pass ? 32'hFFFF_FFFF : 32'hFCFF_FFFF;
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 512; w++) begin
        logic [31:0] want;
        want = pass_image[2048 * number + 512 * b + w];
        if (((bank_mem[b][w] ^ want) & care) != 0) begin
          mismatches++;
          if (mismatches <= 5) begin
            $display("pass %0d: bank %0d word %0d is %h, expected %h", number, b, w, bank_mem[b][w], want);
          end
        end
      end
    end
    if (mismatches != 0) begin
      errors++;
      $display("pass %0d: %0d words differ from the model", number, mismatches);
    end
  endtask

  task automatic check_output(input string frame, input int runs);
    string suffix;
    int    wrong;
    suffix = (runs == 1) ? ".it1.out.hex" : ".out.hex";
    $readmemh({"tests/cases/", frame, suffix}, expect_bytes);
    wrong = 0;
    for (int n = 0; n < 512; n++) begin
      logic [7:0] got;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        int k;
        k = 8 * n + bit_index;
        got[7 - bit_index] = bank_mem[k / 1024][(k % 1024) / 2][24 + k % 2];
      end
      if (got !== expect_bytes[n]) begin
        wrong++;
        if (wrong <= 5) begin
          $display("%s byte %0d is %h, expected %h", frame, n, got, expect_bytes[n]);
        end
      end
    end
    if (wrong != 0) begin
      errors++;
    end
    $display("%s, %0d iterations: %0d of 512 bytes differ from the model, %0d decode cycles", frame, runs, wrong, decode_cycles);
  endtask

  initial begin
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 512; w++) begin
        bank_mem[b][w] = $urandom;
      end
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int n = 0; n < 4; n++) begin
      int runs;
      $sformat(key, "frame%0d=%%s", n);
      if (!$value$plusargs(key, name)) begin
        break;
      end
      $sformat(key, "iterations%0d=%%d", n);
      if (!$value$plusargs(key, runs)) begin
        runs = 6;
      end
      $sformat(key, "banks%0d=%%s", n);
      have_image = $value$plusargs(key, path);
      if (have_image) begin
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
          $display("cannot open %s", path);
          errors++;
          break;
        end
        $fclose(handle);
        $readmemh(path, pass_image);
      end

      load_channel(name);
      iterations = 3'(runs);
      frame_stamp = timestamp;
      frame_ready = 1'b1;
      @(posedge decode_start);
      @(negedge clk);
      frame_ready = 1'b0;

      pass_number = 0;
      while (!decode_done) begin
        @(negedge clk);
        if (u_iteration.pass_wrap) begin
          // The pass's last write lands in the cycles just after.
          repeat (5) @(negedge clk);
          if (have_image) begin
            check_pass(pass_number, 1'b0);
          end
          pass_number++;
        end
      end
      @(negedge clk);
      if (have_image) begin
        check_pass(pass_number, 1'b1);
      end
      pass_number++;
      if (pass_number != 2 * runs) begin
        errors++;
        $display("%0d passes seen, expected %0d", pass_number, 2 * runs);
      end
      if (decode_cycles > DECODE_LIMIT) begin
        errors++;
        $display("decode took %0d cycles, over %0d", decode_cycles, DECODE_LIMIT);
      end
      $display("FIGURE decode_cycles %0d", decode_cycles);
      // The expected outputs in tests/cases are for six and for one iteration
      // at one depth. Other runs rest on the bank images.
      if ((runs == 6 || runs == 1) && D == CASES_DEPTH) begin
        check_output(name, runs);
      end
      frames++;
      repeat (10) @(negedge clk);
    end

    if (timing_errors != 0) begin
      errors++;
    end
    $display("%0d bank writes checked for their lag, %0d wrong", timing_checks, timing_errors);
    if (frames == 0) begin
      $display("no +frame0=NAME given");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $display("1 passed, 0 failed");
    end else begin
      $display("BENCH FAIL");
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(8.68 * 200000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
