// Rotator lane

module moco_rotator_lane (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_sample,
  input  logic [16:0] in_cos,
  input  logic [16:0] in_sin,
  output logic        out_valid,
  output logic [31:0] out_sample
);

  // Each part: eight Booth rows for each of its two products, their negation
  // bits and one constant
  localparam int ROWS = 19;
  localparam int LEVELS = 6;

  // Cancels the inverted sign bits of the sixteen Booth rows and adds the
  // rounding bit 2^14.
  localparam logic [32:0] OFFSET = 33'h0_AAAC_4000;

  localparam int ADD_WIDTH = 33;

  logic        rows_valid;
  logic [32:0] partial [2][ROWS];
  logic [32:0] tree [2][LEVELS + 1][ROWS];
  logic [32:0] row_sum [2];
  logic [32:0] row_carry [2];
  logic [32:0] total [2];
  logic        row_clock;
  logic        out_clock;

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

  // Partial product row of a coefficient times a digit, sign bit inverted
  function automatic logic [17:0] booth_row(input logic [16:0] x, input logic [2:0] digit);
    logic [17:0] magnitude;
    magnitude = digit[0] ? {x[16], x} : (digit[1] ? {x, 1'b0} : '0);
    magnitude = magnitude ^ {18{digit[2]}};
    return {!magnitude[17], magnitude[16:0]};
  endfunction

  function automatic int rows_after(input int rows, input int levels);
    for (int l = 0; l < levels; l++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  // Saturate bits 32:15 of the rounded sum to 16 bits
  function automatic logic [15:0] saturate(input logic [32:0] value);
    if (value[32:30] == 3'b000 || value[32:30] == 3'b111) begin
      return value[30:15];
    end
    return value[32] ? 16'h8000 : 16'h7FFF;
  endfunction

  // Form the rows of yI = xI cos + (-xQ) sin and yQ = xI sin + xQ cos. The
  // samples are Booth coded, and -xQ takes the negated digits of xQ.
  always_comb begin
    logic [2:0]  digit_i;
    logic [2:0]  digit_q;
    logic [2:0]  digit_minus_q;
    logic [32:0] negative_i;
    logic [32:0] negative_q;
    logic [32:0] negative_minus_q;
    negative_i = '0;
    negative_q = '0;
    negative_minus_q = '0;
    for (int j = 0; j < 8; j++) begin
      digit_i = booth_digit({in_sample[2 * j + 1], in_sample[2 * j], (j == 0) ? 1'b0 : in_sample[2 * j - 1]});
      digit_q = booth_digit({in_sample[2 * j + 17], in_sample[2 * j + 16], (j == 0) ? 1'b0 : in_sample[2 * j + 15]});
      digit_minus_q = {!digit_q[2], digit_q[1:0]};
      partial[0][j] = 33'(booth_row(in_cos, digit_i)) << (2 * j);
      partial[0][8 + j] = 33'(booth_row(in_sin, digit_minus_q)) << (2 * j);
      partial[1][j] = 33'(booth_row(in_sin, digit_i)) << (2 * j);
      partial[1][8 + j] = 33'(booth_row(in_cos, digit_q)) << (2 * j);
      negative_i[2 * j] = digit_i[2];
      negative_q[2 * j] = digit_q[2];
      negative_minus_q[2 * j] = digit_minus_q[2];
    end
    partial[0][16] = negative_i;
    partial[0][17] = negative_minus_q;
    partial[0][18] = OFFSET;
    partial[1][16] = negative_i;
    partial[1][17] = negative_q;
    partial[1][18] = OFFSET;
  end

  // Reduce each part's rows with carry-save adders
  for (genvar p = 0; p < 2; p++) begin : g_part
    for (genvar r = 0; r < ROWS; r++) begin : g_partial
      assign tree[p][0][r] = partial[p][r];
    end

    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      localparam int COUNT = rows_after(ROWS, l);
      localparam int GROUPS = COUNT / 3;
      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [32:0] a;
        logic [32:0] b;
        logic [32:0] c;
        assign a = tree[p][l][3 * g];
        assign b = tree[p][l][3 * g + 1];
        assign c = tree[p][l][3 * g + 2];
        assign tree[p][l + 1][2 * g] = a ^ b ^ c;
        assign tree[p][l + 1][2 * g + 1] = ((a & b) | (c & (a | b))) << 1;
      end
      for (genvar k = 3 * GROUPS; k < COUNT; k++) begin : g_pass
        assign tree[p][l + 1][k - GROUPS] = tree[p][l][k];
      end
    end

    assign total[p] = prefix_add(row_sum[p], row_carry[p], 1'b0);
  end

  // stage valid flags
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rows_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      rows_valid <= in_valid;
      out_valid <= rows_valid;
    end
  end

  // Register the carry-save rows
  moco_clock_gate u_row_gate (
    .clock       (clock),
    .enable      (in_valid),
    .scan_en     (scan_en),
    .gated_clock (row_clock)
  );

  always_ff @(posedge row_clock) begin
    for (int p = 0; p < 2; p++) begin
      row_sum[p] <= tree[p][LEVELS][0];
      row_carry[p] <= tree[p][LEVELS][1];
    end
  end

  // Add, round and saturate
  moco_clock_gate u_out_gate (
    .clock       (clock),
    .enable      (rows_valid),
    .scan_en     (scan_en),
    .gated_clock (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_sample <= {saturate(total[1]), saturate(total[0])};
  end

endmodule
