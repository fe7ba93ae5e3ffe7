// Ilhabela-MOCO top level

module moco #(
  parameter int LANES = 2
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // input link
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [1:0]   in_slot,
  input  logic [7:0]   in_bin,
  input  logic         in_last,

  // output link
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [1:0]   out_slot,
  output logic [7:0]   out_bin,
  output logic         out_last,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan and test
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  output logic         test_phase,

  // memory BIST
  input  logic         bist_en,
  output logic         bist_done,
  output logic         bist_fail
);

  // clocks
  logic [3:0]   shift_clock;
  logic [3:0]   core_clock;
  logic         apb_clock;

  // resets
  logic         core_reset_n;
  logic         apb_reset_n;

  // APB handshake
  logic         req;
  logic         req_write;
  logic [11:0]  req_addr;
  logic [31:0]  req_wdata;
  logic         ack;
  logic         core_ready;
  logic [31:0]  ack_rdata;
  logic         ack_slverr;

  // settings
  logic [7:0]   win_lo;
  logic [7:0]   win_hi;
  logic [31:0]  threshold;
  logic [15:0]  kp;
  logic [15:0]  ki;
  logic [15:0]  lock_tol;

  // writer
  logic [1:0]   phase;
  logic         wr_write;
  logic         wr_read;
  logic [1:0]   wr_slot;
  logic [8:0]   wr_addr;
  logic [127:0] wr_data;
  logic         corr_valid;
  logic [1:0]   corr_slot;
  logic [7:0]   corr_bin;
  logic         corr_half;
  logic [31:0]  corr_sample;
  logic         cycle_start;
  logic         cycle_done;
  logic         cycle_abort;
  logic         tag_error;

  // correlator
  logic         sum_valid;
  logic         sum_pair;
  logic         sum_half;
  logic [40:0]  sum_re;
  logic [40:0]  sum_im;
  logic [8:0]   sum_count;

  // tracker
  logic         coef_valid;
  logic         coef_half;
  logic [16:0]  coef_cos;
  logic [16:0]  coef_sin;
  logic [15:0]  step;
  logic [15:0]  rate;
  logic [15:0]  loop_error;
  logic         locked;
  logic         pair1_measured;
  logic         pair2_measured;

  // readout
  logic         rd_read;
  logic [1:0]   rd_slot;
  logic [8:0]   rd_addr;
  logic [1:0]   pos_cycle;
  logic [1:0]   pos_slot;
  logic [7:0]   pos_bin;

  // banks
  logic [383:0] bank_rdata;
  logic [11:0]  bank_fail;

  // memory BIST
  logic         datapath_clear;
  logic [3:0]   bist_mode;
  logic [3:0]   bist_men;
  logic [3:0]   bist_wen;
  logic [3:0]   bist_ren;
  logic [35:0]  bist_addr;
  logic [127:0] bist_wdata;
  logic [3:0]   bist_check;
  logic [127:0] bist_expect;
  logic [3:0]   bist_clear;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // shift clock divider
  moco_shift_clocks u_shift_clocks (
    .test_clk    (test_clk),
    .scan_en     (scan_en),
    .shift_clock (shift_clock),
    .test_phase  (test_phase)
  );

  // Group clocks. Units are given the group of their planned place; the
  // flow moves every register to the group of its placed position.
  for (genvar g = 0; g < 4; g++) begin : g_core_clock
    moco_clock_mux u_core_clock_mux (
      .func_clock    (core_clk),
      .capture_clock (core_clk),
      .shift_clock   (shift_clock[g]),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .clock_out     (core_clock[g])
    );
  end

  moco_clock_mux u_apb_clock_mux (
    .func_clock    (apb_clk),
    .capture_clock (core_clk),
    .shift_clock   (shift_clock[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .clock_out     (apb_clock)
  );

  // reset synchronizers
  moco_reset_sync u_core_reset_sync (
    .clock       (core_clock[0]),
    .reset_n_in  (core_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  moco_reset_sync u_apb_reset_sync (
    .clock       (apb_clock),
    .reset_n_in  (apb_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (apb_reset_n)
  );

  // APB slave
  moco_apb_bridge u_apb_bridge (
    .pclk        (apb_clock),
    .preset_n    (apb_reset_n),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .paddr       (apb_paddr),
    .pwdata      (apb_pwdata),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .req         (req),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .ack_async   (ack),
    .ready_async (core_ready),
    .ack_rdata   (ack_rdata),
    .ack_slverr  (ack_slverr)
  );

  // register file
  moco_regs u_regs (
    .clock          (core_clock[0]),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .datapath_clear (datapath_clear),
    .req_async      (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .core_ready     (core_ready),
    .ack_rdata      (ack_rdata),
    .ack_slverr     (ack_slverr),
    .win_lo         (win_lo),
    .win_hi         (win_hi),
    .threshold      (threshold),
    .kp             (kp),
    .ki             (ki),
    .lock_tol       (lock_tol),
    .cycle_start    (cycle_start),
    .cycle_done     (cycle_done),
    .cycle_abort    (cycle_abort),
    .tag_error      (tag_error),
    .update_done    (coef_valid),
    .step           (step),
    .rate           (rate),
    .loop_error     (loop_error),
    .locked         (locked),
    .pair1_measured (pair1_measured),
    .pair2_measured (pair2_measured),
    .bank_fail      (bank_fail),
    .bist_done      (bist_done)
  );

  // snapshot writer
  moco_snapshot_writer #(
    .LANES (LANES)
  ) u_writer (
    .clock          (core_clock[1]),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .datapath_clear (datapath_clear),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_slot        (in_slot),
    .in_bin         (in_bin),
    .in_last        (in_last),
    .phase          (phase),
    .wr_write       (wr_write),
    .wr_read        (wr_read),
    .wr_slot        (wr_slot),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .corr_valid     (corr_valid),
    .corr_slot      (corr_slot),
    .corr_bin       (corr_bin),
    .corr_half      (corr_half),
    .corr_sample    (corr_sample),
    .cycle_start    (cycle_start),
    .cycle_done     (cycle_done),
    .cycle_abort    (cycle_abort),
    .tag_error      (tag_error),
    .pos_cycle      (pos_cycle),
    .pos_slot       (pos_slot),
    .pos_bin        (pos_bin)
  );

  // pair correlator
  moco_pair_correlator u_correlator (
    .clock          (core_clock[1]),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .datapath_clear (datapath_clear),
    .win_lo         (win_lo),
    .win_hi         (win_hi),
    .threshold      (threshold),
    .corr_valid     (corr_valid),
    .corr_slot      (corr_slot),
    .corr_bin       (corr_bin),
    .corr_half      (corr_half),
    .corr_sample    (corr_sample),
    .rb_data0       (bank_rdata[3*32 +: 32]),
    .rb_data1       (bank_rdata[7*32 +: 32]),
    .sum_valid      (sum_valid),
    .sum_pair       (sum_pair),
    .sum_half       (sum_half),
    .sum_re         (sum_re),
    .sum_im         (sum_im),
    .sum_count      (sum_count)
  );

  // phase tracker
  moco_phase_tracker u_tracker (
    .clock          (core_clock[2]),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .datapath_clear (datapath_clear),
    .kp             (kp),
    .ki             (ki),
    .lock_tol       (lock_tol),
    .sum_valid      (sum_valid),
    .sum_pair       (sum_pair),
    .sum_half       (sum_half),
    .sum_re         (sum_re),
    .sum_im         (sum_im),
    .sum_count      (sum_count),
    .coef_valid     (coef_valid),
    .coef_half      (coef_half),
    .coef_cos       (coef_cos),
    .coef_sin       (coef_sin),
    .step           (step),
    .rate           (rate),
    .loop_error     (loop_error),
    .locked         (locked),
    .pair1_measured (pair1_measured),
    .pair2_measured (pair2_measured)
  );

  // readout and rotator lanes
  moco_readout #(
    .LANES (LANES)
  ) u_readout (
    .clock          (core_clock[2]),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .datapath_clear (datapath_clear),
    .phase          (phase),
    .cycle_done     (cycle_done),
    .coef_valid     (coef_valid),
    .coef_half      (coef_half),
    .coef_cos       (coef_cos),
    .coef_sin       (coef_sin),
    .rd_read        (rd_read),
    .rd_slot        (rd_slot),
    .rd_addr        (rd_addr),
    .pos_cycle      (pos_cycle),
    .pos_slot       (pos_slot),
    .pos_bin        (pos_bin),
    .bank_rdata     (bank_rdata),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_slot       (out_slot),
    .out_bin        (out_bin),
    .out_last       (out_last)
  );

  // snapshot banks, v = 4 x slot + rx
  for (genvar v = 0; v < 12; v++) begin : g_bank
    localparam int SLOT = v / 4;
    localparam int RX = v % 4;

    // west banks in group 0, middle ones in 1 and 2, east ones in 3
    localparam int GROUP = (RX % 2 == 0) ? ((SLOT == 0) ? 1 : 0) : ((SLOT == 0) ? 2 : 3);

    logic w_write;
    logic w_read;
    logic r_read;

    assign w_write = wr_write && (wr_slot == 2'(SLOT));
    assign w_read = wr_read && (RX == 3) && (wr_slot == 2'(SLOT + 1));
    assign r_read = rd_read && (rd_slot == 2'(SLOT));

    moco_bank u_bank (
      .clock       (core_clock[GROUP]),
      .reset_n     (core_reset_n),
      .scan_en     (scan_en),
      .w_write     (w_write),
      .w_read      (w_read),
      .w_addr      (wr_addr),
      .w_data      (wr_data[RX*32 +: 32]),
      .r_read      (r_read),
      .r_addr      (rd_addr),
      .rdata       (bank_rdata[v*32 +: 32]),
      .bist_mode   (bist_mode[RX]),
      .bist_men    (bist_men[RX]),
      .bist_wen    (bist_wen[RX]),
      .bist_ren    (bist_ren[RX]),
      .bist_addr   (bist_addr[RX*9 +: 9]),
      .bist_wdata  (bist_wdata[RX*32 +: 32]),
      .bist_check  (bist_check[RX]),
      .bist_expect (bist_expect[RX*32 +: 32]),
      .bist_clear  (bist_clear[RX]),
      .bist_fail   (bank_fail[v])
    );
  end

  // memory BIST
  moco_mbist u_mbist (
    .clock          (core_clock[2]),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .bist_en        (bist_en),
    .datapath_clear (datapath_clear),
    .bist_mode      (bist_mode),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bank_fail      (bank_fail),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

endmodule
