// Step-by-step check of one siso_engine against a cycle table from the reference model.
`timescale 1ns / 1ps

module engine_unit_tb;

  parameter int ENGINE = 1;
  parameter int RELIABILITY_DEPTH = 30;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        pass_outer = 1'b0;
  logic        first_inner = 1'b0;
  logic        last_outer = 1'b0;
  logic        step_valid = 1'b0;
  logic        step_first = 1'b0;
  logic        step_zero = 1'b0;
  logic        step_tail = 1'b0;
  logic        handover_shift = 1'b0;
  logic        phase = 1'b0;
  logic        sv_read = 1'b0;
  logic [23:0] la_word = '0;
  logic [1:0]  la_lane = '0;
  logic [3:0]  ch_soft = '0;
  logic [11:0] handover_in = '0;
  logic [11:0] handover_out;
  logic        sv_rd_en;
  logic [7:0]  sv_rd_addr;
  logic [31:0] sv_rd_data;
  logic        sv_wr_en;
  logic [7:0]  sv_wr_addr;
  logic [31:0] sv_wr_data;
  logic [31:0] sv_wr_mask;
  logic [11:0] extrinsic;
  logic        hard_bit;

  always #4.34 clk = ~clk;

  siso_engine #(
    .ENGINE            (ENGINE),
    .RELIABILITY_DEPTH (RELIABILITY_DEPTH)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .clock_enable   (1'b1),
    .pass_outer     (pass_outer),
    .first_inner    (first_inner),
    .last_outer     (last_outer),
    .step_valid     (step_valid),
    .step_first     (step_first),
    .step_zero      (step_zero),
    .step_tail      (step_tail),
    .handover_shift (handover_shift),
    .phase          (phase),
    .la_word        (la_word),
    .la_lane        (la_lane),
    .ch_soft        (ch_soft),
    .handover_in    (handover_in),
    .handover_out   (handover_out),
    .sv_read        (sv_read),
    .sv_rd_en       (sv_rd_en),
    .sv_rd_addr     (sv_rd_addr),
    .sv_rd_data     (sv_rd_data),
    .sv_wr_en       (sv_wr_en),
    .sv_wr_addr     (sv_wr_addr),
    .sv_wr_data     (sv_wr_data),
    .sv_wr_mask     (sv_wr_mask),
    .extrinsic      (extrinsic),
    .hard_bit       (hard_bit)
  );

  // SURVIVOR RAM MODEL
  // Read data two cycles after the enable, as the wrapper gives it.

  logic [31:0] survivor_mem [256];
  logic [31:0] survivor_dout;

  always @(posedge clk) begin
    if (sv_wr_en) begin
      survivor_mem[sv_wr_addr] <= (survivor_mem[sv_wr_addr] & ~sv_wr_mask) | (sv_wr_data & sv_wr_mask);
    end
    if (sv_rd_en) begin
      survivor_dout <= survivor_mem[sv_rd_addr];
    end
    sv_rd_data <= survivor_dout;
  end

  // CYCLE TABLE

  int          errors = 0;
  int          checked [6];
  string       path;
  int          handle;
  int          cycles;
  int          steps;
  int          outer_flag;
  int          first_flag;
  int          last_flag;
  logic [7:0]  flags;
  logic [23:0] word;
  logic [3:0]  lane;
  logic [3:0]  ch;
  logic [11:0] hin;
  logic [7:0]  checks;
  logic [27:0] expect_sv;
  logic [3:0]  expect_ml;
  logic [11:0] expect_rel;
  logic [3:0]  expect_bits;
  logic [11:0] expect_ext;
  logic [3:0]  expect_hard;
  logic [11:0] expect_ho;

  task automatic fail(input int cycle, input string what, input logic [31:0] got, input logic [31:0] want);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d: %s is %h, expected %h", cycle, what, got, want);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    void'($fscanf(handle, "%d %d %d %d %d\n", outer_flag, first_flag, last_flag, cycles, steps));
    pass_outer = outer_flag[0];
    first_inner = first_flag[0];
    last_outer = last_flag[0];

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      if ($fscanf(handle, "%h %h %h %h %h %h %h %h %h %h %h %h %h\n", flags, word, lane, ch, hin, checks,
                  expect_sv, expect_ml, expect_rel, expect_bits, expect_ext, expect_hard, expect_ho) != 13) begin
        $fatal(1, "short cycle table at cycle %0d", c);
      end

      // Register outputs of this cycle
      if (checks[0]) begin
        checked[0]++;
        if (!sv_wr_en || sv_wr_data[27:0] !== expect_sv) fail(c, "survivor word", {sv_wr_en, 3'd0, sv_wr_data[27:0]}, {4'h8, expect_sv});
      end
      if (checks[1]) begin
        checked[1]++;
        if (dut.ml_line_q[RELIABILITY_DEPTH + 1] !== expect_ml[1:0]) fail(c, "ML state", dut.ml_line_q[RELIABILITY_DEPTH + 1], expect_ml);
      end
      if (checks[2]) begin
        checked[2]++;
        if (dut.reliability !== expect_rel) fail(c, "reliability", dut.reliability, expect_rel);
        if (dut.ml_bits !== expect_bits[1:0]) fail(c, "ML bits", dut.ml_bits, expect_bits);
      end
      if (checks[3]) begin
        checked[3]++;
        if (extrinsic !== expect_ext) fail(c, "extrinsic", extrinsic, expect_ext);
      end
      if (checks[4]) begin
        checked[4]++;
        if (hard_bit !== expect_hard[0]) fail(c, "hard decision", hard_bit, expect_hard);
      end
      if (checks[5]) begin
        checked[5]++;
        if (handover_out !== expect_ho) fail(c, "hand-over", handover_out, expect_ho);
      end

      // Inputs of this cycle
      step_valid = flags[0];
      step_first = flags[1];
      step_zero = flags[2];
      step_tail = flags[3];
      handover_shift = flags[4];
      phase = flags[5];
      sv_read = flags[6];
      la_word = word;
      la_lane = lane[1:0];
      ch_soft = ch;
      handover_in = hin;
    end

    $display("checked: %0d survivor words, %0d ML states, %0d reliabilities, %0d extrinsic, %0d hard, %0d hand-over",
             checked[0], checked[1], checked[2], checked[3], checked[4], checked[5]);
    if (errors == 0 && (checked[0] == steps)) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
