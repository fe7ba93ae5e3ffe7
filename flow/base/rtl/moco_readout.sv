// Readout

module moco_readout #(
  parameter int LANES = 2
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         datapath_clear,
  input  logic [1:0]   phase,
  input  logic         cycle_done,
  input  logic         coef_valid,
  input  logic         coef_half,
  input  logic [16:0]  coef_cos,
  input  logic [16:0]  coef_sin,
  output logic         rd_read,
  output logic [1:0]   rd_slot,
  output logic [8:0]   rd_addr,
  output logic [1:0]   pos_cycle,
  output logic [1:0]   pos_slot,
  output logic [7:0]   pos_bin,
  input  logic [383:0] bank_rdata,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [1:0]   out_slot,
  output logic [7:0]   out_bin,
  output logic         out_last
);

  localparam int PERIOD = 4 / LANES;
  localparam logic [1:0] LAST_PHASE = 2'(PERIOD - 1);
  localparam int INDEX_BITS = $clog2(PERIOD);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(PERIOD - 1);

  // cycles from a rotator lane's input to its output
  localparam int LANE_LATENCY = 2;

  // A credit comes back 7 + PERIOD + LANE_LATENCY cycles after its read
  // decision, so this many keep one read in every period with the sink ready.
  localparam int CREDITS = (2 * PERIOD + LANE_LATENCY + 6) / PERIOD;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam int DEPTH = CREDITS - 1;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);

  logic [1:0]              written;
  logic [1:0]              loaded;
  logic [CREDIT_BITS-1:0]  outstanding;
  logic                    start_read;
  logic                    finish_cycle;
  logic                    position_clock;
  logic [1:0]              set_clock;
  logic [16:0]             set_cos [2];
  logic [16:0]             set_sin [2];
  logic [2:0]              request_valid;
  logic [1:0]              request_slot [3];
  logic [2:0]              request_half;
  logic [2:0]              transport_clock;
  logic [383:0]            transport;
  logic                    feed_valid;
  logic [INDEX_BITS-1:0]   feed_index;
  logic [1:0]              feed_slot;
  logic                    feed_half;
  logic                    feed_clock;
  logic [127:0]            slot_data;
  logic [16:0]             half_cos;
  logic [16:0]             half_sin;
  logic [16:0]             slot_cos;
  logic [16:0]             slot_sin;
  logic                    lane_valid;
  logic [16:0]             lane_cos;
  logic [16:0]             lane_sin;
  logic [LANES-1:0]        rotated_valid;
  logic [31:0]             rotated_sample [LANES];
  logic [INDEX_BITS-1:0]   rotated_index;
  logic                    beat_valid;
  logic [127:0]            beat_data;
  logic [127:0]            buffer_data [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   buffer_count;
  logic                    buffer_empty;
  logic                    out_free;
  logic                    out_load;
  logic                    push;
  logic                    pop;
  logic                    taken;
  logic                    out_clock;

  // completed cycles
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      written <= '0;
    end else if (datapath_clear) begin
      written <= '0;
    end else if (cycle_done) begin
      written <= written + 2'd1;
    end
  end

  // Read in phase 0 once the cycle is complete, its set loaded and a credit free
  assign start_read = (phase == LAST_PHASE) && (written != pos_cycle) && loaded[pos_cycle[0]]
                    && (outstanding < CREDIT_BITS'(CREDITS)) && !datapath_clear;
  assign finish_cycle = start_read && (pos_slot == 2'd2) && (pos_bin == 8'hFF);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rd_read <= 1'b0;
    end else begin
      rd_read <= start_read;
    end
  end

  // read position
  moco_clock_gate u_position_gate (
    .clock       (clock),
    .enable      (start_read || datapath_clear),
    .scan_en     (scan_en),
    .gated_clock (position_clock)
  );

  always_ff @(posedge position_clock or negedge reset_n) begin
    if (!reset_n) begin
      pos_cycle <= '0;
      pos_slot <= '0;
      pos_bin <= '0;
    end else if (datapath_clear) begin
      pos_cycle <= '0;
      pos_slot <= '0;
      pos_bin <= '0;
    end else begin
      pos_bin <= pos_bin + 8'd1;
      if (pos_bin == 8'hFF) begin
        pos_slot <= (pos_slot == 2'd2) ? 2'd0 : pos_slot + 2'd1;
      end
      if (finish_cycle) begin
        pos_cycle <= pos_cycle + 2'd1;
      end
    end
  end

  always_ff @(posedge position_clock) begin
    rd_slot <= pos_slot;
    rd_addr <= {pos_cycle[0], pos_bin};
  end

  // coefficient sets, one per half
  for (genvar h = 0; h < 2; h++) begin : g_set
    moco_clock_gate u_set_gate (
      .clock       (clock),
      .enable      (coef_valid && (coef_half == 1'(h))),
      .scan_en     (scan_en),
      .gated_clock (set_clock[h])
    );

    logic [16:0] cos_value;
    logic [16:0] sin_value;

    always_ff @(posedge set_clock[h]) begin
      cos_value <= coef_cos;
      sin_value <= coef_sin;
    end

    assign set_cos[h] = cos_value;
    assign set_sin[h] = sin_value;
  end

  // Free a set once its cycle is read, letting a new load of that half win
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      loaded <= '0;
    end else if (datapath_clear) begin
      loaded <= '0;
    end else begin
      if (finish_cycle) begin
        loaded[pos_cycle[0]] <= 1'b0;
      end
      if (coef_valid) begin
        loaded[coef_half] <= 1'b1;
      end
    end
  end

  // credits
  assign taken = out_valid && out_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      outstanding <= '0;
    end else if (datapath_clear) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + CREDIT_BITS'(start_read) - CREDIT_BITS'(taken);
    end
  end

  // Follow each read to the bank read registers
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request_valid <= '0;
    end else if (datapath_clear) begin
      request_valid <= '0;
    end else begin
      request_valid <= {request_valid[1:0], rd_read};
    end
  end

  always_ff @(posedge clock) begin
    request_slot[0] <= rd_slot;
    request_half[0] <= rd_addr[8];
    request_slot[1] <= request_slot[0];
    request_half[1] <= request_half[0];
    request_slot[2] <= request_slot[1];
    request_half[2] <= request_half[1];
  end

  // Take the read registers of the slot in the only cycle in which they all
  // hold the beat, next to the lanes. The banks lie up to half the strip away,
  // so the slot and lane selection follows in the next cycle.
  for (genvar s = 0; s < 3; s++) begin : g_transport
    moco_clock_gate u_transport_gate (
      .clock       (clock),
      .enable      (request_valid[2] && (request_slot[2] == 2'(s))),
      .scan_en     (scan_en),
      .gated_clock (transport_clock[s])
    );

    always_ff @(posedge transport_clock[s]) begin
      transport[128 * s +: 128] <= bank_rdata[128 * s +: 128];
    end
  end

  // Feed one sample per lane and cycle while the read registers hold the beat
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      feed_valid <= 1'b0;
      feed_index <= '0;
    end else if (datapath_clear) begin
      feed_valid <= 1'b0;
      feed_index <= '0;
    end else if (request_valid[2]) begin
      feed_valid <= 1'b1;
      feed_index <= '0;
    end else if (feed_valid) begin
      feed_valid <= (feed_index != LAST_INDEX);
      feed_index <= feed_index + 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (request_valid[2]) begin
      feed_slot <= request_slot[2];
      feed_half <= request_half[2];
    end
  end

  // banks of the slot
  always_comb begin
    case (feed_slot)
      2'd0: slot_data = transport[127:0];
      2'd1: slot_data = transport[255:128];
      default: slot_data = transport[383:256];
    endcase
  end

  // slot coefficients
  assign half_cos = set_cos[feed_half];
  assign half_sin = set_sin[feed_half];

  always_comb begin
    case (feed_slot)
      2'd0: begin
        slot_cos = half_cos;
        slot_sin = half_sin;
      end
      2'd1: begin
        slot_cos = 17'd32768;
        slot_sin = '0;
      end
      default: begin
        slot_cos = half_cos;
        slot_sin = -half_sin;
      end
    endcase
  end

  // lane inputs
  moco_clock_gate u_feed_gate (
    .clock       (clock),
    .enable      (feed_valid),
    .scan_en     (scan_en),
    .gated_clock (feed_clock)
  );

  always_ff @(posedge feed_clock) begin
    lane_cos <= slot_cos;
    lane_sin <= slot_sin;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lane_valid <= 1'b0;
    end else if (datapath_clear) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= feed_valid;
    end
  end

  // feed each lane its receive channels, highest first
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [31:0] sample;

    always_ff @(posedge feed_clock) begin
      sample <= slot_data[32 * (PERIOD * l + PERIOD - 1 - int'(feed_index)) +: 32];
    end

    moco_rotator_lane u_lane (
      .clock      (clock),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .in_valid   (lane_valid),
      .in_sample  (sample),
      .in_cos     (lane_cos),
      .in_sin     (lane_sin),
      .out_valid  (rotated_valid[l]),
      .out_sample (rotated_sample[l])
    );

    assign beat_data[32 * PERIOD * l +: 32] = rotated_sample[l];
  end

  // Count samples out of the lanes, which all run in step. A memory test
  // keeps datapath_clear high far longer than a lane, so none is left over.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rotated_index <= '0;
    end else if (datapath_clear) begin
      rotated_index <= '0;
    end else if (rotated_valid[0]) begin
      rotated_index <= rotated_index + 1'b1;
    end
  end

  // Arm the checks at the first reset, since the simulation starts from a
  // random state before it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(negedge reset_n) begin
    reset_seen <= 1'b1;
  end

  assert property (@(posedge clock) disable iff (!reset_n || !reset_seen) rotated_valid == {LANES{rotated_valid[0]}});

  assign beat_valid = rotated_valid[0] && (rotated_index == LAST_INDEX);

  // Hold the earlier samples of a beat
  for (genvar k = 0; k < PERIOD - 1; k++) begin : g_hold
    logic hold_clock;

    moco_clock_gate u_hold_gate (
      .clock       (clock),
      .enable      (rotated_valid[0] && (rotated_index == INDEX_BITS'(k))),
      .scan_en     (scan_en),
      .gated_clock (hold_clock)
    );

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic [31:0] held;

      always_ff @(posedge hold_clock) begin
        held <= rotated_sample[l];
      end

      assign beat_data[32 * (PERIOD * l + PERIOD - 1 - k) +: 32] = held;
    end
  end

  // Queue beats that the sink cannot take yet
  assign buffer_empty = (buffer_count == '0);
  assign out_free = !out_valid || out_ready;
  assign out_load = out_free && (beat_valid || !buffer_empty);
  assign pop = out_free && !buffer_empty;
  assign push = beat_valid && !(buffer_empty && out_free);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clock;
    logic [127:0] entry_data;

    moco_clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (push && (write_pointer == POINTER_BITS'(i))),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= beat_data;
    end

    assign buffer_data[i] = entry_data;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
    end else if (datapath_clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      buffer_count <= buffer_count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // The credits bound the beats in flight to the buffer and output register.
  assert property (@(posedge clock) disable iff (!reset_n || !reset_seen) !push || (buffer_count != COUNT_BITS'(DEPTH)));

  // output register
  moco_clock_gate u_out_gate (
    .clock       (clock),
    .enable      (out_load || datapath_clear),
    .scan_en     (scan_en),
    .gated_clock (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= buffer_empty ? beat_data : buffer_data[read_pointer];
  end

  // Regenerate the tags in read order. They rest on slot 2, bin 255, so the
  // first load of a cycle wraps to slot 0, bin 0.
  always_ff @(posedge out_clock or negedge reset_n) begin
    if (!reset_n) begin
      out_slot <= 2'd2;
      out_bin <= 8'hFF;
      out_last <= 1'b0;
    end else if (datapath_clear) begin
      out_slot <= 2'd2;
      out_bin <= 8'hFF;
      out_last <= 1'b0;
    end else begin
      out_bin <= out_bin + 8'd1;
      if (out_bin == 8'hFF) begin
        out_slot <= (out_slot == 2'd2) ? 2'd0 : out_slot + 2'd1;
      end
      out_last <= (out_slot == 2'd2) && (out_bin == 8'hFE);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else if (datapath_clear) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= beat_valid || !buffer_empty;
    end
  end

endmodule
