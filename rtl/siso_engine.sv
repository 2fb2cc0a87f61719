// Soft-output Viterbi engine for one segment of an inner or an outer pass.
module siso_engine #(
  parameter int ENGINE = 0,
  parameter int RELIABILITY_DEPTH = 30
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clock_enable,

  // Pass settings
  input  logic        pass_outer,
  input  logic        first_inner,      // a priori values taken as 0
  input  logic        last_outer,       // hard decisions instead of extrinsics

  // Step controls, in the cycle that la_word serves
  input  logic        step_valid,
  input  logic        step_first,       // r = -ACQ
  input  logic        step_zero,        // r = 0
  input  logic        step_tail,        // r >= S
  input  logic        handover_shift,
  input  logic        phase,            // cycle parity, r mod 2 while steps run

  // Step inputs
  input  logic [23:0] la_word,
  input  logic [1:0]  la_lane,
  input  logic [3:0]  ch_soft,
  input  logic [11:0] handover_in,
  output logic [11:0] handover_out,

  // Survivor RAM
  input  logic        sv_read,
  output logic        sv_rd_en,
  output logic [7:0]  sv_rd_addr,
  input  logic [31:0] sv_rd_data,
  output logic        sv_wr_en,
  output logic [7:0]  sv_wr_addr,
  output logic [31:0] sv_wr_data,
  output logic [31:0] sv_wr_mask,

  // Extrinsic values of step r, 3 cycles ahead of their bank write
  output logic [11:0] extrinsic,
  output logic        hard_bit
);

  localparam int D = RELIABILITY_DEPTH;
  localparam int TAIL = (D > 32) ? D : 32;

  // The ML state of step j leaves the register exchange 36 cycles after the
  // branch metrics of step j. It waits ML_DELAY more cycles, so that the
  // extrinsic value of step j reaches its bank exactly L = 2*D + 48 cycles
  // after the read of step j. The survivor word is read back to meet it.
  localparam int ML_DELAY = D + 2;
  localparam int SURVIVOR_LAG = D + 33;

  logic engine_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // A PRIORI SELECTION
  // An outer read brings the lanes of two steps. Lanes 2 and 3 wait one
  // cycle for the odd step, and for the odd output step after a re-read.

  logic [11:0] lanes_high_q;
  logic [5:0]  lane_value;
  logic [11:0] bank_pair;
  logic [11:0] tail_pair;
  logic [11:0] apriori;

  always_ff @(posedge engine_clk) begin
    lanes_high_q <= la_word[23:12];
  end

  always_comb begin
    case (la_lane)
      2'd0: lane_value = la_word[5:0];
      2'd1: lane_value = la_word[11:6];
      2'd2: lane_value = la_word[17:12];
      default: lane_value = la_word[23:18];
    endcase
  end

  always_comb begin
    if (pass_outer) begin
      bank_pair = phase ? lanes_high_q : la_word[11:0];
    end else if (first_inner) begin
      bank_pair = '0;
    end else begin
      bank_pair = {6'd0, lane_value};
    end
  end

  if (ENGINE == 3) begin : g_neutral_tail
    assign tail_pair = '0;
  end else begin : g_handover_tail
    assign tail_pair = handover_in;
  end

  assign apriori = step_tail ? tail_pair : bank_pair;

  // HAND-OVER STORE
  // The a priori values of steps 0 to TAIL - 1 shift in, wait, and shift out
  // to the left neighbour during its tail. Engine 0 keeps none, since engine
  // 3's tail is neutral.

  if (ENGINE == 0) begin : g_no_handover
    assign handover_out = '0;
  end else begin : g_handover
    logic                  handover_clk;
    logic [TAIL-1:0][11:0] store_q;

    clock_gate u_handover_gate (
      .clk         (engine_clk),
      .enable      (handover_shift),
      .test_enable (scan_en),
      .gated_clk   (handover_clk)
    );

    always_ff @(posedge handover_clk) begin
      store_q <= {store_q[TAIL-2:0], apriori};
    end

    assign handover_out = store_q[TAIL-1];
  end

  // BRANCH METRICS
  // Outer: c0 and c1 add La0 and La1 where they are 0. Inner: a adds La and
  // state 0 adds the channel value, and states 2 and 3 copy 0 and 1.

  logic signed [6:0]     la0;
  logic signed [6:0]     la1;
  logic signed [6:0]     channel;
  logic signed [6:0]     la_both;
  logic signed [6:0]     la_channel;
  logic [7:0][6:0]       branch;
  logic [7:0][6:0]       branch_q;
  logic                  acs_valid_q;

  assign la0 = {{1{apriori[5]}}, apriori[5:0]};
  assign la1 = {{1{apriori[11]}}, apriori[11:6]};
  assign channel = {{3{ch_soft[3]}}, ch_soft};
  assign la_both = la0 + la1;
  assign la_channel = la0 + channel;

  always_comb begin
    if (pass_outer) begin
      branch = {la1, la0, la_both, 7'd0, la0, la1, 7'd0, la_both};
    end else begin
      branch = {la0, 7'd0, channel, la_channel, la0, 7'd0, channel, la_channel};
    end
  end

  always_ff @(posedge engine_clk) begin
    branch_q <= branch;
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      acs_valid_q <= 1'b0;
    end else begin
      acs_valid_q <= step_valid;
    end
  end

  // ACS AND REGISTER EXCHANGE

  logic [3:0]      decisions;
  logic [3:0][5:0] deltas;
  logic [1:0]      ml_state;

  acs_unit u_acs (
    .clk          (engine_clk),
    .rst_n        (rst_n),
    .pass_outer   (pass_outer),
    .branch       (branch_q),
    .step_valid   (acs_valid_q),
    .metric_clear (step_first),
    .metric_load  ((ENGINE == 0) && step_zero),
    .decisions    (decisions),
    .deltas       (deltas),
    .ml_state     (ml_state)
  );

  // SURVIVOR RAM
  // Word: decisions in 3:0 and the deltas of states 0 to 3 in 27:4. The inner
  // pass needs only states 0 and 1, so the a priori value of the step takes
  // the place of delta 3 there and comes back with the word.

  logic       decision_valid_q;
  logic [5:0] apriori_acs_q;
  logic [7:0] survivor_count_q;

  always_ff @(posedge engine_clk) begin
    apriori_acs_q <= branch_q[3][5:0];
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid_q <= 1'b0;
      survivor_count_q <= '0;
      sv_wr_en <= 1'b0;
      sv_rd_en <= 1'b0;
    end else begin
      decision_valid_q <= acs_valid_q;
      survivor_count_q <= survivor_count_q + 8'd1;
      sv_wr_en <= decision_valid_q;
      sv_rd_en <= sv_read;
    end
  end

  always_ff @(posedge engine_clk) begin
    sv_wr_addr <= survivor_count_q;
    sv_wr_data <= {4'd0, pass_outer ? deltas[3] : apriori_acs_q, deltas[2], deltas[1], deltas[0], decisions};
    sv_rd_addr <= survivor_count_q - 8'(SURVIVOR_LAG);
  end

  assign sv_wr_mask = '1;

  // ML STATE DELAY

  logic [ML_DELAY-1:0][1:0] ml_line_q;

  always_ff @(posedge engine_clk) begin
    ml_line_q <= {ml_line_q[ML_DELAY-2:0], ml_state};
  end

  // RELIABILITY UPDATE

  logic [11:0] reliability;
  logic [1:0]  ml_bits;

  reliability_pipe #(
    .RELIABILITY_DEPTH (D)
  ) u_reliability (
    .clk         (engine_clk),
    .pass_outer  (pass_outer),
    .last_outer  (last_outer),
    .survivor    (sv_rd_data[27:0]),
    .ml_state    (ml_line_q[ML_DELAY-1]),
    .reliability (reliability),
    .ml_bits     (ml_bits)
  );

  // EXTRINSIC VALUES
  // Lapp - La in the first stage, 3/4 of it rounded down and limited to 31 in
  // the second. The outer a priori values come back by a re-read of the bank,
  // whose lanes 0 and 1 arrive in the cycle of an even output step (phase 1).

  logic [11:0]            out_apriori;
  logic [1:0][7:0]        difference_q;
  logic                   hard_q;
  logic [1:0][5:0]        value;

  always_comb begin
    if (pass_outer) begin
      out_apriori = phase ? la_word[11:0] : lanes_high_q;
    end else begin
      out_apriori = {6'd0, reliability[11:6]};
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_extrinsic
    logic [7:0] magnitude;
    logic [7:0] posterior;
    logic [7:0] apriori_wide;
    logic [9:0] triple;
    logic [7:0] quarter;

    assign magnitude = {2'd0, reliability[6 * b +: 6]};
    assign posterior = ml_bits[b] ? -magnitude : magnitude;
    assign apriori_wide = {{2{out_apriori[6 * b + 5]}}, out_apriori[6 * b +: 6]};

    always_ff @(posedge engine_clk) begin
      difference_q[b] <= posterior - apriori_wide;
    end

    assign triple = {{2{difference_q[b][7]}}, difference_q[b]} + {difference_q[b][7], difference_q[b], 1'b0};
    assign quarter = triple[9:2];
    assign value[b] = (!quarter[7] && (quarter > 8'd31)) ? 6'd31 : ((quarter[7] && (quarter < 8'hE1)) ? 6'h21 : quarter[5:0]);
  end

  always_ff @(posedge engine_clk) begin
    hard_q <= ml_bits[1];
  end

  always_ff @(posedge engine_clk) begin
    extrinsic <= {pass_outer ? value[1] : value[0], value[0]};
    hard_bit <= hard_q;
  end

endmodule
