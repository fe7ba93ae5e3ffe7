// Group clock multiplexer

module moco_clock_mux (
  input  logic func_clock,
  input  logic capture_clock,
  input  logic shift_clock,
  input  logic test_mode,
  input  logic scan_en,
  output logic clock_out
);

  logic mode_clock;
  logic shift_select;

  // select mode clock
  (* keep *)
  sg13g2_mux2_2 u_mode_mux (
    .A0 (func_clock),
    .A1 (capture_clock),
    .S  (test_mode),
    .X  (mode_clock)
  );

  // decode shift mode
  (* keep *)
  sg13g2_and2_1 u_shift_select (
    .A (test_mode),
    .B (scan_en),
    .X (shift_select)
  );

  // override with shift clock
  (* keep *)
  sg13g2_mux2_2 u_shift_mux (
    .A0 (mode_clock),
    .A1 (shift_clock),
    .S  (shift_select),
    .X  (clock_out)
  );

endmodule
