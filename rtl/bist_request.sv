// TCK side of the BIST request handshake.
module bist_request (
  input  logic tck,
  input  logic trst_n,
  input  logic test_mode,
  input  logic core_reset_n,   // raw rst_n pin
  input  logic start,          // Update-DR of BIST_START with a 1
  input  logic bist_ack,
  output logic bist_req,
  output logic refused
);

  logic core_ready;
  logic ack;
  logic busy;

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

  // REQUEST
  // A start is refused while the core is in reset or the previous request
  // has not finished its four phases.

  assign busy = bist_req || ack;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_req <= 1'b0;
    end else if (ack) begin
      bist_req <= 1'b0;
    end else if (start && core_ready && !busy) begin
      bist_req <= 1'b1;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      refused <= 1'b0;
    end else if (start) begin
      refused <= busy || !core_ready;
    end
  end

endmodule
