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

  logic [2:0]         valid;
  logic [3:0]         stage_enable;
  logic [3:0]         stage_clock;
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic signed [8:0]  cos_low;
  logic signed [8:0]  cos_high;
  logic signed [8:0]  sin_low;
  logic signed [8:0]  sin_high;
  logic signed [24:0] i_cos_low;
  logic signed [24:0] i_cos_high;
  logic signed [24:0] q_sin_low;
  logic signed [24:0] q_sin_high;
  logic signed [24:0] i_sin_low;
  logic signed [24:0] i_sin_high;
  logic signed [24:0] q_cos_low;
  logic signed [24:0] q_cos_high;
  logic signed [25:0] real_low;
  logic signed [25:0] real_high;
  logic signed [25:0] imag_low;
  logic signed [25:0] imag_high;
  logic signed [33:0] real_sum;
  logic signed [33:0] imag_sum;
  logic signed [18:0] real_rounded;
  logic signed [18:0] imag_rounded;

  // Advance the valid flags
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid <= '0;
      out_valid <= 1'b0;
    end else begin
      valid <= {valid[1:0], in_valid};
      out_valid <= valid[2];
    end
  end

  // Gate each stage with the valid flag of its input
  assign stage_enable = {valid, in_valid};

  for (genvar k = 0; k < 4; k++) begin : g_stage
    moco_clock_gate u_stage_gate (
      .clock       (clock),
      .enable      (stage_enable[k]),
      .scan_en     (scan_en),
      .gated_clock (stage_clock[k])
    );
  end

  // Split each coefficient into an unsigned low byte and a signed high part
  assign x_i = in_sample[15:0];
  assign x_q = in_sample[31:16];
  assign cos_low = {1'b0, in_cos[7:0]};
  assign cos_high = in_cos[16:8];
  assign sin_low = {1'b0, in_sin[7:0]};
  assign sin_high = in_sin[16:8];

  // Form the partial products
  always_ff @(posedge stage_clock[0]) begin
    i_cos_low <= x_i * cos_low;
    i_cos_high <= x_i * cos_high;
    q_sin_low <= x_q * sin_low;
    q_sin_high <= x_q * sin_high;
    i_sin_low <= x_i * sin_low;
    i_sin_high <= x_i * sin_high;
    q_cos_low <= x_q * cos_low;
    q_cos_high <= x_q * cos_high;
  end

  // Combine the products of each byte
  always_ff @(posedge stage_clock[1]) begin
    real_low <= 26'(i_cos_low) - 26'(q_sin_low);
    real_high <= 26'(i_cos_high) - 26'(q_sin_high);
    imag_low <= 26'(i_sin_low) + 26'(q_cos_low);
    imag_high <= 26'(i_sin_high) + 26'(q_cos_high);
  end

  // Join the bytes and round to Q15
  assign real_sum = 34'(real_low) + (34'(real_high) <<< 8) + 34'sd16384;
  assign imag_sum = 34'(imag_low) + (34'(imag_high) <<< 8) + 34'sd16384;

  always_ff @(posedge stage_clock[2]) begin
    real_rounded <= real_sum[33:15];
    imag_rounded <= imag_sum[33:15];
  end

  // saturate
  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge stage_clock[3]) begin
    out_sample <= {saturate(imag_rounded), saturate(real_rounded)};
  end

endmodule
