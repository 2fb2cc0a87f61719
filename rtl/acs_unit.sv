// Add-compare-select recursion with the register exchange that delivers the ML state.
module acs_unit (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            pass_outer,
  input  logic [7:0][6:0] branch,         // state n, decision b at 2*n + b
  input  logic            step_valid,     // the step now in the ACS is real
  input  logic            metric_clear,
  input  logic            metric_load,
  output logic [3:0]      decisions,
  output logic [3:0][5:0] deltas,         // with the decisions, from a registered difference
  output logic [1:0]      ml_state        // state of step t - 32
);

  // The spread of the metrics stays below 256 (at most 128 from the load plus
  // two outer branches of 124), and a candidate difference below 512, so the
  // metrics wrap modulo 1,024 and every compare is the sign of a difference.
  localparam int METRIC_BITS = 10;
  localparam int EXCHANGE    = 32;

  logic [3:0][METRIC_BITS-1:0] metric_q;
  logic [3:0][METRIC_BITS-1:0] metric_new;
  logic [3:0][METRIC_BITS-1:0] metric_init;
  logic [3:0]                  decision;
  logic [3:0][METRIC_BITS-1:0] gap_new;
  logic [3:0][METRIC_BITS-1:0] gap_q;
  logic [3:0][EXCHANGE-1:0]    survivor_q;
  logic [3:0][EXCHANGE-1:0]    survivor_next;
  logic [3:0]                  forced_bit;
  logic                        valid_q;        // step t - 1 was real
  logic                        valid2_q;
  logic [1:0]                  best;
  logic [1:0]                  best_q;
  logic [3:0][1:0]             tap_q;
  logic [1:0]                  best_tap;

  // ADD COMPARE SELECT
  // Predecessors of state n are 2*(n mod 2) + b, in both trellises.

  for (genvar n = 0; n < 4; n++) begin : g_acs
    localparam int P0 = 2 * (n % 2);
    localparam int P1 = 2 * (n % 2) + 1;

    logic [METRIC_BITS-1:0] candidate0;
    logic [METRIC_BITS-1:0] candidate1;
    logic [METRIC_BITS-1:0] gap;
    logic [METRIC_BITS-1:0] magnitude;
    logic [6:0]             branch0;
    logic [6:0]             branch1;

    assign branch0 = branch[2 * n];
    assign branch1 = branch[2 * n + 1];
    assign candidate0 = metric_q[P0] + {{(METRIC_BITS - 7){branch0[6]}}, branch0};
    assign candidate1 = metric_q[P1] + {{(METRIC_BITS - 7){branch1[6]}}, branch1};
    assign gap = candidate0 - candidate1;
    assign decision[n] = gap[METRIC_BITS-1];
    assign metric_new[n] = decision[n] ? candidate1 : candidate0;
    assign gap_new[n] = gap;

    // Delta from the registered difference, outside the recursion
    assign magnitude = gap_q[n][METRIC_BITS-1] ? -gap_q[n] : gap_q[n];
    assign deltas[n] = (magnitude > 10'd63) ? 6'd63 : magnitude[5:0];
  end

  // Engine 0 starts the segment in state 0. In the inner pass states 2 and 3
  // mirror states 0 and 1.
  assign metric_init[0] = '0;
  assign metric_init[1] = -10'sd128;
  assign metric_init[2] = pass_outer ? -10'sd128 : 10'sd0;
  assign metric_init[3] = -10'sd128;

  always_ff @(posedge clk) begin
    if (metric_clear) begin
      metric_q <= '0;
    end else if (metric_load) begin
      metric_q <= metric_init;
    end else begin
      metric_q <= metric_new;
    end
    decisions <= decision;
    gap_q <= gap_new;
  end

  // REGISTER EXCHANGE
  // Bit k of a state's register is the decision of step t - k on its survivor.
  // After the last step every register keeps shifting on its own, first with
  // the two state bits and then with zeros, so that the taps go on delivering
  // the ML states of the last 32 steps from the final best state.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      valid2_q <= 1'b0;
    end else begin
      valid_q <= step_valid;
      valid2_q <= valid_q;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_exchange
    localparam int P0 = 2 * (n % 2);
    localparam int P1 = 2 * (n % 2) + 1;

    logic [EXCHANGE-1:0] from_predecessor;

    assign forced_bit[n] = valid_q ? 1'(n % 2) : (valid2_q && (n >= 2));
    assign from_predecessor = decision[n] ? survivor_q[P1] : survivor_q[P0];
    assign survivor_next[n] = step_valid ? {from_predecessor[EXCHANGE-2:0], decision[n]} : {survivor_q[n][EXCHANGE-2:0], forced_bit[n]};
  end

  always_ff @(posedge clk) begin
    survivor_q <= survivor_next;
  end

  // BEST STATE
  // Largest metric, lowest index on a tie. It holds after the last step.

  always_comb begin
    logic ge01;
    logic ge02;
    logic ge03;
    logic ge12;
    logic ge13;
    logic ge23;
    logic [METRIC_BITS-1:0] gap01;
    logic [METRIC_BITS-1:0] gap02;
    logic [METRIC_BITS-1:0] gap03;
    logic [METRIC_BITS-1:0] gap12;
    logic [METRIC_BITS-1:0] gap13;
    logic [METRIC_BITS-1:0] gap23;
    gap01 = metric_q[0] - metric_q[1];
    gap02 = metric_q[0] - metric_q[2];
    gap03 = metric_q[0] - metric_q[3];
    gap12 = metric_q[1] - metric_q[2];
    gap13 = metric_q[1] - metric_q[3];
    gap23 = metric_q[2] - metric_q[3];
    ge01 = !gap01[METRIC_BITS-1];
    ge02 = !gap02[METRIC_BITS-1];
    ge03 = !gap03[METRIC_BITS-1];
    ge12 = !gap12[METRIC_BITS-1];
    ge13 = !gap13[METRIC_BITS-1];
    ge23 = !gap23[METRIC_BITS-1];
    if (ge01 && ge02 && ge03) begin
      best = 2'd0;
    end else if (!ge01 && ge12 && ge13) begin
      best = 2'd1;
    end else if (!ge02 && !ge12 && ge23) begin
      best = 2'd2;
    end else begin
      best = 2'd3;
    end
  end

  // ML STATE
  // The two oldest decisions of the best survivor are u of steps t - 32 and
  // t - 33 in the outer pass; in the inner pass the oldest is the state itself.

  assign best_tap = tap_q[best_q];

  always_ff @(posedge clk) begin
    if (valid_q) begin
      best_q <= best;
    end
    tap_q <= {survivor_q[3][EXCHANGE-1:EXCHANGE-2], survivor_q[2][EXCHANGE-1:EXCHANGE-2],
              survivor_q[1][EXCHANGE-1:EXCHANGE-2], survivor_q[0][EXCHANGE-1:EXCHANGE-2]};
    ml_state <= {pass_outer && best_tap[0], best_tap[1]};
  end

endmodule
