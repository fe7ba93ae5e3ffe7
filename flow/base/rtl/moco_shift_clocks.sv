// Shift clock divider

module moco_shift_clocks (
  input  logic       test_clk,
  input  logic       scan_en,
  output logic [3:0] shift_clock,
  output logic       test_phase
);

  logic [3:0] ring_q;

  // Hold the ring at 0001 while scan_en is low, so the first test_clk edge
  // of a shift gives the shift_clk0 pulse.
  always_ff @(posedge test_clk or negedge scan_en) begin
    if (!scan_en) begin
      ring_q <= 4'b0001;
    end else begin
      ring_q <= {ring_q[2:0], ring_q[3]};
    end
  end

  // gate one clock per group
  for (genvar k = 0; k < 4; k++) begin : g_gate
    moco_clock_gate u_gate (
      .clock       (test_clk),
      .enable      (ring_q[k]),
      .scan_en     (1'b0),
      .gated_clock (shift_clock[k])
    );
  end

  assign test_phase = ring_q[0];

endmodule
