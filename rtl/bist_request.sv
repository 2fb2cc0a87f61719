// TCK side of the BIST request handshake and of the BIST result.
module bist_request (
  input  logic        tck,
  input  logic        tck_falling,
  input  logic        trst_n,
  input  logic        test_mode,
  input  logic        core_reset_n,  // raw rst_n pin
  input  logic        start,         // Update-DR of BIST_START with a 1
  input  logic        bist_ack,
  output logic        bist_req,
  input  logic [13:0] bist_result,   // clk domain, running in bit 13
  output logic [13:0] status
);

  logic core_ready;
  logic ack;
  logic running;
  logic busy;
  logic refused;

  // SYNCHRONIZERS

  reset_sync u_core_reset_sync (
    .clk       (tck),
    .rst_in_n  (core_reset_n),
    .test_mode (test_mode),
    .rst_out_n (core_ready)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .data_in  (bist_ack),
    .data_out (ack)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_running_sync (
    .clk      (tck),
    .rst_n    (core_ready),
    .data_in  (bist_result[13]),
    .data_out (running)
  );

  // REQUEST
  // The request is the update stage of BIST_START and moves on the falling
  // edge of TCK in Update-DR. A start is refused while the core is in reset,
  // while the previous request has not finished its four phases, or while
  // the synchronized running flag is high, so that a start during a run is
  // reported at the next Capture-DR and not when the run ends.

  assign busy = bist_req || ack;

  always_ff @(posedge tck_falling or negedge trst_n) begin
    if (!trst_n) begin
      bist_req <= 1'b0;
    end else if (ack) begin
      bist_req <= 1'b0;
    end else if (start && core_ready && !busy && !running) begin
      bist_req <= 1'b1;
    end
  end

  always_ff @(posedge tck_falling or negedge trst_n) begin
    if (!trst_n) begin
      refused <= 1'b0;
    end else if (start) begin
      refused <= busy || running || !core_ready;
    end
  end

  // RESULT WORD
  // Only running is synchronized. The clk side changes the other bits only
  // while running is high or while it answers a request, so they are taken
  // as one word while running is seen low and no request is in flight.
  // During a run the word is running alone. The word is cleared by the core
  // reset and not by trst_n, so a result stays readable after a TAP reset.

  logic [13:0] word;

  always_ff @(posedge tck or negedge core_ready) begin
    if (!core_ready) begin
      word <= 14'd0;
    end else if (running) begin
      word <= {1'b1, 13'd0};
    end else if (!busy) begin
      word <= {1'b0, bist_result[12:0]};
    end
  end

  assign status = {word[13:12], word[11] || refused, word[10:0]};

endmodule
