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

  localparam logic [2:0] LOCK_COUNT = 3'd4;

  typedef enum logic [3:0] {
    IDLE,
    NORMALIZE,
    VECTOR,
    VECTOR_WAIT,
    ERROR,
    ERROR_SUM,
    GAIN_KP,
    GAIN_KI,
    STEP,
    ROTATE,
    ROTATE_WAIT
  } state_t;

  state_t             state;
  logic               second_pair;
  logic               measured;
  logic               measured1;
  logic               measured2;
  logic               half;
  logic [4:0]         shift;
  logic [4:0]         shift_next;
  logic [39:0]        significant;
  logic [17:0]        x_normal;
  logic [17:0]        y_normal;
  logic [15:0]        angle1;
  logic [15:0]        angle;
  logic [15:0]        operand_a;
  logic [15:0]        operand_b;
  logic [15:0]        error;
  logic               good;
  logic [2:0]         good_count;
  logic [15:0]        gain;
  logic signed [23:0] partial_low;
  logic signed [23:0] partial_high;
  logic signed [16:0] tolerance_sum;
  logic               second_product;
  logic signed [32:0] product;
  logic [15:0]        prediction;
  logic [15:0]        rate_state;
  logic [15:0]        step_state;
  logic               predict;
  logic               cordic_start;
  logic               cordic_mode;
  logic               cordic_done;
  logic [15:0]        cordic_angle;
  logic               vector_done;
  logic               rotate_done;
  logic               normal_clock;
  logic               angle1_clock;
  logic               operand_clock;
  logic               error_clock;
  logic               partial_clock;
  logic               product_clock;
  logic               step_clock;
  logic               loop_clock;
  logic               result_clock;

  // Detect the sign bits that a shift must remove
  assign significant = (sum_re[39:0] ^ {40{sum_re[40]}}) | (sum_im[39:0] ^ {40{sum_im[40]}});

  always_comb begin
    shift_next = '0;
    for (int i = 17; i < 40; i++) begin
      if (significant[i]) begin
        shift_next = 5'(i - 16);
      end
    end
  end

  // Take in a pair sum
  always_ff @(posedge clock) begin
    if (sum_valid) begin
      shift <= shift_next;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      second_pair <= 1'b0;
      measured <= 1'b0;
      half <= 1'b0;
    end else if (sum_valid) begin
      second_pair <= sum_pair;
      measured <= (sum_count != '0) && ((sum_re != '0) || (sum_im != '0));
      if (sum_pair) begin
        half <= sum_half;
      end
    end
  end

  // Normalize to 18 bits. The correlator holds the sum until its next pair.
  moco_clock_gate u_normal_gate (
    .clock       (clock),
    .enable      (state == NORMALIZE),
    .scan_en     (scan_en),
    .gated_clock (normal_clock)
  );

  always_ff @(posedge normal_clock) begin
    x_normal <= 18'(signed'(sum_re) >>> shift);
    y_normal <= 18'(signed'(sum_im) >>> shift);
  end

  // Share one CORDIC between the pair angles and the coefficients
  assign cordic_start = (state == VECTOR) || (state == ROTATE);
  assign cordic_mode = (state == ROTATE);

  moco_cordic u_cordic (
    .clock     (clock),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .start     (cordic_start),
    .mode      (cordic_mode),
    .x_in      (x_normal),
    .y_in      (y_normal),
    .angle_in  (step_state),
    .done      (cordic_done),
    .angle_out (cordic_angle),
    .cos_out   (coef_cos),
    .sin_out   (coef_sin)
  );

  assign vector_done = (state == VECTOR_WAIT) && cordic_done;
  assign rotate_done = (state == ROTATE_WAIT) && cordic_done;

  // sequence
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
    end else if (datapath_clear) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (sum_valid) begin
            state <= NORMALIZE;
          end
        end
        NORMALIZE: begin
          if (measured) begin
            state <= VECTOR;
          end else if (second_pair) begin
            state <= ERROR;
          end else begin
            state <= IDLE;
          end
        end
        VECTOR: state <= VECTOR_WAIT;
        VECTOR_WAIT: begin
          if (cordic_done) begin
            state <= second_pair ? ERROR_SUM : IDLE;
          end
        end
        ERROR: state <= ERROR_SUM;
        ERROR_SUM: state <= GAIN_KP;
        GAIN_KP: state <= GAIN_KI;
        GAIN_KI: state <= STEP;
        STEP: state <= ROTATE;
        ROTATE: state <= ROTATE_WAIT;
        ROTATE_WAIT: begin
          if (cordic_done) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Keep the pair flags until the next sum of the same pair
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      measured1 <= 1'b0;
      measured2 <= 1'b0;
    end else if (datapath_clear) begin
      measured1 <= 1'b0;
      measured2 <= 1'b0;
    end else if (state == NORMALIZE) begin
      if (second_pair) begin
        measured2 <= measured;
      end else begin
        measured1 <= measured;
      end
    end
  end

  moco_clock_gate u_angle1_gate (
    .clock       (clock),
    .enable      (vector_done && !second_pair),
    .scan_en     (scan_en),
    .gated_clock (angle1_clock)
  );

  always_ff @(posedge angle1_clock) begin
    angle1 <= cordic_angle;
  end

  // Form the error terms. An unmeasured pair 2 comes through ERROR without a
  // CORDIC run, and measured2 masks its stale angle.
  assign angle = cordic_angle;

  moco_clock_gate u_operand_gate (
    .clock       (clock),
    .enable      ((state == ERROR) || (vector_done && second_pair)),
    .scan_en     (scan_en),
    .gated_clock (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    if (measured1) begin
      operand_a <= angle1 - prediction;
    end else if (measured2) begin
      operand_a <= angle - prediction;
    end else begin
      operand_a <= '0;
    end
    if (measured1 && measured2) begin
      operand_b <= 16'(signed'(angle - angle1) >>> 1);
    end else begin
      operand_b <= '0;
    end
  end

  moco_clock_gate u_error_gate (
    .clock       (clock),
    .enable      (state == ERROR_SUM),
    .scan_en     (scan_en),
    .gated_clock (error_clock)
  );

  always_ff @(posedge error_clock) begin
    error <= operand_a + operand_b;
  end

  // Judge the update against the lock tolerance without forming |err|
  assign tolerance_sum = 17'(signed'(error)) + signed'({1'b0, lock_tol});

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      good <= 1'b0;
    end else if (state == GAIN_KP) begin
      if (error[15]) begin
        good <= (measured1 || measured2) && !tolerance_sum[16];
      end else begin
        good <= (measured1 || measured2) && (error <= lock_tol);
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      good_count <= '0;
    end else if (datapath_clear) begin
      good_count <= '0;
    end else if (state == GAIN_KI) begin
      if (!good) begin
        good_count <= '0;
      end else if (good_count != LOCK_COUNT) begin
        good_count <= good_count + 3'd1;
      end
    end
  end

  // Multiply by KP, then by KI, in two stages of one multiplier
  assign gain = (state == GAIN_KI) ? ki : kp;

  moco_clock_gate u_partial_gate (
    .clock       (clock),
    .enable      ((state == GAIN_KP) || (state == GAIN_KI)),
    .scan_en     (scan_en),
    .gated_clock (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    partial_low <= signed'(error) * signed'({1'b0, gain[7:0]});
    partial_high <= signed'(error) * signed'({1'b0, gain[15:8]});
    second_product <= (state == GAIN_KI);
  end

  moco_clock_gate u_product_gate (
    .clock       (clock),
    .enable      ((state == GAIN_KI) || (state == STEP)),
    .scan_en     (scan_en),
    .gated_clock (product_clock)
  );

  // Add the rounding constant of each gain, 2^14 for KP and 2^15 for KI
  always_ff @(posedge product_clock) begin
    product <= 33'(partial_low) + (33'(partial_high) <<< 8) + (second_product ? 33'sh8000 : 33'sh4000);
  end

  // Update the step, the rate and then the prediction
  moco_clock_gate u_step_gate (
    .clock       (clock),
    .enable      ((state == STEP) || datapath_clear),
    .scan_en     (scan_en),
    .gated_clock (step_clock)
  );

  always_ff @(posedge step_clock or negedge reset_n) begin
    if (!reset_n) begin
      step_state <= '0;
    end else if (datapath_clear) begin
      step_state <= '0;
    end else begin
      step_state <= prediction + product[30:15];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      predict <= 1'b0;
    end else begin
      predict <= (state == ROTATE) && !datapath_clear;
    end
  end

  moco_clock_gate u_loop_gate (
    .clock       (clock),
    .enable      ((state == ROTATE) || predict || datapath_clear),
    .scan_en     (scan_en),
    .gated_clock (loop_clock)
  );

  always_ff @(posedge loop_clock or negedge reset_n) begin
    if (!reset_n) begin
      rate_state <= '0;
      prediction <= '0;
    end else if (datapath_clear) begin
      rate_state <= '0;
      prediction <= '0;
    end else if (predict) begin
      prediction <= step_state + rate_state;
    end else begin
      rate_state <= rate_state + product[31:16];
    end
  end

  // Publish the update with the coefficients
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      coef_valid <= 1'b0;
    end else begin
      coef_valid <= rotate_done && !datapath_clear;
    end
  end

  moco_clock_gate u_result_gate (
    .clock       (clock),
    .enable      (rotate_done || datapath_clear),
    .scan_en     (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock or negedge reset_n) begin
    if (!reset_n) begin
      coef_half <= 1'b0;
      step <= '0;
      rate <= '0;
      loop_error <= '0;
      locked <= 1'b0;
      pair1_measured <= 1'b0;
      pair2_measured <= 1'b0;
    end else if (datapath_clear) begin
      coef_half <= 1'b0;
      step <= '0;
      rate <= '0;
      loop_error <= '0;
      locked <= 1'b0;
      pair1_measured <= 1'b0;
      pair2_measured <= 1'b0;
    end else begin
      coef_half <= half;
      step <= step_state;
      rate <= rate_state;
      loop_error <= error;
      locked <= (good_count == LOCK_COUNT);
      pair1_measured <= measured1;
      pair2_measured <= measured2;
    end
  end

  // A pair sum never arrives while the previous one is processed
  assert property (@(posedge clock) disable iff (!reset_n) !sum_valid || (state == IDLE));

endmodule
