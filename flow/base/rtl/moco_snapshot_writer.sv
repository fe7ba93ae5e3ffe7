// Snapshot writer

module moco_snapshot_writer #(
  parameter int LANES = 2
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         datapath_clear,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [1:0]   in_slot,
  input  logic [7:0]   in_bin,
  input  logic         in_last,
  output logic [1:0]   phase,
  output logic         wr_write,
  output logic         wr_read,
  output logic [1:0]   wr_slot,
  output logic [8:0]   wr_addr,
  output logic [127:0] wr_data,
  output logic         corr_valid,
  output logic [1:0]   corr_slot,
  output logic [7:0]   corr_bin,
  output logic         corr_half,
  output logic [31:0]  corr_sample,
  output logic         cycle_start,
  output logic         cycle_done,
  output logic         cycle_abort,
  output logic         tag_error,
  input  logic [1:0]   pos_cycle,
  input  logic [1:0]   pos_slot,
  input  logic [7:0]   pos_bin
);

  localparam int PERIOD = 4 / LANES;
  localparam logic [1:0] LAST_PHASE = 2'(PERIOD - 1);

  // The last beat may enter once the previous readout has 96 cycles of beats left.
  localparam logic [7:0] NEAR_END_BIN = 8'(256 - 96 / PERIOD);

  logic       accept;
  logic       tags_match;
  logic       store;
  logic       expected_first;
  logic       expected_last;
  logic [1:0] expected_slot;
  logic [7:0] expected_bin;
  logic [1:0] cycle_count;
  logic       hunting;
  logic       position_clock;
  logic       input_clock;
  logic       slot_blocked;
  logic       readout_near_end;
  logic       last_blocked;

  // schedule counter
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase <= '0;
    end else if (phase == LAST_PHASE) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Check tags against the expected position. While hunting the expected
  // position is slot 0, bin 0 without last, so a match there starts a cycle.
  assign accept = in_valid && in_ready;
  assign expected_first = (expected_slot == 2'd0) && (expected_bin == 8'd0);
  assign expected_last = (expected_slot == 2'd2) && (expected_bin == 8'hFF);
  assign tags_match = (in_slot == expected_slot) && (in_bin == expected_bin) && (in_last == expected_last);
  assign store = accept && tags_match;

  // position and cycle count
  moco_clock_gate u_position_gate (
    .clock       (clock),
    .enable      (accept || datapath_clear),
    .scan_en     (scan_en),
    .gated_clock (position_clock)
  );

  always_ff @(posedge position_clock or negedge reset_n) begin
    if (!reset_n) begin
      expected_slot <= '0;
      expected_bin <= '0;
      cycle_count <= '0;
      hunting <= 1'b1;
    end else if (datapath_clear) begin
      expected_slot <= '0;
      expected_bin <= '0;
      cycle_count <= '0;
      hunting <= 1'b1;
    end else if (store) begin
      hunting <= 1'b0;
      expected_bin <= expected_bin + 8'd1;
      if (expected_bin == 8'hFF) begin
        expected_slot <= expected_last ? 2'd0 : expected_slot + 2'd1;
      end
      if (expected_last) begin
        cycle_count <= cycle_count + 2'd1;
      end
    end else begin
      // The gate opens only on accept or clear, so this is a discarded beat.
      hunting <= 1'b1;
      expected_slot <= '0;
      expected_bin <= '0;
    end
  end

  // input register
  moco_clock_gate u_input_gate (
    .clock       (clock),
    .enable      (accept),
    .scan_en     (scan_en),
    .gated_clock (input_clock)
  );

  always_ff @(posedge input_clock) begin
    wr_data <= in_data;
    wr_slot <= expected_slot;
    wr_addr <= {cycle_count[0], expected_bin};
  end

  // write, read-back and cycle events
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      wr_write <= 1'b0;
      wr_read <= 1'b0;
      cycle_start <= 1'b0;
      cycle_done <= 1'b0;
      tag_error <= 1'b0;
    end else if (datapath_clear) begin
      wr_write <= 1'b0;
      wr_read <= 1'b0;
      cycle_start <= 1'b0;
      cycle_done <= 1'b0;
      tag_error <= 1'b0;
    end else begin
      wr_write <= store;
      wr_read <= store && (expected_slot != 2'd0);
      cycle_start <= store && expected_first;
      cycle_done <= store && expected_last;
      tag_error <= accept && !tags_match && !hunting;
    end
  end

  assign cycle_abort = tag_error;
  assign corr_valid = wr_read;
  assign corr_slot = wr_slot;
  assign corr_bin = wr_addr[7:0];
  assign corr_half = wr_addr[8];
  assign corr_sample = wr_data[31:0];

  // Hold a slot until the readout has issued that slot of the cycle two back.
  assign slot_blocked = (pos_cycle == cycle_count - 2'd2) && (pos_slot <= expected_slot);

  // Hold the last beat until the previous readout is near its end.
  assign readout_near_end = (pos_cycle == cycle_count - 2'd1) && (pos_slot == 2'd2)
                          && (pos_bin >= NEAR_END_BIN);
  assign last_blocked = expected_last && (pos_cycle != cycle_count) && !readout_near_end;

  // input ready for schedule phase 0
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (phase == LAST_PHASE) && !datapath_clear && !slot_blocked && !last_blocked;
    end
  end

endmodule
