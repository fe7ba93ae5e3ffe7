// Memory BIST testbench

`timescale 1ns / 1ps

// Idle cycles of one macro around each change of A_BIST_EN. The pins are
// sampled at the falling edge, which gives the values of the next rising edge.
module moco_idle_check (
  input logic clock,
  input logic armed,
  input logic bist_en,
  input logic men,
  input logic bist_men
);

  logic previous_en;
  logic previous_men;
  logic previous_bist_men;
  bit   previous_valid = 1'b0;
  int   changes = 0;
  int   violations = 0;
  int   accesses = 0;
  int   cycle = 0;
  int   last_access = -1000000;
  int   last_change = -1000000;
  int   closest = 1000000;

  always @(negedge clock) begin
    if (armed) begin
      if (previous_valid && bist_en !== previous_en) begin
        changes++;
        if (men !== 1'b0 || bist_men !== 1'b0 || previous_men !== 1'b0 || previous_bist_men !== 1'b0) begin
          violations++;
          $display("mbist: ERROR at %0t ps: %m A_BIST_EN %b to %b with A_MEN %b then %b, A_BIST_MEN %b then %b",
                   $time, previous_en, bist_en, previous_men, men, previous_bist_men, bist_men);
        end
      end
      // keep the nearest functional access to a change, for the report
      if (previous_valid && bist_en !== previous_en) begin
        last_change = cycle;
        closest = (cycle - last_access < closest) ? cycle - last_access : closest;
      end
      if (men === 1'b1) begin
        accesses++;
        last_access = cycle;
        closest = (cycle - last_change < closest) ? cycle - last_change : closest;
      end
      previous_valid = 1'b1;
      cycle++;
    end
    previous_en = bist_en;
    previous_men = men;
    previous_bist_men = bist_men;
  end

endmodule

module moco_mbist_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real APB_PERIOD = 20.0;
  localparam int  BIST_CYCLES = 10250;
  localparam int  BIST_TIMEOUT = 20000;
  localparam logic [11:0] BIST_ADDRESS = 12'h020;
  localparam int  NEAREST_ACCESS = 8;

  // ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic [1:0]   in_slot = '0;
  logic [7:0]   in_bin = '0;
  logic         in_last = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [127:0] out_data;
  logic [1:0]   out_slot;
  logic [7:0]   out_bin;
  logic         out_last;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         test_phase;
  logic         bist_en = 1'b0;
  logic         bist_done;
  logic         bist_fail;

  moco dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_slot     (in_slot),
    .in_bin      (in_bin),
    .in_last     (in_last),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_slot    (out_slot),
    .out_bin     (out_bin),
    .out_last    (out_last),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_clk    (test_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .test_phase  (test_phase),
    .bist_en     (bist_en),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(APB_PERIOD / 2) apb_clk = !apb_clk;

  int          errors = 0;
  int          reported = 0;
  bit          checks_armed = 1'b0;
  bit          in_bist = 1'b0;
  longint      beats_in = 0;
  longint      beats_out = 0;
  bit          cell_fault = 1'b0;
  int          fault_bank = 0;
  int          fault_address = 0;
  int          fault_bit = 0;
  bit          fault_value = 1'b0;
  logic [31:0] fault_mask = '0;

  task automatic fail(input string message);
    errors++;
    if (reported < 25) begin
      $display("mbist: ERROR at %0t ps: %s", $time, message);
      reported++;
    end
  endtask

  task automatic report_idle(input int bank, input int changes, input int violations, input int accesses, input int closest, input int runs);
    $display("mbist: bank %0d macro, %0d A_BIST_EN changes checked, %0d idle-cycle violations, %0d functional accesses, nearest %0d cycles from a change",
             bank, changes, violations, accesses, closest);
    if (changes != 2 * runs) begin
      fail($sformatf("bank %0d macro saw %0d changes of A_BIST_EN in %0d test runs", bank, changes, runs));
    end
    if (violations != 0) begin
      fail($sformatf("bank %0d macro accessed in the idle cycle of A_BIST_EN", bank));
    end
    if (closest > NEAREST_ACCESS) begin
      fail($sformatf("bank %0d macro saw no functional access within %0d cycles of a change, so its idle check is not exercised", bank, NEAREST_ACCESS));
    end
  endtask

  // macro checkers and fault hooks, from the netlist
  `include "banks.svh"

  // Keep the input link busy with beats in slot and bin order, so that
  // the writer is writing when each test starts and ends. Inputs change
  // at the falling edge, and a transfer is due at the next rising edge
  // when valid and ready are both high.
  bit in_due = 1'b0;
  bit out_due = 1'b0;
  int bist_cycles = 0;

  always @(negedge core_clk) begin
    if (in_due) begin
      beats_in++;
      in_data = {$urandom, $urandom, $urandom, $urandom};
      if (in_bin == 8'd255) begin
        in_slot = (in_slot == 2'd2) ? 2'd0 : in_slot + 2'd1;
      end
      in_bin = in_bin + 8'd1;
    end
    if (out_due) begin
      beats_out++;
    end
    if (in_bist) begin
      in_slot = 2'd0;
      in_bin = 8'd0;
    end
    in_valid = core_rst_n;
    in_last = (in_slot == 2'd2) && (in_bin == 8'd255);
    in_due = in_valid && in_ready;
    out_due = out_valid && out_ready;

    // The link must be quiet while the macros are under test, from a few
    // cycles after bist_en for its synchronizer.
    bist_cycles = in_bist ? bist_cycles + 1 : 0;
    if (bist_cycles > 8 && (in_ready || out_valid)) begin
      fail($sformatf("in_ready %b, out_valid %b in cycle %0d of the memory test", in_ready, out_valid, bist_cycles));
    end
  end

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int waited;

    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    apb_penable = 1'b0;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    #1;
    waited = 0;
    while (!apb_pready && waited < 40) begin
      @(negedge apb_clk);
      waited++;
    end
    if (!apb_pready) begin
      fail($sformatf("APB read of 0x%03h not ready", address));
    end
    if (apb_pslverr) begin
      fail($sformatf("APB read of 0x%03h ended in PSLVERR", address));
    end
    data = apb_prdata;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Run one memory test and compare bist_fail and the BIST register with
  // the expected bank fail bits.
  task automatic run_test(input string name, input logic [11:0] expected);
    int          cycles;
    logic [31:0] status;

    $display("mbist: %s, starting after %0d beats in and %0d out, input at slot %0d bin %0d, output at slot %0d bin %0d",
             name, beats_in, beats_out, in_slot, in_bin, out_slot, out_bin);
    @(negedge core_clk);
    bist_en = 1'b1;
    in_bist = 1'b1;
    cycles = 0;
    while (!bist_done && cycles < BIST_TIMEOUT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (!bist_done) begin
      fail($sformatf("%s: bist_done not seen in %0d cycles", name, BIST_TIMEOUT));
      return;
    end
    $display("mbist: %s, bist_done after %0d core_clk cycles, bist_fail %b", name, cycles, bist_fail);
    if (cycles < BIST_CYCLES - 1 || cycles > BIST_CYCLES + 1) begin
      fail($sformatf("%s: bist_done after %0d cycles, the specification gives %0d", name, cycles, BIST_CYCLES));
    end
    if (bist_fail !== (expected != 0)) begin
      fail($sformatf("%s: bist_fail %b, expected %b", name, bist_fail, expected != 0));
    end

    // read the fail bits in the test, then after its exit
    apb_read(BIST_ADDRESS, status);
    $display("mbist: %s, BIST register 0x%08h in the test", name, status);
    if (status[11:0] !== expected || status[16] !== 1'b1) begin
      fail($sformatf("%s: BIST register 0x%08h, expected fail bits 0x%03h and DONE", name, status, expected));
    end
    repeat (20) @(negedge core_clk);
    bist_en = 1'b0;
    in_bist = 1'b0;
    repeat (40) @(negedge core_clk);
    if (bist_done !== 1'b0) begin
      fail($sformatf("%s: bist_done still high after exit", name));
    end
    apb_read(BIST_ADDRESS, status);
    $display("mbist: %s, BIST register 0x%08h after exit", name, status);
    if (status[11:0] !== expected || status[16] !== 1'b1) begin
      fail($sformatf("%s: BIST register 0x%08h after exit, expected fail bits 0x%03h and DONE", name, status, expected));
    end
  endtask

  initial begin
    int          seed;
    int          output_bank;
    int          output_bit;
    logic [31:0] value;
    longint      beats_before;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    output_bank = $urandom_range(11);
    output_bit = $urandom_range(31);
    fault_bank = (output_bank + 1 + $urandom_range(10)) % 12;
    fault_address = $urandom_range(511);
    fault_bit = $urandom_range(31);
    $display("mbist: seed %0d, output fault bank %0d bit %0d, cell fault bank %0d address %0d bit %0d",
             seed, output_bank, output_bit, fault_bank, fault_address, fault_bit);

    // Assert both resets for ten cycles. They fall after time zero because
    // the cell models clear only on a reset edge.
    #1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    checks_armed = 1'b1;
    apb_read(12'h000, value);
    if (value !== 32'h4D4F4301) begin
      fail($sformatf("ID register 0x%08h", value));
    end
    apb_read(BIST_ADDRESS, value);
    if (value !== 32'h0) begin
      fail($sformatf("BIST register 0x%08h after reset", value));
    end

    // Run each test after a different length of traffic. The writer
    // restarts at slot 0 after each exit and takes a beat every two
    // cycles, so the tests start while it writes slots 0, 1, 2 and 2, and
    // the last while the readout reads slot 2.
    repeat (2000) @(negedge core_clk);
    if (beats_in == 0 || beats_out == 0) begin
      fail($sformatf("no traffic before the test, %0d beats in, %0d out", beats_in, beats_out));
    end
    run_test("good macros", 12'h000);

    // a stuck data output bit
    repeat (700) @(negedge core_clk);
    fault_mask = 32'h1 << output_bit;
    fault_value = 1'($urandom);
    force_output(output_bank);
    run_test($sformatf("A_DOUT[%0d] of bank %0d stuck at %0d", output_bit, output_bank, fault_value), 12'h1 << output_bank);
    release_output(output_bank);

    // a stuck memory cell
    repeat (1300) @(negedge core_clk);
    fault_value = 1'($urandom);
    cell_fault = 1'b1;
    run_test($sformatf("cell %0d bit %0d of bank %0d stuck at %0d", fault_address, fault_bit, fault_bank, fault_value), 12'h1 << fault_bank);
    cell_fault = 1'b0;

    // good again, so the fail bits of the last test must clear
    repeat (2700) @(negedge core_clk);
    beats_before = beats_in;
    run_test("good macros after the faults", 12'h000);
    repeat (1000) @(negedge core_clk);
    if (beats_in == beats_before) begin
      fail("no input beat accepted after the last test");
    end

    // idle cycles at every macro
    check_idle(4);

    $display("mbist: %0d beats in, %0d beats out, %0d errors", beats_in, beats_out, errors);
    if (errors != 0) begin
      $display("MBIST FAIL");
      $fatal(1, "mbist: %0d errors", errors);
    end
    $display("MBIST PASS");
    $finish;
  end

endmodule
