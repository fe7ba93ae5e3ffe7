// Reset synchronizer

module moco_reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic stage1_q;
  logic stage2_q;

  // release after two edges
  always_ff @(posedge clock or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Take the reset pin straight through in test mode, so that the scan
  // protocol controls every asynchronous clear.
  (* keep *)
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2_q),
    .A1 (reset_n_in),
    .S  (test_mode),
    .X  (reset_n_out)
  );

endmodule
