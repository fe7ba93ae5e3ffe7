// Scan shift and capture testbench

`timescale 1ns / 1ps

module moco_scan_tb;

  localparam real TEST_HALF = 5.0;
  localparam real CORE_HIGH = 4.167;
  localparam real SHIFT_PERIOD = 40.0;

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
  logic         out_ready = 1'b0;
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

  // registers in chain order, traced from the netlist
  `include "chains.svh"

  // scan loads that open the clock gates
  `include "patterns.svh"

  int          longest;
  bit          model [FLOPS];
  bit          known [FLOPS];
  bit          captured [FLOPS];
  bit          toggled [FLOPS];
  bit          fill_care [FLOPS];
  bit          fill_value [FLOPS];
  bit          link_parity [FLOPS];
  int unsigned edges [FLOPS];
  int          edge_group = -1;
  int          errors = 0;
  int          reported = 0;
  longint      compared = 0;

  task automatic fail(input string message);
    errors++;
    if (reported < 25) begin
      $display("scan: ERROR at %0t ps: %s", $time, message);
      reported++;
    end
  endtask

  // Count the clock edges of every register, and check that a shift edge
  // reaches only the registers of the group whose turn it is.
  for (genvar k = 0; k < FLOPS; k++) begin : g_edge
    always @(posedge flop_clock[k]) begin
      edges[k]++;
      if (edge_group >= 0 && edge_group != FLOP_GROUP[k]) begin
        fail($sformatf("%s of group %0d clocked in the slot of group %0d", flop_name[k], FLOP_GROUP[k], edge_group));
      end
    end
  end

  // shift every chain by count bits, comparing scan_out with the model
  task automatic shift(input int count);
    int unsigned edges_before [FLOPS];
    int          mismatches;

    edges_before = edges;
    mismatches = 0;
    for (int step = 0; step < count; step++) begin
      for (int g = 0; g < 4; g++) begin
        if (g == 0 && test_phase !== 1'b1) begin
          fail("test_phase low in the period before the shift_clk0 edge");
        end
        for (int c = 2 * g; c < 2 * g + 2; c++) begin
          int first;
          int last;
          bit value;

          first = CHAIN_START[c];
          last = first + CHAIN_LENGTH[c] - 1;
          if (known[last]) begin
            compared++;
            if (scan_out[c] !== (model[last] ^ CHAIN_OUT_INVERT[c])) begin
              mismatches++;
              fail($sformatf("chain %0d scan_out %b, expected %b from %s", c, scan_out[c], model[last] ^ CHAIN_OUT_INVERT[c], flop_name[last]));
            end
          end
          for (int p = last; p > first; p--) begin
            model[p] = model[p - 1] ^ LINK_INVERT[p];
            known[p] = known[p - 1];
          end
          value = 1'($urandom);
          if (count - 1 - step < CHAIN_LENGTH[c] && fill_care[first + count - 1 - step]) begin
            value = fill_value[first + count - 1 - step] ^ link_parity[first + count - 1 - step];
          end
          model[first] = value ^ LINK_INVERT[first];
          known[first] = 1'b1;
          scan_in[c] = value;
        end
        edge_group = g;
        #(TEST_HALF) test_clk = 1'b1;
        #(TEST_HALF) test_clk = 1'b0;
      end
    end
    edge_group = -1;

    for (int k = 0; k < FLOPS; k++) begin
      if (edges[k] - edges_before[k] != count) begin
        fail($sformatf("%s took %0d shift edges in %0d shifts", flop_name[k], edges[k] - edges_before[k], count));
      end
      if (fill_care[k] && model[k] != fill_value[k]) begin
        fail($sformatf("%s loaded with %b, the load asks for %b", flop_name[k], model[k], fill_value[k]));
      end
    end
    $display("scan: shifted %0d bits into every chain, %0d scan_out mismatches", count, mismatches);
  endtask

  // set the bits that the next shift loads, or none for a load below zero
  task automatic set_load(input int load);
    for (int k = 0; k < FLOPS; k++) begin
      fill_care[k] = 1'b0;
      fill_value[k] = 1'b0;
    end
    if (load >= 0) begin
      for (int i = CARE_START[load]; i < CARE_START[load + 1]; i++) begin
        fill_care[CARE_FLOP[i]] = 1'b1;
        fill_value[CARE_FLOP[i]] = CARE_VALUE[i];
      end
    end
  endtask

  // count the registers that took a capture edge and a new value
  task automatic report_captures(input string rounds);
    int clocked;
    int changed;

    clocked = 0;
    changed = 0;
    for (int k = 0; k < FLOPS; k++) begin
      clocked += captured[k] ? 1 : 0;
      changed += toggled[k] ? 1 : 0;
    end
    $display("scan: after %s, %0d of %0d registers took a capture edge, %0d of them a value other than the one they held",
             rounds, clocked, FLOPS, changed);
  endtask

  // compare every register with the model
  task automatic check_state(input string step);
    int mismatches;

    mismatches = 0;
    for (int k = 0; k < FLOPS; k++) begin
      if (!known[k]) begin
        fail($sformatf("%s unknown after %s", flop_name[k], step));
      end else if (flop_q[k] !== model[k]) begin
        mismatches++;
        fail($sformatf("%s holds %b after %s, expected %b", flop_name[k], flop_q[k], step, model[k]));
      end
      if (flop_reset[k] !== 1'b1) begin
        fail($sformatf("%s in reset after %s", flop_name[k], step));
      end
    end
    $display("scan: %0d registers checked after %s, %0d mismatches", FLOPS, step, mismatches);
  endtask

  // Change scan_en with test_clk and core_clk stopped low, then wait one
  // shift period. No register may see an edge meanwhile.
  task automatic set_scan_en(input bit value);
    int unsigned edges_before [FLOPS];

    edges_before = edges;
    scan_en = value;
    #(SHIFT_PERIOD);
    for (int k = 0; k < FLOPS; k++) begin
      if (edges[k] != edges_before[k]) begin
        fail($sformatf("%s clocked while scan_en changed to %b", flop_name[k], value));
      end
      if (flop_sce[k] !== value) begin
        fail($sformatf("%s SCE %b with scan_en %b", flop_name[k], flop_sce[k], value));
      end
    end
  endtask

  // Pulse core_clk once. A register whose clock gates were open before
  // the edge must take its D pin, and every other register must hold.
  task automatic capture(input int pattern, input int load);
    bit          d_before [FLOPS];
    bit          q_before [FLOPS];
    bit          open_before [FLOPS];
    int unsigned edges_before [FLOPS];
    int          clocked;
    int          changed;
    int          mismatches;

    in_valid = 1'($urandom);
    in_data = {$urandom, $urandom, $urandom, $urandom};
    in_slot = 2'($urandom);
    in_bin = 8'($urandom);
    in_last = 1'($urandom);
    out_ready = 1'($urandom);
    apb_psel = 1'($urandom);
    apb_penable = 1'($urandom);
    apb_pwrite = 1'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
    if (load >= 0) begin
      drive_load_ports(load);
    end
    #(TEST_HALF);

    // The load must open every gate that the solver gave it.
    if (load >= 0) begin
      for (int i = TARGET_START[load]; i < TARGET_START[load + 1]; i++) begin
        if (gate_open[TARGET_GATE[i]] !== 1'b1) begin
          fail($sformatf("load %0d leaves %s closed", load, gate_name[TARGET_GATE[i]]));
        end
      end
    end

    for (int k = 0; k < FLOPS; k++) begin
      d_before[k] = flop_d[k];
      q_before[k] = flop_q[k];
      open_before[k] = flop_enable[k];
    end
    edges_before = edges;
    core_clk = 1'b1;
    #(CORE_HIGH) core_clk = 1'b0;
    #(SHIFT_PERIOD - CORE_HIGH - TEST_HALF);

    clocked = 0;
    changed = 0;
    mismatches = 0;
    for (int k = 0; k < FLOPS; k++) begin
      int unsigned pulses;
      bit          expected;

      pulses = edges[k] - edges_before[k];
      if (pulses > 1) begin
        fail($sformatf("%s took %0d edges in one capture", flop_name[k], pulses));
      end
      if ((pulses != 0) != open_before[k]) begin
        fail($sformatf("%s took %0d edges with its clock gates %s", flop_name[k], pulses, open_before[k] ? "open" : "closed"));
      end
      expected = (pulses != 0) ? d_before[k] : q_before[k];
      if (flop_q[k] !== expected) begin
        mismatches++;
        fail($sformatf("%s captured %b, expected %b", flop_name[k], flop_q[k], expected));
      end
      clocked += (pulses != 0) ? 1 : 0;
      captured[k] |= (pulses != 0);
      toggled[k] |= (pulses != 0) && (expected != q_before[k]);
      changed += (expected != q_before[k]) ? 1 : 0;
      model[k] = expected;
    end
    $display("scan: capture %0d%s, %0d registers clocked, %0d held by their clock gates, %0d changed, %0d mismatches",
             pattern, (load >= 0) ? $sformatf(" (load %0d)", load) : "", clocked, FLOPS - clocked, changed, mismatches);
  endtask

  initial begin
    int    seed;
    int    patterns;
    int    passes;
    int    record;
    string vcd;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("patterns=%d", patterns)) patterns = 16;
    if (!$value$plusargs("passes=%d", passes)) passes = 8;
    if (!$value$plusargs("record=%d", record)) record = 0;
    if (!$value$plusargs("vcd=%s", vcd)) vcd = "shift.vcd";
    void'($urandom(seed));
    longest = 0;
    for (int c = 0; c < 8; c++) begin
      longest = (CHAIN_LENGTH[c] > longest) ? CHAIN_LENGTH[c] : longest;
    end
    for (int k = 0; k < FLOPS; k++) begin
      model[k] = 1'b0;
      known[k] = 1'b0;
      captured[k] = 1'b0;
      toggled[k] = 1'b0;
      fill_care[k] = 1'b0;
      fill_value[k] = 1'b0;
      edges[k] = 0;
    end
    for (int c = 0; c < 8; c++) begin
      bit parity;

      parity = 1'b0;
      for (int k = CHAIN_START[c]; k < CHAIN_START[c] + CHAIN_LENGTH[c]; k++) begin
        parity ^= LINK_INVERT[k];
        link_parity[k] = parity;
      end
    end
    $display("scan: %0d registers in 8 chains, longest %0d, seed %0d", FLOPS, longest, seed);

    // Pulse scan_en with every clock stopped. The cell models clear only on
    // a reset edge, so a low level from time zero would leave the divider
    // ring in its random start state.
    scan_en = 1'b1;
    #(SHIFT_PERIOD);
    scan_en = 1'b0;
    #(SHIFT_PERIOD);

    // enter scan test mode
    test_mode = 1'b1;
    #(SHIFT_PERIOD);
    set_scan_en(1'b1);

    if (record > 0) begin
      // Record a random shift for the shift-mode power. The registers start
      // from a random state, so every chain toggles from the first shift.
      $display("scan: recording %0d shifts into %s", record, vcd);
      $dumpfile(vcd);
      $dumpvars;
      shift(record);
      $dumpflush;
    end else begin
      // fill the chains, then flush a second pattern through them
      shift(longest);
      shift(longest);
      check_state("the flush");

      // shift, capture and shift
      for (int pattern = 1; pattern <= patterns; pattern++) begin
        set_scan_en(1'b0);
        capture(pattern, -1);
        set_scan_en(1'b1);
        set_load((pattern == patterns && passes > 0) ? 0 : -1);
        shift(longest);
        check_state($sformatf("the unload of capture %0d", pattern));
      end
      report_captures($sformatf("%0d random captures", patterns));

      // Repeat the gate-opening loads with fresh random bits elsewhere, so
      // that more of the registers behind each gate take a new value.
      for (int pass = 0; pass < passes; pass++) begin
        for (int load = 0; load < LOADS; load++) begin
          int pattern;
          int next;

          pattern = patterns + pass * LOADS + load + 1;
          next = (load + 1 < LOADS) ? load + 1 : (pass + 1 < passes) ? 0 : -1;
          set_scan_en(1'b0);
          capture(pattern, load);
          set_scan_en(1'b1);
          set_load(next);
          shift(longest);
          check_state($sformatf("the unload of capture %0d", pattern));
        end
      end
      report_captures($sformatf("%0d passes of %0d gate-opening loads", passes, LOADS));

      // count the registers behind each gate that took a capture edge
      begin
        int    registers [GATES];
        int    clocked [GATES];
        int    changed [GATES];
        int    file;
        string path;

        for (int g = 0; g < GATES; g++) begin
          registers[g] = 0;
          clocked[g] = 0;
          changed[g] = 0;
        end
        for (int k = 0; k < FLOPS; k++) begin
          if (FLOP_GATE[k] >= 0) begin
            registers[FLOP_GATE[k]]++;
            clocked[FLOP_GATE[k]] += captured[k] ? 1 : 0;
            changed[FLOP_GATE[k]] += toggled[k] ? 1 : 0;
          end
        end
        if (!$value$plusargs("gates=%s", path)) path = "gate_captures.txt";
        file = $fopen(path, "w");
        $fdisplay(file, "# gate registers clocked changed, over all captures");
        for (int g = 0; g < GATES; g++) begin
          $fdisplay(file, "%s %0d %0d %0d", gate_name[g], registers[g], clocked[g], changed[g]);
        end
        $fclose(file);
      end

      // list the registers that no capture clocked
      begin
        int    total;
        int    file;
        string path;

        total = 0;
        if (!$value$plusargs("uncaptured=%s", path)) path = "uncaptured.txt";
        file = $fopen(path, "w");
        for (int k = 0; k < FLOPS; k++) begin
          total += captured[k] ? 1 : 0;
          if (!captured[k]) begin
            $fdisplay(file, "%s", flop_name[k]);
          end
        end
        $fclose(file);
        $display("scan: %0d of %0d registers took a capture edge in at least one of %0d captures, the others are listed in %s",
                 total, FLOPS, patterns + passes * LOADS, path);
      end
    end

    $display("scan: %0d scan_out bits compared, %0d errors", compared, errors);
    if (errors != 0) begin
      $display("SCAN FAIL");
      $fatal(1, "scan: %0d errors", errors);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
