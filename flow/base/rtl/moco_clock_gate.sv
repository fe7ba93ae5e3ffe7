// Clock gate

module moco_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clock
);

  (* keep *)
  sg13g2_slgcp_1 u_gate (
    .CLK  (clock),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (gated_clock)
  );

endmodule
