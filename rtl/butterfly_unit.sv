// One butterfly: input sum, sign-minimum with normalization, output sum
module butterfly_unit (
  input  logic       clk,
  input  logic       reset,
  input  logic       test_enable,

  input  logic       first_enable,
  input  logic       second_enable,
  input  logic       third_enable,
  input  logic       direction_left,
  input  logic [2:0] norm,
  input  logic       decide,

  input  logic [5:0] left_low,
  input  logic [5:0] left_high,
  input  logic [5:0] right_low,
  input  logic [5:0] right_high,

  output logic [5:0] result_low,
  output logic [5:0] result_high
);

  logic       first_clock;
  logic       second_clock;
  logic       third_clock;

  logic [6:0] sum;
  logic [5:0] sum_negated;
  logic [5:0] sum_magnitude;
  logic [4:0] left_magnitude;
  logic [4:0] right_magnitude;

  logic [4:0] first_own;
  logic [4:0] first_sum;
  logic [4:0] first_other;
  logic       first_sum_negative;
  logic       first_other_negative;
  logic [5:0] first_pass;
  logic [5:0] first_low_other;
  logic [5:0] first_high_other;
  logic [3:0] first_factor;
  logic       first_decide;

  logic [4:0] sum_minimum;
  logic [4:0] other_minimum;
  logic [4:0] sum_scaled;
  logic [4:0] other_scaled;

  logic [4:0] second_sum;
  logic [4:0] second_other;
  logic       second_sum_negative;
  logic       second_other_negative;
  logic [5:0] second_pass;
  logic [5:0] second_low_other;
  logic [5:0] second_high_other;
  logic       second_decide;

  logic [5:0] sum_term;
  logic [5:0] other_term;
  logic [5:0] check_low;
  logic [6:0] high_sum;
  logic       high_total_negative;
  logic       high_over;
  logic       high_under;
  logic [5:0] high_saturated;
  logic       low_decision;
  logic       high_decision;

  // floor(m x factor / 8) for factor 1 to 8
  function automatic logic [4:0] scale(input logic [4:0] magnitude, input logic [3:0] factor);
    logic [7:0] partial;
    partial = {3'd0, magnitude & {5{factor[0]}}} + {2'd0, magnitude & {5{factor[1]}}, 1'b0} + {1'b0, magnitude & {5{factor[2]}}, 2'd0};
    scale = factor[3] ? magnitude : 5'(partial >> 3);
  endfunction

  clock_gate first_gate (
    .clk(clk),
    .enable(first_enable || reset),
    .test_enable(test_enable),
    .gated_clk(first_clock)
  );

  clock_gate second_gate (
    .clk(clk),
    .enable(second_enable || reset),
    .test_enable(test_enable),
    .gated_clk(second_clock)
  );

  clock_gate third_gate (
    .clk(clk),
    .enable(third_enable || reset),
    .test_enable(test_enable),
    .gated_clk(third_clock)
  );

  // input sum
  // The sum of the two high rows is the same for both directions, and the
  // direction only picks which low row is the check node's own input. The sum
  // and its negation are formed side by side to keep the magnitude shallow.
  assign sum = {left_high[5], left_high} + {right_high[5], right_high};
  assign sum_negated = ~left_high + ~right_high + 6'd2;
  assign sum_magnitude = sum[6] ? sum_negated : sum[5:0];
  assign left_magnitude = left_low[5] ? ~left_low[4:0] + 5'd1 : left_low[4:0];
  assign right_magnitude = right_low[5] ? ~right_low[4:0] + 5'd1 : right_low[4:0];

  always_ff @(posedge first_clock) begin
    first_own <= direction_left ? left_magnitude : right_magnitude;
    first_sum <= sum_magnitude[4:0] | {5{sum_magnitude[5]}};
    first_other <= direction_left ? right_magnitude : left_magnitude;
    first_sum_negative <= (direction_left ? left_low[5] : right_low[5]) ^ sum[6];
    first_other_negative <= left_low[5] ^ right_low[5];
    first_pass <= direction_left ? left_high : right_high;
    first_low_other <= direction_left ? right_low : left_low;
    first_high_other <= direction_left ? right_high : left_high;
    first_factor <= {1'b0, norm} + 4'd1;
    first_decide <= decide;
  end

  // sign-minimum and normalization
  assign sum_minimum = first_own < first_sum ? first_own : first_sum;
  assign other_minimum = first_own < first_other ? first_own : first_other;
  assign sum_scaled = scale(sum_minimum, first_factor);
  assign other_scaled = scale(other_minimum, first_factor);

  always_ff @(posedge second_clock) begin
    second_sum <= sum_scaled;
    second_other <= other_scaled;
    second_sum_negative <= first_sum_negative;
    second_other_negative <= first_other_negative;
    second_pass <= first_pass;
    second_low_other <= first_low_other;
    second_high_other <= first_high_other;
    second_decide <= first_decide;
  end

  // output sum
  // Each check-node value enters its adder as a one's complement with the sign
  // as carry in. The decision of the high row needs the saturated output plus
  // the other input, so the three-input sum runs beside the saturation and the
  // two clamped cases are decided from the other input alone.
  assign sum_term = {1'b0, second_sum} ^ {6{second_sum_negative}};
  assign other_term = {1'b0, second_other} ^ {6{second_other_negative}};
  assign check_low = sum_term + {5'd0, second_sum_negative};
  assign high_sum = {second_pass[5], second_pass} + {other_term[5], other_term} + {6'd0, second_other_negative};
  assign high_total_negative = 1'(({{2{second_pass[5]}}, second_pass} + {{2{other_term[5]}}, other_term} + {{2{second_high_other[5]}}, second_high_other} + {7'd0, second_other_negative}) >> 7);
  assign high_over = !high_sum[6] && high_sum[5];
  assign high_under = high_sum[6] && (!high_sum[5] || high_sum[4:0] == 5'd0);
  assign high_saturated = high_over ? 6'd31 : high_under ? 6'b100001 : high_sum[5:0];
  assign low_decision = 1'(({second_low_other[5], second_low_other} + {sum_term[5], sum_term} + {6'd0, second_sum_negative}) >> 6);
  assign high_decision = high_over ? 1'b0 : high_under ? second_high_other != 6'd31 : high_total_negative;

  always_ff @(posedge third_clock) begin
    result_low <= {second_decide ? low_decision : check_low[5], check_low[4:0]};
    result_high <= {second_decide ? high_decision : high_saturated[5], high_saturated[4:0]};
  end

endmodule
