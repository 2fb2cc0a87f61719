// Reliability update over the last D steps, fed by the survivor RAM and the ML states.
module reliability_pipe #(
  parameter int RELIABILITY_DEPTH = 30
) (
  input  logic        clk,
  input  logic        pass_outer,
  input  logic        last_outer,
  input  logic [27:0] survivor,         // survivor RAM word of step j
  input  logic [1:0]  ml_state,         // m(j)
  output logic [11:0] reliability,      // step j - D + 1, as two 6-bit fields
  output logic [1:0]  ml_bits
);

  localparam int D = RELIABILITY_DEPTH;

  // Step j's competitor differs from the ML path at step j in every bit, and at
  // older steps where the survivor of its predecessor differs. Each state keeps
  // that difference, bit by bit, for D - 1 steps back in a register exchange
  // driven by the same decisions as its survivor. The reliabilities of the last
  // D steps travel down a line and take the minimum with delta(m(j)) wherever
  // the competitor's bit differs.

  logic [3:0]                   decision;
  logic [3:0][5:0]              delta;
  logic                         ml_decision;
  logic [1:0]                   path_bits;
  logic [1:0]                   out_bits;
  logic [3:0][1:0]              state_diff;

  logic [3:0]                   decision_q;
  logic [3:0][1:0]              state_diff_q;
  logic [1:0]                   competitor_q;
  logic [5:0]                   delta_q;
  logic [1:0]                   out_bits_q;
  logic [5:0]                   apriori_q;

  logic [3:0][D-2:0][1:0]       path_diff_q;
  logic [D-1:1][1:0]            mask;
  logic [D-1:0][1:0][5:0]       line_q;
  logic [D-1:0][1:0]            bits_q;

  // ML TRANSITION OF STEP J

  assign decision = survivor[3:0];

  for (genvar n = 0; n < 4; n++) begin : g_state_bits
    localparam bit HIGH = (n >= 2);
    localparam bit LOW = (n % 2 == 1);

    assign delta[n] = survivor[4 + 6 * n +: 6];
    assign state_diff[n] = (pass_outer ? {HIGH ^ decision[n], HIGH ^ LOW ^ decision[n]} : {1'b0, LOW ^ decision[n]}) ^ path_bits;
  end

  assign ml_decision = decision[ml_state];

  // Outer bits are c1 and c0, and the inner bit is a, each a function of the
  // state and its decision.
  assign path_bits = pass_outer ? {ml_state[1] ^ ml_decision, ml_state[1] ^ ml_state[0] ^ ml_decision}
                                : {1'b0, ml_state[0] ^ ml_decision};
  assign out_bits = {last_outer ? ml_state[1] : path_bits[1], path_bits[0]};

  always_ff @(posedge clk) begin
    decision_q <= decision;
    state_diff_q <= state_diff;
    competitor_q <= {ml_state[0], !ml_decision};
    delta_q <= delta[ml_state];
    out_bits_q <= out_bits;
    apriori_q <= survivor[27:22];
  end

  // PATH DIFFERENCES

  logic [3:0][D-2:0][1:0] path_from;
  logic [D-2:0][1:0]      competitor_path;

  for (genvar n = 0; n < 4; n++) begin : g_path
    localparam int P0 = 2 * (n % 2);
    localparam int P1 = 2 * (n % 2) + 1;

    assign path_from[n] = decision_q[n] ? path_diff_q[P1] : path_diff_q[P0];

    always_ff @(posedge clk) begin
      path_diff_q[n] <= {path_from[n][D-3:0], state_diff_q[n]};
    end
  end

  always_comb begin
    case (competitor_q)
      2'd0: competitor_path = path_diff_q[0];
      2'd1: competitor_path = path_diff_q[1];
      2'd2: competitor_path = path_diff_q[2];
      default: competitor_path = path_diff_q[3];
    endcase
  end

  assign mask = competitor_path;

  // RELIABILITY LINE
  // In the inner pass the second field carries the a priori value of the step
  // instead, and its mask bits stay 0.

  always_ff @(posedge clk) begin
    line_q[0] <= {pass_outer ? delta_q : apriori_q, delta_q};
    bits_q <= {bits_q[D-2:0], out_bits_q};
  end

  for (genvar k = 1; k < D; k++) begin : g_line
    for (genvar b = 0; b < 2; b++) begin : g_bit
      always_ff @(posedge clk) begin
        if (mask[k][b] && (delta_q < line_q[k - 1][b])) begin
          line_q[k][b] <= delta_q;
        end else begin
          line_q[k][b] <= line_q[k - 1][b];
        end
      end
    end
  end

  assign reliability = line_q[D-1];
  assign ml_bits = bits_q[D-1];

endmodule
