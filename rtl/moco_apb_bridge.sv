// APB slave bridge

module moco_apb_bridge (
  input  logic        pclk,
  input  logic        preset_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        req,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_async,
  input  logic        ready_async,
  input  logic [31:0] ack_rdata,
  input  logic        ack_slverr
);

  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    SETTLE,
    WAIT,
    DONE,
    RETRY
  } state_t;

  state_t state_q;
  state_t state_d;
  logic   ack_sync;
  logic   ready_sync;
  logic   other_q;
  logic   start;
  logic   finish;
  logic   drop;
  logic   retry;
  logic   reopen;

  // synchronize acknowledge
  moco_sync #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clock   (pclk),
    .reset_n (preset_n),
    .d       (ack_async),
    .q       (ack_sync)
  );

  // synchronize core ready
  moco_sync #(
    .RESET_VALUE (1'b1)
  ) u_ready_sync (
    .clock   (pclk),
    .reset_n (preset_n),
    .d       (ready_async),
    .q       (ready_sync)
  );

  // other_q: the master's transfer is not the access in service. It is set
  // when a setup phase (PSEL high, PENABLE low) is seen in the idle state
  // while the previous acknowledge has not fallen, so that the request is
  // opened later in that transfer's access phase; and when PSEL falls while
  // an access is in service, which the master has then abandoned (a master
  // reset). Taking a request clears it. It is set at reset, because the
  // reset synchronizer can hide the setup phase of a transfer that starts
  // just after apb_rst_n rises.
  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      other_q <= 1'b1;
    end else if (start) begin
      other_q <= 1'b0;
    end else if ((state_q == IDLE) ? (psel && !penable) : !psel) begin
      other_q <= 1'b1;
    end
  end

  // Open a request in the setup phase, where paddr, pwrite and pwdata are
  // already valid, and only once the previous acknowledge has fallen and the
  // core is ready. An access phase opens one only when its setup phase went
  // by unanswered (other_q); the protocol holds paddr, pwrite and pwdata
  // through it.
  assign start = (state_q == IDLE) && psel && (!penable || other_q) && !ack_sync && ready_sync;
  // Answer only in the access phase of the access in service. An abandoned
  // access is finished at the core and its answer dropped.
  assign finish = (state_q == WAIT) && ack_sync && psel && penable && !other_q;
  assign drop = (state_q == WAIT) && ack_sync && other_q;
  // A core reset holds an unacknowledged request until req falls, so drop
  // req and open the same request again once the core is ready.
  assign retry = (state_q == WAIT) && !ack_sync && !ready_sync;
  assign reopen = (state_q == RETRY) && !ack_sync && ready_sync;

  // Count acknowledge samples only from two cycles after req rises. With each
  // reset held for its minimum length no earlier acknowledge is left in the
  // synchronizer by then, so the two cycles are margin.
  always_comb begin
    state_d = state_q;
    unique case (state_q)
      IDLE:    if (start) state_d = ISSUE;
      ISSUE:   state_d = SETTLE;
      SETTLE:  state_d = WAIT;
      WAIT:    if (finish) state_d = DONE;
               else if (drop) state_d = IDLE;
               else if (retry) state_d = RETRY;
      DONE:    state_d = IDLE;
      RETRY:   if (reopen) state_d = ISSUE;
      default: state_d = IDLE;
    endcase
  end

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_d;
    end
  end

  // hold req until the answer is taken
  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      req <= 1'b0;
    end else if (start || reopen) begin
      req <= 1'b1;
    end else if (finish || drop || retry) begin
      req <= 1'b0;
    end
  end

  // Load the held request only at the start of an access, not when it is
  // reopened. These registers have no reset, so an APB reset leaves a
  // request seen by the core intact. They hold by feedback rather than
  // through a clock gate because this unit has no scan enable for the
  // gate's test input.
  always_ff @(posedge pclk) begin
    if (start) begin
      req_write <= pwrite;
      req_addr  <= paddr;
      req_wdata <= pwdata;
    end
  end

  // Capture the core's held answer in the cycle after ack_sync is seen.
  // prdata and pslverr are zero outside the ready cycle.
  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else begin
      pready  <= finish;
      pslverr <= finish && ack_slverr;
      prdata  <= finish ? ack_rdata : '0;
    end
  end

endmodule
