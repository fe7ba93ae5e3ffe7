// Pair correlator

module moco_pair_correlator (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        datapath_clear,
  input  logic [7:0]  win_lo,
  input  logic [7:0]  win_hi,
  input  logic [31:0] threshold,
  input  logic        corr_valid,
  input  logic [1:0]  corr_slot,
  input  logic [7:0]  corr_bin,
  input  logic        corr_half,
  input  logic [31:0] corr_sample,
  input  logic [31:0] rb_data0,
  input  logic [31:0] rb_data1,
  output logic        sum_valid,
  output logic        sum_pair,
  output logic        sum_half,
  output logic [40:0] sum_re,
  output logic [40:0] sum_im,
  output logic [8:0]  sum_count
);

  // Stage k holds a bin k cycles after its request. The earlier element
  // is in the bank read register only while its bin is in stage 3.
  logic [7:1]         valid;
  logic [7:0]         stage_enable;
  logic [7:0]         stage_clock;
  logic [7:1]         pair;
  logic [7:1]         half;
  logic [7:1]         first;
  logic [7:1]         last;
  logic [3:1]         in_window;
  logic [4:1][31:0]   later;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;
  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [24:0] square_i_low;
  logic signed [24:0] square_i_high;
  logic signed [24:0] square_q_low;
  logic signed [24:0] square_q_high;
  logic [31:0]        square_i;
  logic [31:0]        square_q;
  logic [31:0]        magnitude;
  logic [31:0]        earlier;
  logic [6:4]         counted;
  logic signed [24:0] ai_bi_low;
  logic signed [24:0] ai_bi_high;
  logic signed [24:0] aq_bq_low;
  logic signed [24:0] aq_bq_high;
  logic signed [24:0] ai_bq_low;
  logic signed [24:0] ai_bq_high;
  logic signed [24:0] aq_bi_low;
  logic signed [24:0] aq_bi_high;
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic [20:0]        total_re_low;
  logic [20:0]        total_im_low;
  logic [19:0]        total_re_high;
  logic [19:0]        total_im_high;
  logic [8:0]         total_count;
  logic [21:0]        next_re_low;
  logic [21:0]        next_im_low;
  logic [19:0]        next_re_high;
  logic [19:0]        next_im_high;
  logic [8:0]         next_count;
  logic [19:0]        addend_re_high;
  logic [19:0]        addend_im_high;
  logic               carry_re;
  logic               carry_im;
  logic               sum_clock;

  // Follow each request through the pipeline
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid <= '0;
    end else if (datapath_clear) begin
      valid <= '0;
    end else begin
      valid <= {valid[6:1], corr_valid};
    end
  end

  // Gate each stage with the valid flag of the stage before
  assign stage_enable = {valid, corr_valid};

  for (genvar k = 0; k < 8; k++) begin : g_stage
    moco_clock_gate u_stage_gate (
      .clock       (clock),
      .enable      (stage_enable[k]),
      .scan_en     (scan_en),
      .gated_clock (stage_clock[k])
    );
  end

  // Tags and window of the request
  always_ff @(posedge stage_clock[0]) begin
    pair[1] <= (corr_slot == 2'd2);
    half[1] <= corr_half;
    first[1] <= (corr_bin == 8'd0);
    last[1] <= (corr_bin == 8'hFF);
    in_window[1] <= (corr_bin >= win_lo) && (corr_bin <= win_hi);
    later[1] <= corr_sample;
  end

  for (genvar k = 1; k < 7; k++) begin : g_tags
    always_ff @(posedge stage_clock[k]) begin
      pair[k+1] <= pair[k];
      half[k+1] <= half[k];
      first[k+1] <= first[k];
      last[k+1] <= last[k];
    end
  end

  always_ff @(posedge stage_clock[1]) begin
    in_window[2] <= in_window[1];
    later[2] <= later[1];
  end

  always_ff @(posedge stage_clock[2]) begin
    in_window[3] <= in_window[2];
    later[3] <= later[2];
  end

  always_ff @(posedge stage_clock[3]) begin
    later[4] <= later[3];
  end

  // Square the later element in byte partial products
  assign b_i = corr_sample[15:0];
  assign b_q = corr_sample[31:16];

  always_ff @(posedge stage_clock[0]) begin
    square_i_low <= b_i * signed'({1'b0, b_i[7:0]});
    square_i_high <= b_i * signed'(b_i[15:8]);
    square_q_low <= b_q * signed'({1'b0, b_q[7:0]});
    square_q_high <= b_q * signed'(b_q[15:8]);
  end

  always_ff @(posedge stage_clock[1]) begin
    square_i <= 32'(square_i_low) + (32'(square_i_high) <<< 8);
    square_q <= 32'(square_q_low) + (32'(square_q_high) <<< 8);
  end

  always_ff @(posedge stage_clock[2]) begin
    magnitude <= square_i + square_q;
  end

  // Capture the earlier element in the one cycle that the read register holds it
  always_ff @(posedge stage_clock[3]) begin
    earlier <= pair[3] ? rb_data1 : rb_data0;
    counted[4] <= in_window[3] && (magnitude >= threshold);
  end

  // Multiply conj(a) by b in byte partial products
  assign a_i = earlier[15:0];
  assign a_q = earlier[31:16];

  always_ff @(posedge stage_clock[4]) begin
    ai_bi_low <= a_i * signed'({1'b0, later[4][7:0]});
    ai_bi_high <= a_i * signed'(later[4][15:8]);
    aq_bq_low <= a_q * signed'({1'b0, later[4][23:16]});
    aq_bq_high <= a_q * signed'(later[4][31:24]);
    ai_bq_low <= a_i * signed'({1'b0, later[4][23:16]});
    ai_bq_high <= a_i * signed'(later[4][31:24]);
    aq_bi_low <= a_q * signed'({1'b0, later[4][7:0]});
    aq_bi_high <= a_q * signed'(later[4][15:8]);
    counted[5] <= counted[4];
  end

  always_ff @(posedge stage_clock[5]) begin
    product_re <= 33'(ai_bi_low) + 33'(aq_bq_low) + ((33'(ai_bi_high) + 33'(aq_bq_high)) <<< 8);
    product_im <= 33'(ai_bq_low) - 33'(aq_bi_low) + ((33'(ai_bq_high) - 33'(aq_bi_high)) <<< 8);
    counted[6] <= counted[5];
  end

  // Accumulate the low 21 bits, restarting at bin 0 of each pair. The high
  // 20 bits follow one stage later with the carry, to keep the 41-bit add
  // out of one cycle.
  always_comb begin
    next_re_low = first[6] ? '0 : 22'(total_re_low);
    next_im_low = first[6] ? '0 : 22'(total_im_low);
    next_count = first[6] ? '0 : total_count;
    if (counted[6]) begin
      next_re_low = next_re_low + 22'(product_re[20:0]);
      next_im_low = next_im_low + 22'(product_im[20:0]);
      next_count = next_count + 9'd1;
    end
  end

  always_ff @(posedge stage_clock[6]) begin
    total_re_low <= next_re_low[20:0];
    total_im_low <= next_im_low[20:0];
    total_count <= next_count;
    carry_re <= next_re_low[21];
    carry_im <= next_im_low[21];
    addend_re_high <= counted[6] ? 20'(signed'(product_re[32:21])) : '0;
    addend_im_high <= counted[6] ? 20'(signed'(product_im[32:21])) : '0;
  end

  assign next_re_high = (first[7] ? '0 : total_re_high) + addend_re_high + 20'(carry_re);
  assign next_im_high = (first[7] ? '0 : total_im_high) + addend_im_high + 20'(carry_im);

  always_ff @(posedge stage_clock[7]) begin
    total_re_high <= next_re_high;
    total_im_high <= next_im_high;
  end

  // Hold the sum of the pair until the next one completes
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
    end else if (datapath_clear) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= valid[7] && last[7];
    end
  end

  moco_clock_gate u_sum_gate (
    .clock       (clock),
    .enable      (valid[7] && last[7]),
    .scan_en     (scan_en),
    .gated_clock (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_pair <= pair[7];
    sum_half <= half[7];
    sum_re <= {next_re_high, total_re_low};
    sum_im <= {next_im_high, total_im_low};
    sum_count <= total_count;
  end

endmodule
