// Four-state check of the control outputs
`timescale 1ns/1ps

module moco_xcheck_tb;

  localparam int CYCLE_BEATS = 768;
  localparam int REPORT_LIMIT = 10;

  // ports
  logic         core_clk = 0;
  logic         core_rst_n;
  logic         apb_clk = 0;
  logic         apb_rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic [1:0]   in_slot;
  logic [7:0]   in_bin;
  logic         in_last;
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic [1:0]   out_slot;
  logic [7:0]   out_bin;
  logic         out_last;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_clk = 0;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         test_phase;
  logic         bist_en;
  logic         bist_done;
  logic         bist_fail;

  moco dut (.*);

  // clocks
  always #4.1665 core_clk = !core_clk;
  always #5.0 test_clk = !test_clk;
  initial begin
    #3.1;
    forever #10.0 apb_clk = !apb_clk;
  end

  bit checking = 0;
  int checks = 0;
  int unknowns = 0;
  int beats_in = 0;
  int beats_out = 0;
  int cycles = 0;
  int start_cycle = 0;

  // Report every control output that is unknown or floating. The parity of the bits is X when any bit is
  // X or Z; Icarus 13 reports $isunknown true on a known concatenation, so it is not used.
  task automatic check_controls(input string domain);
    checks++;
    if ((^{in_ready, out_valid, out_last, apb_pready, apb_pslverr, bist_done, bist_fail, test_phase,
           scan_out}) !== 1'bx)
      return;
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("[%0t] %s: in_ready %b out_valid %b out_last %b apb_pready %b apb_pslverr %b bist_done %b bist_fail %b test_phase %b scan_out %b",
               $realtime, domain, in_ready, out_valid, out_last, apb_pready, apb_pslverr, bist_done, bist_fail,
               test_phase, scan_out);
  endtask

  always @(negedge core_clk)
    if (checking)
      check_controls("core_clk");

  always @(negedge apb_clk)
    if (checking)
      check_controls("apb_clk");

  // Read one register and return PSLVERR.
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(negedge apb_clk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = address;
    @(negedge apb_clk);
    apb_penable = 1;
    for (int i = 0; i < 200 && apb_pready !== 1'b1; i++)
      @(negedge apb_clk);
    data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // Send one TDM cycle of counting data.
  task automatic send_cycle();
    for (int position = 0; position < CYCLE_BEATS; position++) begin
      in_valid = 1;
      in_slot = 2'(position / 256);
      in_bin = 8'(position % 256);
      in_last = (position == CYCLE_BEATS - 1);
      in_data = {4{16'(position), 16'(3 * position)}};
      for (int i = 0; i < 4000 && in_ready !== 1'b1; i++)
        @(negedge core_clk);
      if (in_ready !== 1'b1)
        break;
      @(negedge core_clk);
      beats_in++;
    end
    in_valid = 0;
  endtask

  always @(posedge core_clk) begin
    cycles++;
    if (checking && out_valid === 1'b1 && out_ready === 1'b1)
      beats_out++;
  end

  initial begin
    logic [31:0] data;
    logic error;
    bit skip_reset;
    skip_reset = $test$plusargs("no_reset");

    // inputs at rest
    core_rst_n = skip_reset;
    apb_rst_n = skip_reset;
    in_valid = 0;
    in_data = '0;
    in_slot = '0;
    in_bin = '0;
    in_last = 0;
    out_ready = 1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    bist_en = 0;
    if (skip_reset)
      $display("xcheck: reset skipped");
    else
      $display("xcheck: reset for 10 core cycles");

    // reset, then check from the first cycle after it
    repeat (10) @(posedge core_clk);
    #2.0;
    core_rst_n = 1;
    apb_rst_n = 1;
    repeat (3) @(posedge core_clk);
    checking = 1;
    repeat (50) @(posedge core_clk);
    $display("xcheck: idle after reset, %0d checks, %0d unknown", checks, unknowns);

    // register accesses
    apb_read(12'h000, data, error);
    $display("xcheck: ID reads %h, PSLVERR %b", data, error);
    apb_read(12'h024, data, error);
    $display("xcheck: unmapped read, PSLVERR %b", error);

    // one cycle through the datapath
    @(negedge core_clk);
    start_cycle = cycles;
    send_cycle();
    $display("xcheck: %0d beats in over %0d cycles, %0d checks, %0d unknown", beats_in, cycles - start_cycle,
             checks, unknowns);
    for (int i = 0; i < 4000 && beats_out < CYCLE_BEATS; i++)
      @(posedge core_clk);
    repeat (100) @(posedge core_clk);
    $display("xcheck: %0d beats out, %0d checks, %0d unknown", beats_out, checks, unknowns);

    if (unknowns == 0 && beats_out == CYCLE_BEATS)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d of %0d checks found an unknown control output, %0d of %0d beats out", unknowns,
               checks, beats_out, CYCLE_BEATS);
    $finish;
  end

endmodule
