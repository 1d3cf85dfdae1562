module pdu_div_select (
  input  logic [15:0] rem_top,
  input  logic [7:0]  transfer_top,
  input  logic [7:0]  divisor_top,
  output logic [3:0]  high_select,
  output logic [3:0]  low_select,
  output logic [3:0]  digit,
  output logic        digit_nonneg,
  output logic        digit_pos
);

  // unsigned compare as a tree of greater and equal flags
  function automatic logic at_least(input logic [11:0] left, input logic [11:0] right);
    logic [11:0] greater;
    logic [11:0] equal;
    logic [5:0]  greater_2;
    logic [5:0]  equal_2;
    logic [2:0]  greater_4;
    logic [2:0]  equal_4;
    greater = left & ~right;
    equal = ~(left ^ right);
    for (int i = 0; i < 6; i++) begin
      greater_2[i] = greater[2 * i + 1] | (equal[2 * i + 1] & greater[2 * i]);
      equal_2[i] = equal[2 * i + 1] & equal[2 * i];
    end
    for (int i = 0; i < 3; i++) begin
      greater_4[i] = greater_2[2 * i + 1] | (equal_2[2 * i + 1] & greater_2[2 * i]);
      equal_4[i] = equal_2[2 * i + 1] & equal_2[2 * i];
    end
    return greater_4[2] | (equal_4[2] & (greater_4[1] | (equal_4[1] & (greater_4[0] | equal_4[0]))));
  endfunction

  function automatic logic [7:0] digit_product(input logic [3:0] value, input int factor);
    logic [7:0] result;
    result = 8'd0;
    for (int v = 0; v < 10; v++) begin
      if (value == 4'(v)) begin
        result = {4'((v * factor) / 10), 4'((v * factor) % 10)};
      end
    end
    return result;
  endfunction

  // three-digit multiples of the two leading divisor digits
  logic [11:0] multiple [10];

  assign multiple[0] = 12'd0;
  for (genvar m = 1; m < 10; m++) begin : g_multiple
    logic [7:0] tens_product;
    logic [7:0] units_product;
    logic [4:0] tens_total;
    logic       tens_carry;
    assign tens_product = digit_product(divisor_top[7:4], m);
    assign units_product = digit_product(divisor_top[3:0], m);
    assign tens_total = {1'b0, tens_product[3:0]} + {1'b0, units_product[7:4]};
    assign tens_carry = tens_total > 5'd9;
    assign multiple[m] = {tens_product[7:4] + {3'd0, tens_carry},
                          tens_carry ? 4'(tens_total - 5'd10) : tens_total[3:0],
                          units_product[3:0]};
  end

  // estimate from the four leading position sums (0 to 11 each) plus a bias
  function automatic logic [15:0] estimate(input logic [19:0] positions, input logic [4:0] bias);
    logic [4:0]  position [4];
    logic [4:0]  bottom;
    logic [3:1]  carry;
    logic [2:1]  generate_carry;
    logic [2:1]  propagate_carry;
    logic [4:0]  total;
    logic [15:0] result;
    for (int k = 0; k < 4; k++) begin
      position[k] = positions[5 * k +: 5];
    end
    bottom = position[0] + bias;
    for (int k = 1; k < 3; k++) begin
      generate_carry[k] = position[k] > 5'd9;
      propagate_carry[k] = position[k] == 5'd9;
    end
    carry[1] = bottom > 5'd9;
    carry[2] = generate_carry[1] | (propagate_carry[1] & carry[1]);
    carry[3] = generate_carry[2] | (propagate_carry[2] & generate_carry[1])
             | (propagate_carry[2] & propagate_carry[1] & carry[1]);
    result[3:0] = (bottom > 5'd9) ? 4'(bottom - 5'd10) : bottom[3:0];
    for (int k = 1; k < 4; k++) begin
      total = position[k] + {4'd0, carry[k]};
      result[4 * k +: 4] = (total > 5'd9) ? 4'(total - 5'd10) : total[3:0];
    end
    return result;
  endfunction

  logic [19:0] positions;

  for (genvar k = 0; k < 4; k++) begin : g_position
    assign positions[5 * k +: 5] = {1'b0, rem_top[4 * k +: 4]} + {3'd0, transfer_top[2 * k +: 2]};
  end

  logic [15:0] plus_one;
  logic [15:0] plus_eight;

  assign plus_one = estimate(positions, 5'd1);
  assign plus_eight = estimate(positions, 5'd8);

  // above[k] is set when the digit is at least k - 8. for k > 8 the estimate plus one must reach
  // k - 8 times the two leading divisor digits, and for k <= 8 the estimate plus nine must reach
  // k - 8 times them. the estimates lie within -1000 and 1007, so their leading digit is 0, 1 or 9.
  logic [17:0] above;

  for (genvar j = 0; j < 9; j++) begin : g_negative
    assign above[8 - j] = ~plus_eight[15] | at_least(plus_eight[11:0], 12'h999 - multiple[j]);
  end
  for (genvar m = 1; m < 10; m++) begin : g_positive
    assign above[m + 8] = ~plus_one[15] & (plus_one[12] | at_least(plus_one[11:0], multiple[m]));
  end

  // one-hot digit, index = digit + 9
  logic [18:0] is_digit;

  assign is_digit[0] = ~above[0];
  assign is_digit[18] = above[17];
  for (genvar i = 1; i < 18; i++) begin : g_onehot
    assign is_digit[i] = above[i - 1] & ~above[i];
  end

  // digit = 5 * high + low, high and low in -2..2
  assign high_select[3] = above[16];
  assign high_select[2] = above[11] & ~above[16];
  assign high_select[1] = above[1] & ~above[6];
  assign high_select[0] = ~above[1];
  assign low_select[3] = is_digit[16] | is_digit[11] | is_digit[6] | is_digit[1];
  assign low_select[2] = is_digit[15] | is_digit[10] | is_digit[5] | is_digit[0];
  assign low_select[1] = is_digit[18] | is_digit[13] | is_digit[8] | is_digit[3];
  assign low_select[0] = is_digit[17] | is_digit[12] | is_digit[7] | is_digit[2];

  // digit modulo ten for the quotient registers
  always_comb begin
    digit = 4'd0;
    for (int i = 0; i < 19; i++) begin
      if (is_digit[i]) begin
        digit = digit | 4'((i + 1) % 10);
      end
    end
  end

  assign digit_nonneg = above[8];
  assign digit_pos = above[9];

endmodule
