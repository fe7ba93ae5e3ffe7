// Power workload recording

module moco_power_tb;

  moco_tb bench ();

  // dump the design's nets for the whole run
  initial begin
    string vcd;
    if (!$value$plusargs("vcd=%s", vcd)) vcd = "func.vcd";
    $dumpfile(vcd);
    $dumpvars;
  end

endmodule
