// Quantizer with a run-time shift, for commits and the drain. The first stage
// forms the rounded quotient and its limits and is registered; the second
// stage clamps and reconstructs combinationally, so the caller registers it.
module dme_lane_requant (
  input  logic clk,
  input  logic advance,
  input  logic [10:0] target,
  input  logic [10:0] prediction,
  input  logic [2:0] shift,
  input  logic [10:0] code_max,
  input  logic [10:0] code_min,
  output logic [10:0] code,
  output logic [10:0] reconstruction
);

  // rounded quotient and limits
  logic [12:0] half;
  logic signed [12:0] sum;
  logic signed [12:0] quotient;
  logic [10:0] room_up;
  logic [10:0] room_down;
  logic [10:0] limit_high;
  logic [10:0] limit_low;

  assign half = 13'((13'd1 << shift) >> 1);
  assign sum = $signed({2'b00, target}) - $signed({2'b00, prediction}) + $signed(half);
  assign quotient = sum >>> shift;
  assign room_up = (~prediction) >> shift;
  assign room_down = prediction >> shift;
  assign limit_high = (room_up < code_max) ? room_up : code_max;
  assign limit_low = (room_down < code_min) ? room_down : code_min;

  logic signed [12:0] quotient_q;
  logic signed [12:0] high_q;
  logic signed [12:0] low_q;
  logic [10:0] prediction_q;
  logic [2:0] shift_q;

  always_ff @(posedge clk) begin
    if (advance) begin
      quotient_q <= quotient;
      high_q <= $signed({2'b00, limit_high});
      low_q <= -$signed({2'b00, limit_low});
      prediction_q <= prediction;
      shift_q <= shift;
    end
  end

  // clamp and reconstruction
  logic signed [12:0] clamped;
  logic signed [12:0] value;

  always_comb begin
    if (quotient_q > high_q) begin
      clamped = high_q;
    end else if (quotient_q < low_q) begin
      clamped = low_q;
    end else begin
      clamped = quotient_q;
    end
  end

  assign value = $signed({2'b00, prediction_q}) + (clamped <<< shift_q);
  assign code = clamped[10:0];
  assign reconstruction = value[10:0];

endmodule
