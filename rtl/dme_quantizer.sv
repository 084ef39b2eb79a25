// Pass quantizer for shift SHIFT (pass A) or SHIFT + 4 (pass B), two stages:
// the rounded quotient and clamp limits, then the clamp and the residual error.
module dme_quantizer #(
  parameter int SHIFT = 0
) (
  input  logic clk,
  input  logic pass_b,
  input  logic [10:0] target,
  input  logic [10:0] prediction,
  input  logic [10:0] code_max,
  input  logic [10:0] code_min,
  input  logic signed [12:0] residual,
  output logic signed [12:0] difference
);

  localparam int SHIFT_B = SHIFT + 4;
  localparam logic [12:0] HALF_A = 13'((1 << SHIFT) >> 1);
  localparam logic [12:0] HALF_B = 13'((1 << SHIFT_B) >> 1);

  // rounded quotient and limits
  logic signed [12:0] sum_a;
  logic signed [12:0] sum_b;
  logic signed [12:0] quotient;
  logic [10:0] room_up;
  logic [10:0] room_down;
  logic [10:0] limit_high;
  logic [10:0] limit_low;

  assign sum_a = $signed({2'b00, target}) - $signed({2'b00, prediction}) + $signed(HALF_A);
  assign sum_b = $signed({2'b00, target}) - $signed({2'b00, prediction}) + $signed(HALF_B);
  assign quotient = pass_b ? (sum_b >>> SHIFT_B) : (sum_a >>> SHIFT);
  assign room_up = pass_b ? ((~prediction) >> SHIFT_B) : ((~prediction) >> SHIFT);
  assign room_down = pass_b ? (prediction >> SHIFT_B) : (prediction >> SHIFT);
  assign limit_high = (room_up < code_max) ? room_up : code_max;
  assign limit_low = (room_down < code_min) ? room_down : code_min;

  logic signed [12:0] quotient_q;
  logic signed [12:0] high_q;
  logic signed [12:0] low_q;
  logic pass_b_q;

  always_ff @(posedge clk) begin
    quotient_q <= quotient;
    high_q <= $signed({2'b00, limit_high});
    low_q <= -$signed({2'b00, limit_low});
    pass_b_q <= pass_b;
  end

  // clamp and error
  logic signed [12:0] code;
  logic signed [12:0] step;

  always_comb begin
    if (quotient_q > high_q) begin
      code = high_q;
    end else if (quotient_q < low_q) begin
      code = low_q;
    end else begin
      code = quotient_q;
    end
  end

  assign step = pass_b_q ? (code <<< SHIFT_B) : (code <<< SHIFT);

  always_ff @(posedge clk) begin
    difference <= residual - step;
  end

endmodule
