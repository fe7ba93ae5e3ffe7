// Register file

module moco_regs (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        datapath_clear,
  input  logic        req_async,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic        core_ready,
  output logic [31:0] ack_rdata,
  output logic        ack_slverr,
  output logic [7:0]  win_lo,
  output logic [7:0]  win_hi,
  output logic [31:0] threshold,
  output logic [15:0] kp,
  output logic [15:0] ki,
  output logic [15:0] lock_tol,
  input  logic        cycle_start,
  input  logic        cycle_done,
  input  logic        cycle_abort,
  input  logic        tag_error,
  input  logic        update_done,
  input  logic [15:0] step,
  input  logic [15:0] rate,
  input  logic [15:0] loop_error,
  input  logic        locked,
  input  logic        pair1_measured,
  input  logic        pair2_measured,
  input  logic [11:0] bank_fail,
  input  logic        bist_done
);

  localparam logic [31:0] ID_VALUE = 32'h4D4F_4301;

  localparam logic [7:0]  WIN_LO_RESET    = 8'h00;
  localparam logic [7:0]  WIN_HI_RESET    = 8'hFF;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0000;
  localparam logic [15:0] KP_RESET        = 16'h4000;
  localparam logic [15:0] KI_RESET        = 16'h1000;
  localparam logic [15:0] LOCK_TOL_RESET  = 16'h0100;

  localparam logic [3:0] WORD_ID        = 4'd0;
  localparam logic [3:0] WORD_WINDOW    = 4'd1;
  localparam logic [3:0] WORD_THRESHOLD = 4'd2;
  localparam logic [3:0] WORD_GAIN      = 4'd3;
  localparam logic [3:0] WORD_LOCK_TOL  = 4'd4;
  localparam logic [3:0] WORD_PHASE     = 4'd5;
  localparam logic [3:0] WORD_STATUS    = 4'd6;
  localparam logic [3:0] WORD_CYCLES    = 4'd7;
  localparam logic [3:0] WORD_BIST      = 4'd8;

  logic        req_sync;
  logic        access;
  logic [3:0]  word;
  logic        mapped;
  logic        write;
  logic        write_window;
  logic        write_threshold;
  logic        write_gain;
  logic        write_lock_tol;
  logic        clear_tag;
  logic [31:0] read_data;

  logic [7:0]  win_lo_q;
  logic [7:0]  win_hi_q;
  logic [31:0] threshold_q;
  logic [15:0] kp_q;
  logic [15:0] ki_q;
  logic [15:0] lock_tol_q;

  logic [7:0]  taken_win_lo;
  logic [7:0]  taken_win_hi;
  logic [31:0] taken_threshold;
  logic [15:0] taken_kp;
  logic [15:0] taken_ki;
  logic [15:0] taken_lock_tol;
  logic        taken_new;
  logic        pending;
  logic        activate;

  logic        tag_error_q;
  logic [15:0] updates_q;
  logic [15:0] abandoned_q;
  logic        bist_done_q;
  logic        clear_q;

  logic        answer_clock;
  logic        window_clock;
  logic        threshold_clock;
  logic        gain_clock;
  logic        lock_tol_clock;
  logic        taken_clock;
  logic        active_clock;
  logic        updates_clock;
  logic        abandoned_clock;

  // Synchronize the request. It resets high, so that core_ready waits for a
  // sample of req low taken after the reset.
  moco_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .d       (req_async),
    .q       (req_sync)
  );

  // Hold requests after a reset until req has been seen low. A request held
  // through a core reset may have been served just before it, and the bridge
  // may be taking that answer now, so serving it again would reload the
  // answer under the bridge. The bridge reopens a request that was not
  // acknowledged once it sees core_ready high.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      core_ready <= 1'b0;
    end else if (!req_sync) begin
      core_ready <= 1'b1;
    end
  end

  // Serve a request once, when it is seen high with ack low. The bridge
  // holds req_write, req_addr and req_wdata from before req rises until
  // after ack falls, so they are sampled here without a synchronizer.
  assign access = req_sync && !ack && core_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ack <= 1'b0;
    end else if (access) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  // decode address
  assign word = req_addr[5:2];
  assign mapped = (req_addr[1:0] == 2'b00) && (req_addr[11:6] == 6'd0) && (word <= WORD_BIST);
  assign write = access && req_write && mapped;
  assign write_window = write && (word == WORD_WINDOW);
  assign write_threshold = write && (word == WORD_THRESHOLD);
  assign write_gain = write && (word == WORD_GAIN);
  assign write_lock_tol = write && (word == WORD_LOCK_TOL);
  assign clear_tag = write && (word == WORD_STATUS) && req_wdata[8];

  // select read data, zero for writes
  always_comb begin
    read_data = '0;
    if (mapped && !req_write) begin
      unique case (word)
        WORD_ID:        read_data = ID_VALUE;
        WORD_WINDOW:    read_data = {8'd0, win_hi_q, 8'd0, win_lo_q};
        WORD_THRESHOLD: read_data = threshold_q;
        WORD_GAIN:      read_data = {ki_q, kp_q};
        WORD_LOCK_TOL:  read_data = {16'd0, lock_tol_q};
        WORD_PHASE:     read_data = {rate, step};
        WORD_STATUS:    read_data = {loop_error, 7'd0, tag_error_q, 5'd0, pair2_measured, pair1_measured, locked};
        WORD_CYCLES:    read_data = {abandoned_q, updates_q};
        WORD_BIST:      read_data = {15'd0, bist_done_q, 4'd0, bank_fail};
        default:        read_data = '0;
      endcase
    end
  end

  // Load the answer only when serving. It has no reset, and after a core
  // reset the core serves only a request opened since, so the answer holds
  // from its acknowledge until the bridge has dropped req.
  moco_clock_gate u_answer_gate (
    .clock       (clock),
    .enable      (access),
    .scan_en     (scan_en),
    .gated_clock (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    ack_rdata  <= read_data;
    ack_slverr <= !mapped;
  end

  // write WINDOW
  moco_clock_gate u_window_gate (
    .clock       (clock),
    .enable      (write_window),
    .scan_en     (scan_en),
    .gated_clock (window_clock)
  );

  always_ff @(posedge window_clock or negedge reset_n) begin
    if (!reset_n) begin
      win_lo_q <= WIN_LO_RESET;
      win_hi_q <= WIN_HI_RESET;
    end else begin
      win_lo_q <= req_wdata[7:0];
      win_hi_q <= req_wdata[23:16];
    end
  end

  // write THRESHOLD
  moco_clock_gate u_threshold_gate (
    .clock       (clock),
    .enable      (write_threshold),
    .scan_en     (scan_en),
    .gated_clock (threshold_clock)
  );

  always_ff @(posedge threshold_clock or negedge reset_n) begin
    if (!reset_n) begin
      threshold_q <= THRESHOLD_RESET;
    end else begin
      threshold_q <= req_wdata;
    end
  end

  // write GAIN
  moco_clock_gate u_gain_gate (
    .clock       (clock),
    .enable      (write_gain),
    .scan_en     (scan_en),
    .gated_clock (gain_clock)
  );

  always_ff @(posedge gain_clock or negedge reset_n) begin
    if (!reset_n) begin
      kp_q <= KP_RESET;
      ki_q <= KI_RESET;
    end else begin
      kp_q <= req_wdata[15:0];
      ki_q <= req_wdata[31:16];
    end
  end

  // write LOCK_TOL
  moco_clock_gate u_lock_tol_gate (
    .clock       (clock),
    .enable      (write_lock_tol),
    .scan_en     (scan_en),
    .gated_clock (lock_tol_clock)
  );

  always_ff @(posedge lock_tol_clock or negedge reset_n) begin
    if (!reset_n) begin
      lock_tol_q <= LOCK_TOL_RESET;
    end else begin
      lock_tol_q <= req_wdata[15:0];
    end
  end

  // take settings at the first beat of a cycle
  moco_clock_gate u_taken_gate (
    .clock       (clock),
    .enable      (cycle_start),
    .scan_en     (scan_en),
    .gated_clock (taken_clock)
  );

  always_ff @(posedge taken_clock or negedge reset_n) begin
    if (!reset_n) begin
      taken_win_lo    <= WIN_LO_RESET;
      taken_win_hi    <= WIN_HI_RESET;
      taken_threshold <= THRESHOLD_RESET;
      taken_kp        <= KP_RESET;
      taken_ki        <= KI_RESET;
      taken_lock_tol  <= LOCK_TOL_RESET;
    end else begin
      taken_win_lo    <= win_lo_q;
      taken_win_hi    <= win_hi_q;
      taken_threshold <= threshold_q;
      taken_kp        <= kp_q;
      taken_ki        <= ki_q;
      taken_lock_tol  <= lock_tol_q;
    end
  end

  // track the previous cycle's loop update
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending <= 1'b0;
    end else if (datapath_clear) begin
      pending <= 1'b0;
    end else if (cycle_done) begin
      pending <= 1'b1;
    end else if (update_done) begin
      pending <= 1'b0;
    end
  end

  // Activate the taken settings once the previous update has finished, so
  // that update still runs with the settings of its own first beat.
  assign activate = taken_new && !pending;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      taken_new <= 1'b0;
    end else if (cycle_start) begin
      taken_new <= 1'b1;
    end else if (activate) begin
      taken_new <= 1'b0;
    end
  end

  moco_clock_gate u_active_gate (
    .clock       (clock),
    .enable      (activate),
    .scan_en     (scan_en),
    .gated_clock (active_clock)
  );

  always_ff @(posedge active_clock or negedge reset_n) begin
    if (!reset_n) begin
      win_lo    <= WIN_LO_RESET;
      win_hi    <= WIN_HI_RESET;
      threshold <= THRESHOLD_RESET;
      kp        <= KP_RESET;
      ki        <= KI_RESET;
      lock_tol  <= LOCK_TOL_RESET;
    end else begin
      win_lo    <= taken_win_lo;
      win_hi    <= taken_win_hi;
      threshold <= taken_threshold;
      kp        <= taken_kp;
      ki        <= taken_ki;
      lock_tol  <= taken_lock_tol;
    end
  end

  // Keep TAG_ERROR set when a new error meets its clear.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tag_error_q <= 1'b0;
    end else if (tag_error) begin
      tag_error_q <= 1'b1;
    end else if (clear_tag) begin
      tag_error_q <= 1'b0;
    end
  end

  // count loop updates
  moco_clock_gate u_updates_gate (
    .clock       (clock),
    .enable      (update_done),
    .scan_en     (scan_en),
    .gated_clock (updates_clock)
  );

  always_ff @(posedge updates_clock or negedge reset_n) begin
    if (!reset_n) begin
      updates_q <= '0;
    end else begin
      updates_q <= updates_q + 16'd1;
    end
  end

  // count abandoned cycles
  moco_clock_gate u_abandoned_gate (
    .clock       (clock),
    .enable      (cycle_abort),
    .scan_en     (scan_en),
    .gated_clock (abandoned_clock)
  );

  always_ff @(posedge abandoned_clock or negedge reset_n) begin
    if (!reset_n) begin
      abandoned_q <= '0;
    end else begin
      abandoned_q <= abandoned_q + 16'd1;
    end
  end

  // Keep DONE from the end of a memory test until the next one is entered.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      clear_q     <= 1'b0;
      bist_done_q <= 1'b0;
    end else begin
      clear_q <= datapath_clear;
      if (bist_done) begin
        bist_done_q <= 1'b1;
      end else if (datapath_clear && !clear_q) begin
        bist_done_q <= 1'b0;
      end
    end
  end

endmodule
