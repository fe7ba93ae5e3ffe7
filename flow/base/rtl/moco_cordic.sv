// Iterative CORDIC

module moco_cordic (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        mode,
  input  logic [17:0] x_in,
  input  logic [17:0] y_in,
  input  logic [15:0] angle_in,
  output logic        done,
  output logic [15:0] angle_out,
  output logic [16:0] cos_out,
  output logic [16:0] sin_out
);

  // Rotation starts at 2^17 divided by the gain of 16 iterations.
  localparam logic signed [19:0] X_START = 20'sd79594;

  localparam int ADD_WIDTH = 20;

  logic               busy;
  logic               rotating;
  logic               negate;
  logic               finish;
  logic               last;
  logic [3:0]         iteration;
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic signed [17:0] z;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic signed [17:0] step;
  logic               down;
  logic               flip;
  logic               fold;
  logic signed [19:0] x_start;
  logic signed [19:0] y_start;
  logic signed [17:0] z_start;
  logic               iterate_clock;
  logic               result_clock;

  // arctangent of 2^-i in binary angle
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

  function automatic logic signed [17:0] arctangent(input logic [3:0] i);
    case (i)
      4'd0:    return 18'sd8192;
      4'd1:    return 18'sd4836;
      4'd2:    return 18'sd2555;
      4'd3:    return 18'sd1297;
      4'd4:    return 18'sd651;
      4'd5:    return 18'sd326;
      4'd6:    return 18'sd163;
      4'd7:    return 18'sd81;
      4'd8:    return 18'sd41;
      4'd9:    return 18'sd20;
      4'd10:   return 18'sd10;
      4'd11:   return 18'sd5;
      4'd12:   return 18'sd3;
      4'd13:   return 18'sd1;
      4'd14:   return 18'sd1;
      default: return 18'sd0;
    endcase
  endfunction

  // Round to Q1.15, negate and clamp. Negation is folded into the rounding
  // because -((v + 2) >>> 2) equals (~v + 2) >>> 2.
  function automatic logic [16:0] coefficient(input logic signed [19:0] value, input logic negative);
    logic signed [19:0] rounded;
    rounded = ((negative ? ~value : value) + 20'sd2) >>> 2;
    if (rounded > 20'sd32768) begin
      return 17'h08000;
    end
    if (rounded < -20'sd32768) begin
      return 17'h18000;
    end
    return rounded[16:0];
  endfunction

  // Start values. Vectoring turns the left half plane by half a turn.
  // Rotation folds the angle into [-1/4, 1/4) turn and negates the result.
  assign flip = x_in[17];
  assign fold = angle_in[15] ^ angle_in[14];

  always_comb begin
    if (mode) begin
      x_start = X_START;
      y_start = '0;
      z_start = 18'(signed'(angle_in[14:0]));
    end else begin
      x_start = flip ? -20'(signed'(x_in)) : 20'(signed'(x_in));
      y_start = flip ? -20'(signed'(y_in)) : 20'(signed'(y_in));
      z_start = {2'b00, flip, 15'd0};
    end
  end

  // Iterate. Rotation drives z to zero, vectoring drives y to zero.
  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;
  assign step = arctangent(iteration);
  assign down = rotating ? !z[17] : y[19];
  assign last = busy && (iteration == 4'd15);

  moco_clock_gate u_iterate_gate (
    .clock       (clock),
    .enable      (start || busy),
    .scan_en     (scan_en),
    .gated_clock (iterate_clock)
  );

  always_ff @(posedge iterate_clock) begin
    if (start) begin
      x <= x_start;
      y <= y_start;
      z <= z_start;
      iteration <= '0;
    end else begin
      x <= prefix_add(x, y_shifted ^ {20{down}}, down);
      y <= prefix_add(y, x_shifted ^ {20{!down}}, !down);
      z <= 18'(prefix_add(20'(z), 20'(step ^ {18{down}}), down));
      iteration <= iteration + 4'd1;
    end
  end

  assign angle_out = z[15:0];

  // Sequence. A start abandons any operation in flight.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      rotating <= 1'b0;
      negate <= 1'b0;
      finish <= 1'b0;
      done <= 1'b0;
    end else begin
      finish <= last && rotating && !start;
      done <= ((last && !rotating) || finish) && !start;
      if (start) begin
        busy <= 1'b1;
        rotating <= mode;
        negate <= mode && fold;
      end else if (last) begin
        busy <= 1'b0;
      end
    end
  end

  // rounded rotation result
  moco_clock_gate u_result_gate (
    .clock       (clock),
    .enable      (finish),
    .scan_en     (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    cos_out <= coefficient(x, negate);
    sin_out <= coefficient(y, negate);
  end

endmodule
