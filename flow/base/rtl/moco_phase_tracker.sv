// Phase tracker

module moco_phase_tracker (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        datapath_clear,
  input  logic [15:0] kp,
  input  logic [15:0] ki,
  input  logic [15:0] lock_tol,
  input  logic        sum_valid,
  input  logic        sum_pair,
  input  logic        sum_half,
  input  logic [40:0] sum_re,
  input  logic [40:0] sum_im,
  input  logic [8:0]  sum_count,
  output logic        coef_valid,
  output logic        coef_half,
  output logic [16:0] coef_cos,
  output logic [16:0] coef_sin,
  output logic [15:0] step,
  output logic [15:0] rate,
  output logic [15:0] loop_error,
  output logic        locked,
  output logic        pair1_measured,
  output logic        pair2_measured
);

  // Gain product rows: eight Booth rows, their negation bits, the sign
  // offset and the loop state with its rounding bit.
  localparam int ROWS = 11;
  localparam int LEVELS = 5;

  // Cancels the inverted sign bits of the eight Booth rows.
  localparam logic [31:0] SIGN_OFFSET = 32'hAAAC_0000;

  localparam int ADD_WIDTH = 32;

  // normalization
  logic               norm_valid;
  logic               norm_pair;
  logic               norm_half;
  logic               norm_measured;
  logic [4:0]         norm_shift;
  logic [4:0]         shift;
  logic               vector_start;
  logic [17:0]        x_norm;
  logic [17:0]        y_norm;
  logic               norm_clock;

  // CORDIC
  logic               vector_busy;
  logic               rotate_busy;
  logic               cordic_start;
  logic               cordic_done;
  logic [15:0]        angle;
  logic               vector_done;
  logic               rotate_done;

  // pair 1 result
  logic [15:0]        angle1;
  logic               measured1;
  logic               angle_clock;

  // loop
  logic [4:0]         loop_stage;
  logic [15:0]        diff1;
  logic [15:0]        diff2;
  logic [15:0]        spread;
  logic [15:0]        error_next;
  logic [15:0]        error;
  logic               good;
  logic [16:0]        margin_low;
  logic [16:0]        margin_high;
  logic [15:0]        prediction;
  logic [15:0]        step_next;
  logic [15:0]        rate_next;
  logic [1:0]         good_count;
  logic               diff_clock;
  logic               error_clock;
  logic               prediction_clock;
  logic               step_clock;
  logic               rate_clock;
  logic               result_clock;

  // gain product
  logic               gain_ki;
  logic [16:0]        multiplicand;
  logic [15:0]        state;
  logic [31:0]        partial [ROWS];
  logic [31:0]        tree [LEVELS + 1][ROWS];
  logic [31:0]        row_sum;
  logic [31:0]        row_carry;
  logic [31:0]        product;
  logic               row_clock;

  // Booth radix-4 digit {negative, two, one} of bits {y[2j+1], y[2j], y[2j-1]}
  // Sklansky parallel-prefix adder
  function automatic logic [ADD_WIDTH-1:0] prefix_add(input logic [ADD_WIDTH-1:0] a, input logic [ADD_WIDTH-1:0] b,
                                                      input logic carry_in);
    logic [ADD_WIDTH-1:0] half_sum;
    logic [ADD_WIDTH-1:0] carry_generate;
    logic [ADD_WIDTH-1:0] carry_propagate;
    half_sum = a ^ b;
    carry_generate = a & b;
    carry_generate[0] = carry_generate[0] | (half_sum[0] & carry_in);
    carry_propagate = half_sum;
    for (int k = 0; (1 << k) < ADD_WIDTH; k++) begin
      for (int i = 0; i < ADD_WIDTH; i++) begin
        if (i[k]) begin
          carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[((i >> k) << k) - 1]);
          carry_propagate[i] = carry_propagate[i] & carry_propagate[((i >> k) << k) - 1];
        end
      end
    end
    return half_sum ^ {carry_generate[ADD_WIDTH-2:0], carry_in};
  endfunction

  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic one;
    one = bits[1] ^ bits[0];
    return {bits[2], (bits[2] ^ bits[1]) && !one, one};
  endfunction

  function automatic int rows_after(input int rows, input int levels);
    for (int l = 0; l < levels; l++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  // Find the shift that brings both sums into 18 bits
  always_comb begin
    shift = '0;
    for (int j = 17; j <= 39; j++) begin
      if ((sum_re[j + 1] ^ sum_re[j]) || (sum_im[j + 1] ^ sum_im[j])) begin
        shift = 5'(j - 16);
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      norm_valid <= 1'b0;
      norm_pair <= 1'b0;
      norm_half <= 1'b0;
      norm_measured <= 1'b0;
      norm_shift <= '0;
      vector_start <= 1'b0;
    end else if (datapath_clear) begin
      norm_valid <= 1'b0;
      norm_pair <= 1'b0;
      norm_half <= 1'b0;
      norm_measured <= 1'b0;
      norm_shift <= '0;
      vector_start <= 1'b0;
    end else begin
      norm_valid <= sum_valid;
      vector_start <= norm_valid;
      if (sum_valid) begin
        norm_pair <= sum_pair;
        norm_half <= sum_half;
        norm_measured <= (sum_count != '0) && ((sum_re != '0) || (sum_im != '0));
        norm_shift <= shift;
      end
    end
  end

  // Arm the checks at the first reset, since the simulation starts from a
  // random state before it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(negedge reset_n) begin
    reset_seen <= 1'b1;
  end

  // The pairs of a cycle are hundreds of cycles apart, so a sum never meets
  // an update in progress.
  assert property (@(posedge clock) disable iff (!reset_n || !reset_seen)
                   !sum_valid || !(norm_valid || vector_start || vector_busy || rotate_busy || (loop_stage != '0)));

  // Shift the sums. They hold until the next pair, so they are read here directly.
  moco_clock_gate u_norm_gate (
    .clock       (clock),
    .enable      (norm_valid),
    .scan_en     (scan_en),
    .gated_clock (norm_clock)
  );

  always_ff @(posedge norm_clock) begin
    x_norm <= 18'(signed'(sum_re) >>> norm_shift);
    y_norm <= 18'(signed'(sum_im) >>> norm_shift);
  end

  // Share one CORDIC between the pair angles and the sine and cosine
  assign cordic_start = vector_start || loop_stage[3];

  moco_cordic u_cordic (
    .clock     (clock),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .start     (cordic_start),
    .mode      (loop_stage[3]),
    .x_in      (x_norm),
    .y_in      (y_norm),
    .angle_in  (step_next),
    .done      (cordic_done),
    .angle_out (angle),
    .cos_out   (coef_cos),
    .sin_out   (coef_sin)
  );

  // A done left over from before a clear finds both busy flags low and is ignored.
  assign vector_done = cordic_done && vector_busy;
  assign rotate_done = cordic_done && rotate_busy;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      vector_busy <= 1'b0;
      rotate_busy <= 1'b0;
    end else if (datapath_clear) begin
      vector_busy <= 1'b0;
      rotate_busy <= 1'b0;
    end else begin
      vector_busy <= vector_start || (vector_busy && !cordic_done);
      rotate_busy <= loop_stage[3] || (rotate_busy && !cordic_done);
    end
  end

  // Keep the pair 1 angle. Every cycle that reaches pair 2 has passed its own
  // pair 1 first, so an abandoned cycle's angle is always overwritten in time.
  // An abort must not clear it: the next cycle's abort can arrive before this
  // cycle's pair 2.
  moco_clock_gate u_angle_gate (
    .clock       (clock),
    .enable      (vector_done && !norm_pair),
    .scan_en     (scan_en),
    .gated_clock (angle_clock)
  );

  always_ff @(posedge angle_clock) begin
    angle1 <= angle;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      measured1 <= 1'b0;
      loop_stage <= '0;
    end else if (datapath_clear) begin
      measured1 <= 1'b0;
      loop_stage <= '0;
    end else begin
      loop_stage <= {loop_stage[3:0], vector_done && norm_pair};
      if (vector_done && !norm_pair) begin
        measured1 <= norm_measured;
      end
    end
  end

  // Take the pair errors against the prediction
  moco_clock_gate u_diff_gate (
    .clock       (clock),
    .enable      (vector_done && norm_pair),
    .scan_en     (scan_en),
    .gated_clock (diff_clock)
  );

  always_ff @(posedge diff_clock) begin
    diff1 <= angle1 - prediction;
    diff2 <= angle - prediction;
    spread <= angle - angle1;
  end

  // Average on the short arc between the pair angles
  always_comb begin
    if (measured1 && norm_measured) begin
      error_next = diff1 + {spread[15], spread[15:1]};
    end else if (measured1) begin
      error_next = diff1;
    end else if (norm_measured) begin
      error_next = diff2;
    end else begin
      error_next = '0;
    end
  end

  moco_clock_gate u_error_gate (
    .clock       (clock),
    .enable      (loop_stage[0]),
    .scan_en     (scan_en),
    .gated_clock (error_clock)
  );

  always_ff @(posedge error_clock) begin
    error <= error_next;
  end

  // Compare |err| with the tolerance, taking |-32768| as 32768
  assign margin_low = {1'b0, lock_tol} + 17'(signed'(error));
  assign margin_high = {1'b0, lock_tol} - {1'b0, error};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      good <= 1'b0;
    end else if (datapath_clear) begin
      good <= 1'b0;
    end else if (loop_stage[1]) begin
      good <= (measured1 || norm_measured) && !(error[15] ? margin_low[16] : margin_high[16]);
    end
  end

  // Form the gain product rows. KP is doubled so that both products round at
  // bit 16, and the state is added in at bit 16, so d and r are bits 31:16.
  assign gain_ki = loop_stage[2];
  assign multiplicand = gain_ki ? {1'b0, ki} : {kp, 1'b0};
  assign state = gain_ki ? rate : prediction;

  always_comb begin
    logic [2:0]  digit;
    logic [17:0] magnitude;
    logic [31:0] negative;
    negative = '0;
    for (int j = 0; j < 8; j++) begin
      digit = booth_digit({error[2 * j + 1], error[2 * j], (j == 0) ? 1'b0 : error[2 * j - 1]});
      magnitude = digit[0] ? {1'b0, multiplicand} : (digit[1] ? {multiplicand, 1'b0} : '0);
      partial[j] = 32'({!digit[2], magnitude ^ {18{digit[2]}}}) << (2 * j);
      negative[2 * j] = digit[2];
    end
    partial[8] = negative;
    partial[9] = SIGN_OFFSET;
    partial[10] = {state, 16'h8000};
  end

  // Reduce the rows with carry-save adders
  for (genvar r = 0; r < ROWS; r++) begin : g_partial
    assign tree[0][r] = partial[r];
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(ROWS, l);
    localparam int GROUPS = COUNT / 3;
    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] c;
      assign a = tree[l][3 * g];
      assign b = tree[l][3 * g + 1];
      assign c = tree[l][3 * g + 2];
      assign tree[l + 1][2 * g] = a ^ b ^ c;
      assign tree[l + 1][2 * g + 1] = ((a & b) | (c & (a | b))) << 1;
    end
    for (genvar k = 3 * GROUPS; k < COUNT; k++) begin : g_pass
      assign tree[l + 1][k - GROUPS] = tree[l][k];
    end
  end

  moco_clock_gate u_row_gate (
    .clock       (clock),
    .enable      (loop_stage[1] || loop_stage[2]),
    .scan_en     (scan_en),
    .gated_clock (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_sum <= tree[LEVELS][0];
    row_carry <= tree[LEVELS][1];
  end

  // Add the rows to give d, then r
  assign product = prefix_add(row_sum, row_carry, 1'b0);

  moco_clock_gate u_step_gate (
    .clock       (clock),
    .enable      (loop_stage[2]),
    .scan_en     (scan_en),
    .gated_clock (step_clock)
  );

  always_ff @(posedge step_clock) begin
    step_next <= product[31:16];
  end

  moco_clock_gate u_rate_gate (
    .clock       (clock),
    .enable      (loop_stage[3]),
    .scan_en     (scan_en),
    .gated_clock (rate_clock)
  );

  always_ff @(posedge rate_clock) begin
    rate_next <= product[31:16];
  end

  // Predict the next step
  moco_clock_gate u_prediction_gate (
    .clock       (clock),
    .enable      (loop_stage[4] || datapath_clear),
    .scan_en     (scan_en),
    .gated_clock (prediction_clock)
  );

  always_ff @(posedge prediction_clock or negedge reset_n) begin
    if (!reset_n) begin
      prediction <= '0;
    end else if (datapath_clear) begin
      prediction <= '0;
    end else begin
      prediction <= step_next + rate_next;
    end
  end

  // Publish the update with its coefficients
  moco_clock_gate u_result_gate (
    .clock       (clock),
    .enable      (rotate_done || datapath_clear),
    .scan_en     (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock or negedge reset_n) begin
    if (!reset_n) begin
      step <= '0;
      rate <= '0;
      loop_error <= '0;
    end else if (datapath_clear) begin
      step <= '0;
      rate <= '0;
      loop_error <= '0;
    end else begin
      step <= step_next;
      rate <= rate_next;
      loop_error <= error;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      coef_valid <= 1'b0;
      coef_half <= 1'b0;
      locked <= 1'b0;
      good_count <= '0;
      pair1_measured <= 1'b0;
      pair2_measured <= 1'b0;
    end else if (datapath_clear) begin
      coef_valid <= 1'b0;
      coef_half <= 1'b0;
      locked <= 1'b0;
      good_count <= '0;
      pair1_measured <= 1'b0;
      pair2_measured <= 1'b0;
    end else begin
      coef_valid <= rotate_done;
      if (rotate_done) begin
        coef_half <= norm_half;
        pair1_measured <= measured1;
        pair2_measured <= norm_measured;
        if (!good) begin
          good_count <= '0;
          locked <= 1'b0;
        end else if (good_count == 2'd3) begin
          locked <= 1'b1;
        end else begin
          good_count <= good_count + 2'd1;
        end
      end
    end
  end

endmodule
