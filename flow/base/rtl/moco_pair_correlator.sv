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

  // Squares: nine rows for each of the two magnitudes
  localparam int SQUARE_ROWS = 18;
  localparam int SQUARE_LEVELS = 6;

  // Product: eight Booth rows for each of the two products, their negation
  // bits and the sign offset
  localparam int PRODUCT_ROWS = 19;
  localparam int PRODUCT_LEVELS = 6;

  // Cancels the inverted sign bits of the sixteen Booth rows.
  localparam logic [40:0] SIGN_OFFSET = 41'h1FF_5556_0000;

  localparam int ADD_WIDTH = 41;

  // Tags travel with the beat. A beat may follow every second cycle, so each
  // register holds for two cycles and the later sample is kept three times.
  typedef struct packed {
    logic pair;
    logic first;
    logic final_bin;
    logic half;
  } tag_t;

  logic        valid1;
  logic        valid2;
  logic        valid3;
  logic        valid4;
  logic        valid5;
  logic        valid6;
  tag_t        tag1;
  tag_t        tag2;
  tag_t        tag3;
  tag_t        tag4;
  tag_t        tag5;
  logic        inside1;
  logic        inside2;
  logic        inside3;
  logic        counted4;
  logic        counted5;

  logic [31:0] later1;
  logic [31:0] later2;
  logic [31:0] later4;
  logic [31:0] earlier4;
  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;
  logic [31:0] square_sum;
  logic [31:0] square_carry;
  logic [31:0] square_compare;
  logic [31:0] square_compare_carry;
  logic [32:0] margin;

  logic        imaginary;
  logic [15:0] operand1;
  logic [15:0] operand2;
  logic [31:0] square_partial [SQUARE_ROWS];
  logic [31:0] square_tree [SQUARE_LEVELS + 1][SQUARE_ROWS];
  logic [40:0] product_partial [PRODUCT_ROWS];
  logic [40:0] product_tree [PRODUCT_LEVELS + 1][PRODUCT_ROWS];
  logic [40:0] product_sum;
  logic [40:0] product_carry;

  logic [40:0] accumulator_re;
  logic [40:0] accumulator_im;
  logic [40:0] addend;
  logic [40:0] counted_sum;
  logic [40:0] counted_carry;
  logic [40:0] total_sum;
  logic [40:0] total_carry;
  logic [40:0] total;
  logic [8:0]  count;

  logic        later1_clock;
  logic        later2_clock;
  logic        square_clock;
  logic        operand_clock;
  logic        product_clock;
  logic        real_clock;
  logic        imaginary_clock;
  logic        sum_clock;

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

  // Partial product row of x times a digit, sign bit inverted
  function automatic logic [16:0] booth_row(input logic [15:0] x, input logic [2:0] digit);
    logic [16:0] magnitude;
    magnitude = digit[0] ? {x[15], x} : (digit[1] ? {x, 1'b0} : '0);
    magnitude = magnitude ^ {17{digit[2]}};
    return {!magnitude[16], magnitude[15:0]};
  endfunction

  function automatic logic [15:0] absolute(input logic [15:0] value);
    return value[15] ? -value : value;
  endfunction

  function automatic int rows_after(input int rows, input int levels);
    for (int l = 0; l < levels; l++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  // Arm the checks at the first reset, since the simulation starts from a
  // random state before it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(negedge reset_n) begin
    reset_seen <= 1'b1;
  end

  // Every stage register holds its beat for two cycles, so beats must be at
  // least two cycles apart.
  assert property (@(posedge clock) disable iff (!reset_n || !reset_seen) !(corr_valid && valid1));

  // pipeline control
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
      sum_valid <= 1'b0;
    end else if (datapath_clear) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      valid1 <= corr_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
      valid6 <= valid5;
      sum_valid <= valid6 && tag5.final_bin;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tag1 <= '0;
      tag2 <= '0;
      tag3 <= '0;
      tag4 <= '0;
      tag5 <= '0;
      inside1 <= 1'b0;
      inside2 <= 1'b0;
      inside3 <= 1'b0;
      counted4 <= 1'b0;
      counted5 <= 1'b0;
    end else begin
      if (corr_valid) begin
        tag1.pair <= corr_slot[1];
        tag1.first <= (corr_bin == 8'd0);
        tag1.final_bin <= (corr_bin == 8'hFF);
        tag1.half <= corr_half;
        inside1 <= (corr_bin >= win_lo) && (corr_bin <= win_hi);
      end
      if (valid1) begin
        tag2 <= tag1;
        inside2 <= inside1;
      end
      if (valid2) begin
        tag3 <= tag2;
        inside3 <= inside2;
      end
      if (valid3) begin
        tag4 <= tag3;
        counted4 <= inside3 && margin[32];
      end
      if (valid4) begin
        tag5 <= tag4;
        counted5 <= counted4;
      end
    end
  end

  // Keep the later element until its product
  moco_clock_gate u_later1_gate (
    .clock       (clock),
    .enable      (corr_valid),
    .scan_en     (scan_en),
    .gated_clock (later1_clock)
  );

  always_ff @(posedge later1_clock) begin
    later1 <= corr_sample;
  end

  moco_clock_gate u_later2_gate (
    .clock       (clock),
    .enable      (valid1),
    .scan_en     (scan_en),
    .gated_clock (later2_clock)
  );

  always_ff @(posedge later2_clock) begin
    later2 <= later1;
    magnitude_i <= absolute(later1[15:0]);
    magnitude_q <= absolute(later1[31:16]);
  end

  // Square the magnitudes. Cross terms of bits i and i + 8 share a row
  // because they do not overlap.
  always_comb begin
    for (int r = 0; r < SQUARE_ROWS; r++) begin
      square_partial[r] = '0;
    end
    for (int i = 0; i < 16; i++) begin
      square_partial[8][2 * i] = magnitude_i[i];
      square_partial[17][2 * i] = magnitude_q[i];
      for (int j = i + 1; j < 16; j++) begin
        square_partial[i % 8][i + j + 1] = magnitude_i[i] && magnitude_i[j];
        square_partial[9 + i % 8][i + j + 1] = magnitude_q[i] && magnitude_q[j];
      end
    end
  end

  for (genvar r = 0; r < SQUARE_ROWS; r++) begin : g_square_partial
    assign square_tree[0][r] = square_partial[r];
  end

  for (genvar l = 0; l < SQUARE_LEVELS; l++) begin : g_square_level
    localparam int COUNT = rows_after(SQUARE_ROWS, l);
    localparam int GROUPS = COUNT / 3;
    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] c;
      assign a = square_tree[l][3 * g];
      assign b = square_tree[l][3 * g + 1];
      assign c = square_tree[l][3 * g + 2];
      assign square_tree[l + 1][2 * g] = a ^ b ^ c;
      assign square_tree[l + 1][2 * g + 1] = ((a & b) | (c & (a | b))) << 1;
    end
    for (genvar k = 3 * GROUPS; k < COUNT; k++) begin : g_pass
      assign square_tree[l + 1][k - GROUPS] = square_tree[l][k];
    end
  end

  moco_clock_gate u_square_gate (
    .clock       (clock),
    .enable      (valid2),
    .scan_en     (scan_en),
    .gated_clock (square_clock)
  );

  always_ff @(posedge square_clock) begin
    square_sum <= square_tree[SQUARE_LEVELS][0];
    square_carry <= square_tree[SQUARE_LEVELS][1];
  end

  // Compare I^2 + Q^2 with the threshold: the sum plus ~threshold plus one
  // carries into bit 32 exactly when the magnitude is at least the threshold.
  assign square_compare = square_sum ^ square_carry ^ ~threshold;
  assign square_compare_carry = (square_sum & square_carry) | (~threshold & (square_sum | square_carry));
  assign margin = 33'(prefix_add(41'(square_compare), 41'({square_compare_carry, 1'b0}), 1'b1));

  // Take the earlier element from its bank
  moco_clock_gate u_operand_gate (
    .clock       (clock),
    .enable      (valid3),
    .scan_en     (scan_en),
    .gated_clock (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    earlier4 <= tag3.pair ? rb_data1 : rb_data0;
    later4 <= later2;
  end

  // Form conj(a) b on two multipliers, the real part first and the imaginary
  // part in the next cycle: re = aI bI + aQ bQ, im = aI bQ + (-aQ) bI.
  assign imaginary = valid5;
  assign operand1 = imaginary ? later4[31:16] : later4[15:0];
  assign operand2 = imaginary ? later4[15:0] : later4[31:16];

  always_comb begin
    logic [2:0]  digit1;
    logic [2:0]  digit2;
    logic [40:0] negative1;
    logic [40:0] negative2;
    negative1 = '0;
    negative2 = '0;
    for (int j = 0; j < 8; j++) begin
      digit1 = booth_digit({earlier4[2 * j + 1], earlier4[2 * j], (j == 0) ? 1'b0 : earlier4[2 * j - 1]});
      digit2 = booth_digit({earlier4[2 * j + 17], earlier4[2 * j + 16], (j == 0) ? 1'b0 : earlier4[2 * j + 15]});
      digit2[2] = digit2[2] ^ imaginary;
      product_partial[j] = 41'(booth_row(operand1, digit1)) << (2 * j);
      product_partial[8 + j] = 41'(booth_row(operand2, digit2)) << (2 * j);
      negative1[2 * j] = digit1[2];
      negative2[2 * j] = digit2[2];
    end
    product_partial[16] = negative1;
    product_partial[17] = negative2;
    product_partial[18] = SIGN_OFFSET;
  end

  for (genvar r = 0; r < PRODUCT_ROWS; r++) begin : g_product_partial
    assign product_tree[0][r] = product_partial[r];
  end

  for (genvar l = 0; l < PRODUCT_LEVELS; l++) begin : g_product_level
    localparam int COUNT = rows_after(PRODUCT_ROWS, l);
    localparam int GROUPS = COUNT / 3;
    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [40:0] a;
      logic [40:0] b;
      logic [40:0] c;
      assign a = product_tree[l][3 * g];
      assign b = product_tree[l][3 * g + 1];
      assign c = product_tree[l][3 * g + 2];
      assign product_tree[l + 1][2 * g] = a ^ b ^ c;
      assign product_tree[l + 1][2 * g + 1] = ((a & b) | (c & (a | b))) << 1;
    end
    for (genvar k = 3 * GROUPS; k < COUNT; k++) begin : g_pass
      assign product_tree[l + 1][k - GROUPS] = product_tree[l][k];
    end
  end

  moco_clock_gate u_product_gate (
    .clock       (clock),
    .enable      (valid4 || valid5),
    .scan_en     (scan_en),
    .gated_clock (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_sum <= product_tree[PRODUCT_LEVELS][0];
    product_carry <= product_tree[PRODUCT_LEVELS][1];
  end

  // Accumulate. One adder serves both parts, and bin 0 of a pair starts
  // from zero.
  assign addend = tag5.first ? '0 : (valid6 ? accumulator_im : accumulator_re);
  assign counted_sum = counted5 ? product_sum : '0;
  assign counted_carry = counted5 ? product_carry : '0;
  assign total_sum = addend ^ counted_sum ^ counted_carry;
  assign total_carry = ((addend & counted_sum) | (counted_carry & (addend | counted_sum))) << 1;
  assign total = prefix_add(total_sum, total_carry, 1'b0);

  moco_clock_gate u_real_gate (
    .clock       (clock),
    .enable      (valid5),
    .scan_en     (scan_en),
    .gated_clock (real_clock)
  );

  always_ff @(posedge real_clock) begin
    accumulator_re <= total;
    count <= (tag5.first ? 9'd0 : count) + 9'(counted5);
  end

  moco_clock_gate u_imaginary_gate (
    .clock       (clock),
    .enable      (valid6),
    .scan_en     (scan_en),
    .gated_clock (imaginary_clock)
  );

  always_ff @(posedge imaginary_clock) begin
    accumulator_im <= total;
  end

  // Hand over the pair at its last bin
  moco_clock_gate u_sum_gate (
    .clock       (clock),
    .enable      (valid6 && tag5.final_bin),
    .scan_en     (scan_en),
    .gated_clock (sum_clock)
  );

  always_ff @(posedge sum_clock or negedge reset_n) begin
    if (!reset_n) begin
      sum_pair <= 1'b0;
      sum_half <= 1'b0;
      sum_re <= '0;
      sum_im <= '0;
      sum_count <= '0;
    end else begin
      sum_pair <= tag5.pair;
      sum_half <= tag5.half;
      sum_re <= accumulator_re;
      sum_im <= total;
      sum_count <= count;
    end
  end

endmodule
