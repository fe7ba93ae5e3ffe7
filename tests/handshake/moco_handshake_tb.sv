// APB handshake against resets
`timescale 1ns/1ps

module moco_handshake_tb;

  localparam real CORE_HALF = 4.1665;
  localparam real CORE_RESET_MIN = 2 * 2 * CORE_HALF;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDR_GAIN = 12'h00C;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0000;
  localparam logic [31:0] GAIN_RESET = 32'h1000_4000;
  localparam logic [31:0] THRESHOLD_VALUE = 32'h1111_1111;
  localparam logic [31:0] GAIN_VALUE = 32'h2345_6789;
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

  // clocks, apb_clk at 25 MHz by default
  real apb_half = 20.0;
  always #CORE_HALF core_clk = !core_clk;
  always #5.0 test_clk = !test_clk;
  initial begin
    if ($value$plusargs("apb_half=%f", apb_half))
      $display("handshake: apb_clk half period %0.3f ns", apb_half);
    #3.1;
    forever #(apb_half) apb_clk = !apb_clk;
  end

  int failures = 0;
  int trials = 0;
  int windows = 0;
  int transfers = 0;
  int requests = 0;
  int resets = 0;

  task automatic fail(input string text);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("[%0.3f] HANDSHAKE FAIL %s", $realtime, text);
  endtask

  // Answer window: from the bridge's first sample of ack high until one
  // apb_clk edge after req falls, the core's answer must hold.
  bit answer_window = 0;
  logic [32:0] answer_held;
  always @(posedge dut.u_apb_bridge.u_ack_sync.stage1_q)
    if (apb_rst_n === 1'b1 && !answer_window) begin
      answer_window = 1;
      answer_held = {dut.u_regs.ack_slverr, dut.u_regs.ack_rdata};
      windows++;
    end

  always @(dut.u_regs.ack_rdata or dut.u_regs.ack_slverr)
    if (answer_window && {dut.u_regs.ack_slverr, dut.u_regs.ack_rdata} !== answer_held)
      fail($sformatf("answer changed from %h to %h while the bridge may take it",
                     answer_held, {dut.u_regs.ack_slverr, dut.u_regs.ack_rdata}));

  always @(negedge dut.u_apb_bridge.req) begin
    @(posedge apb_clk);
    #0.001;
    answer_window = 0;
  end

  always @(negedge apb_rst_n)
    answer_window = 0;

  // Held request: it may change only while the core's request synchronizer
  // and acknowledge are low, so the core never samples it changing.
  always @(dut.u_apb_bridge.req_write or dut.u_apb_bridge.req_addr or dut.u_apb_bridge.req_wdata)
    if ($realtime > 0 && (dut.u_regs.u_req_sync.stage1_q !== 1'b0 || dut.u_regs.u_req_sync.stage2_q !== 1'b0
                          || dut.u_regs.ack !== 1'b0))
      fail($sformatf("held request changed with the core's req synchronizer at %b%b and ack %b",
                     dut.u_regs.u_req_sync.stage1_q, dut.u_regs.u_req_sync.stage2_q, dut.u_regs.ack));

  // Count requests and resets. Each reset may open a transfer's request once
  // more, and only once, because the bridge opens it again only when the core
  // is ready for it.
  always @(posedge dut.u_apb_bridge.req)
    requests++;

  always @(negedge core_rst_n or negedge apb_rst_n)
    if ($realtime > 100)
      resets++;

  // APB transfers with a setup phase of one cycle
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, output bit answered);
    @(posedge apb_clk);
    #1.0;
    transfers++;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge apb_clk);
    #1.0;
    apb_penable = 1;
    answered = 0;
    for (int i = 0; i < 400 && !answered; i++) begin
      @(posedge apb_clk);
      answered = (apb_pready === 1'b1);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    #1.0;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    bit answered;
    apb_transfer(1, address, data, rdata, error, answered);
    if (!answered)
      fail($sformatf("write of %h got no PREADY", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    bit answered;
    apb_transfer(0, address, '0, data, error, answered);
    if (!answered)
      fail($sformatf("read of %h got no PREADY", address));
    if (error !== 1'b0)
      fail($sformatf("read of %h got PSLVERR %b", address, error));
  endtask

  // core reset of a given length, started by an event of the handshake
  task automatic core_reset(input real length);
    core_rst_n = 0;
    #(length);
    core_rst_n = 1;
  endtask

  task automatic settle();
    repeat (6) @(posedge apb_clk);
    repeat (6) @(posedge core_clk);
  endtask

  // read across a core reset placed after the bridge's first sample of ack
  task automatic read_after_sample(input real delay, input real length);
    logic [31:0] data;
    apb_write(ADDR_THRESHOLD, THRESHOLD_VALUE);
    fork
      apb_read(ADDR_THRESHOLD, data);
      begin
        @(posedge dut.u_apb_bridge.u_ack_sync.stage1_q);
        #(delay);
        core_reset(length);
      end
    join
    trials++;
    if (data !== THRESHOLD_VALUE && data !== THRESHOLD_RESET)
      fail($sformatf("read after a %0.3f ns core reset returned %h", length, data));
    settle();
  endtask

  // read or write across a core reset placed after the core's acknowledge
  task automatic access_after_ack(input bit write, input real delay, input real length);
    logic [31:0] data;
    if (write) begin
      fork
        apb_write(ADDR_GAIN, GAIN_VALUE);
        begin
          @(posedge dut.u_regs.ack);
          #(delay);
          core_reset(length);
        end
      join
      settle();
      apb_read(ADDR_GAIN, data);
      if (data !== GAIN_VALUE && data !== GAIN_RESET)
        fail($sformatf("GAIN reads %h after a write across a core reset", data));
      apb_write(ADDR_GAIN, GAIN_RESET);
    end else begin
      apb_write(ADDR_THRESHOLD, THRESHOLD_VALUE);
      fork
        apb_read(ADDR_THRESHOLD, data);
        begin
          @(posedge dut.u_regs.ack);
          #(delay);
          core_reset(length);
        end
      join
      if (data !== THRESHOLD_VALUE && data !== THRESHOLD_RESET)
        fail($sformatf("read after a core reset %0.3f ns after ack returned %h", delay, data));
    end
    trials++;
    settle();
  endtask

  // write across a core reset placed after req rises
  task automatic write_after_req(input real delay, input real length);
    logic [31:0] data;
    int first;
    first = requests;
    fork
      apb_write(ADDR_GAIN, GAIN_VALUE);
      begin
        @(posedge dut.u_apb_bridge.req);
        #(delay);
        core_reset(length);
      end
    join
    settle();
    if (requests - first > 2)
      fail($sformatf("a write across a %0.3f ns core reset opened %0d requests", length, requests - first));
    apb_read(ADDR_GAIN, data);
    trials++;
    if (data !== GAIN_VALUE && data !== GAIN_RESET)
      fail($sformatf("GAIN reads %h after a write across a core reset", data));
    apb_write(ADDR_GAIN, GAIN_RESET);
    settle();
  endtask

  // read across an APB reset, alone or with a core reset, after the core's acknowledge
  task automatic read_across_apb_reset(input bit with_core, input real delay);
    logic [31:0] data;
    apb_write(ADDR_THRESHOLD, THRESHOLD_VALUE);
    fork
      begin
        logic error;
        bit answered;
        apb_transfer(0, ADDR_THRESHOLD, '0, data, error, answered);
      end
      begin
        @(posedge dut.u_regs.ack);
        #(delay);
        apb_rst_n = 0;
        if (with_core)
          core_rst_n = 0;
        #(4 * apb_half + 6 * CORE_HALF);
        apb_rst_n = 1;
        core_rst_n = 1;
      end
    join_any
    wait (apb_rst_n === 1'b1);
    #1.0;
    apb_psel = 0;
    apb_penable = 0;
    disable fork;
    settle();
    apb_read(ADDR_THRESHOLD, data);
    trials++;
    if (data !== (with_core ? THRESHOLD_RESET : THRESHOLD_VALUE))
      fail($sformatf("THRESHOLD reads %h after an APB reset", data));
    settle();
  endtask

  initial begin
    real length_max;
    real step;

    // inputs at rest
    core_rst_n = 0;
    apb_rst_n = 0;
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
    length_max = 240.0;
    step = 1.0;
    if ($value$plusargs("length_max=%f", length_max))
      $display("handshake: longest core reset %0.1f ns", length_max);
    if ($value$plusargs("step=%f", step))
      $display("handshake: reset length step %0.3f ns", step);

    // reset both sides
    repeat (10) @(posedge core_clk);
    #2.0;
    core_rst_n = 1;
    apb_rst_n = 1;
    settle();

    // the read of the fault: reset 1 ns after the first sample, swept in length
    $display("handshake: read, core reset 1 ns after the bridge's first sample of ack, %0.3f to %0.1f ns long",
             CORE_RESET_MIN, length_max);
    for (int i = 0; CORE_RESET_MIN + i * step <= length_max; i++)
      read_after_sample(1.0, CORE_RESET_MIN + i * step);
    $display("handshake: %0d trials, %0d answer windows, %0d failures", trials, windows, failures);

    // the reset placed anywhere from the sample to the capture
    $display("handshake: read, minimum core reset placed 0 to %0.1f ns after the first sample", 4 * apb_half);
    for (int i = 0; 0.25 + i * 0.5 <= 4 * apb_half; i++)
      read_after_sample(0.25 + i * 0.5, CORE_RESET_MIN);
    $display("handshake: %0d trials, %0d answer windows, %0d failures", trials, windows, failures);

    // reads and writes with the reset placed after the core's acknowledge
    $display("handshake: read and write, core reset 0 to %0.1f ns after ack", 6 * apb_half);
    for (int i = 0; i * 1.5 <= 6 * apb_half; i++) begin
      access_after_ack(0, i * 1.5, CORE_RESET_MIN);
      access_after_ack(1, i * 1.5, CORE_RESET_MIN + i * 0.5);
    end
    $display("handshake: %0d trials, %0d answer windows, %0d failures", trials, windows, failures);

    // writes with the reset placed after req rises, before the core serves
    $display("handshake: write, core reset 0 to %0.1f ns after req rises, then up to %0.1f ns long",
             4 * apb_half, 20 * apb_half);
    for (int i = 0; i <= 4 * apb_half; i++)
      write_after_req(i, CORE_RESET_MIN);
    for (int i = 0; CORE_RESET_MIN + i * 7.0 <= 20 * apb_half; i++)
      write_after_req(2.0, CORE_RESET_MIN + i * 7.0);
    $display("handshake: %0d trials, %0d answer windows, %0d failures", trials, windows, failures);

    // APB reset alone and with a core reset
    $display("handshake: read across an APB reset, alone and with a core reset");
    for (int i = 0; i * 4.0 <= 4 * apb_half; i++) begin
      read_across_apb_reset(0, i * 4.0);
      read_across_apb_reset(1, i * 4.0);
    end

    $display("handshake: %0d trials, %0d transfers, %0d requests, %0d resets, %0d answer windows, %0d failures",
             trials, transfers, requests, resets, windows, failures);
    if (requests > transfers + resets)
      fail($sformatf("%0d requests for %0d transfers and %0d resets", requests, transfers, resets));
    if (failures == 0 && trials > 0 && windows >= trials)
      $display("HANDSHAKE PASS");
    else
      $display("HANDSHAKE FAIL %0d failures in %0d trials", failures, trials);
    $finish;
  end

  // stop a hung run, after 20 ms at 25 MHz
  initial begin
    #1.0;
    #(1.0e6 * apb_half);
    $display("HANDSHAKE FAIL time-out");
    $finish;
  end

endmodule
