module pdu_divider
  import pdu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic         in_remainder,
  input  logic [127:0] in_a,
  input  logic [127:0] in_b,
  input  logic [127:0] in_c,
  input  logic         in_release,
  output logic         done,
  output logic [127:0] out_result,
  output logic [1:0]   out_cc,
  output logic [2:0]   out_status
);

  // sequence, with digit selection on even steps and remainder update on odd steps
  logic       busy;
  logic [5:0] step;
  logic       select_phase;
  logic       update_phase;
  logic       correct_phase;
  logic       finish_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= 6'd0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 6'd0;
    end else if (busy) begin
      busy <= step != 6'd63;
      step <= step + 6'd1;
    end
  end

  assign select_phase = busy & ~step[0] & (step != 6'd62);
  assign update_phase = busy & step[0] & (step != 6'd63);
  assign correct_phase = busy & (step == 6'd62);
  assign finish_phase = busy & (step == 6'd63);

  // operand set-up in the start cycle
  logic [4:0]   norm_shift;
  logic [123:0] norm_divisor;
  logic [123:0] norm_high;
  logic         norm_overflow;

  pdu_div_normalize u_normalize (
    .divisor(in_b[127:4]),
    .dividend_high(in_c[127:4]),
    .dividend_low(in_a[127:4]),
    .shift(norm_shift),
    .divisor_norm(norm_divisor),
    .high_norm(norm_high),
    .overflow(norm_overflow)
  );

  logic [123:0] divisor;
  logic [4:0]   shift;
  logic         remainder_op;
  logic         minus_a;
  logic         minus_b;
  logic         overflow;

  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= norm_divisor;
      shift <= norm_shift;
      remainder_op <= in_remainder;
      minus_a <= sign_is_minus(in_a[3:0]);
      minus_b <= sign_is_minus(in_b[3:0]);
      overflow <= norm_overflow;
    end
  end

  // digit selection
  logic [127:0] rem_sum;
  logic [63:2]  rem_transfer;
  logic [3:0]   high_next;
  logic [3:0]   low_next;
  logic [3:0]   digit_next;
  logic         nonneg_next;
  logic         pos_next;

  pdu_div_select u_select (
    .rem_top(rem_sum[127:112]),
    .transfer_top(rem_transfer[63:56]),
    .divisor_top(divisor[123:116]),
    .high_select(high_next),
    .low_select(low_next),
    .digit(digit_next),
    .digit_nonneg(nonneg_next),
    .digit_pos(pos_next)
  );

  logic [3:0] high_select;
  logic [3:0] low_select;
  logic [3:0] digit;
  logic       digit_nonneg;
  logic       digit_pos;

  always_ff @(posedge clk) begin
    if (select_phase) begin
      high_select <= high_next;
      low_select <= low_next;
      digit <= digit_next;
      digit_nonneg <= nonneg_next;
      digit_pos <= pos_next;
    end
  end

  // remainder update
  logic [123:0] dividend_low;
  logic [3:0]   next_digit;
  logic [127:0] sum_next;
  logic [63:2]  transfer_next;

  // the dividend register holds a unshifted, so the digit that normalization would have
  // brought to the top is picked by the static shift count
  always_comb begin
    next_digit = 4'd0;
    for (int i = 0; i < 31; i++) begin
      if (shift == 5'(30 - i)) begin
        next_digit = dividend_low[4 * i +: 4];
      end
    end
  end

  pdu_div_update u_update (
    .rem_sum(rem_sum),
    .rem_transfer(rem_transfer),
    .next_digit(next_digit),
    .divisor(divisor),
    .high_select(high_select),
    .low_select(low_select),
    .sum_next(sum_next),
    .transfer_next(transfer_next)
  );

  // final correction
  logic [30:1]  remainder_carry_next;
  logic [30:1]  restored_carry_next;
  logic         negative_next;
  logic         zero_next;
  logic [123:0] remainder;
  logic         negative;

  pdu_div_correct u_correct (
    .rem_sum(rem_sum),
    .rem_transfer(rem_transfer),
    .divisor(divisor),
    .remainder_carry(dividend_low[29:0]),
    .restored_carry(dividend_low[59:30]),
    .negative(negative),
    .remainder_carry_next(remainder_carry_next),
    .restored_carry_next(restored_carry_next),
    .negative_next(negative_next),
    .zero_next(zero_next),
    .remainder(remainder)
  );

  // the dividend register is free after the last digit and holds the correction carries
  logic remainder_zero;

  always_ff @(posedge clk) begin
    if (start) begin
      rem_sum <= {4'd0, norm_high};
      rem_transfer <= 62'd0;
      dividend_low <= in_a[127:4];
    end else if (update_phase) begin
      rem_sum <= sum_next;
      rem_transfer <= transfer_next;
      dividend_low <= {dividend_low[119:0], 4'd0};
    end else if (correct_phase) begin
      dividend_low <= {64'd0, restored_carry_next, remainder_carry_next};
    end
  end

  always_ff @(posedge clk) begin
    if (correct_phase) begin
      negative <= negative_next;
      remainder_zero <= zero_next;
    end
  end

  // quotient and quotient minus one, built as the digits arrive
  logic [123:0] quotient;
  logic [123:0] quotient_minus;
  logic [3:0]   digit_minus;

  assign digit_minus = (digit == 4'd0) ? 4'd9 : digit - 4'd1;

  always_ff @(posedge clk) begin
    if (start) begin
      quotient <= {31{4'd0}};
      quotient_minus <= {31{4'd9}};
    end else if (update_phase) begin
      quotient <= {digit_nonneg ? quotient[119:0] : quotient_minus[119:0], digit};
      quotient_minus <= {digit_pos ? quotient[119:0] : quotient_minus[119:0], digit_minus};
    end
  end

  // a negative remainder takes the divisor back and the quotient drops by one
  logic [123:0] quotient_final;
  logic [123:0] final_value;

  assign quotient_final = negative ? quotient_minus : quotient;
  assign final_value = remainder_op ? remainder : quotient_final;

  // undo the normalization of the remainder
  logic [4:0]   final_shift;
  logic [123:0] value_16;
  logic [123:0] value_8;
  logic [123:0] value_4;
  logic [123:0] value_2;
  logic [123:0] value_1;

  assign final_shift = remainder_op ? shift : 5'd0;
  assign value_16 = final_shift[4] ? {64'd0, final_value[123:64]} : final_value;
  assign value_8 = final_shift[3] ? {32'd0, value_16[123:32]} : value_16;
  assign value_4 = final_shift[2] ? {16'd0, value_8[123:16]} : value_8;
  assign value_2 = final_shift[1] ? {8'd0, value_4[123:8]} : value_4;
  assign value_1 = final_shift[0] ? {4'd0, value_2[123:4]} : value_2;

  // sign and condition code
  logic zero;
  logic minus;

  assign zero = remainder_op ? remainder_zero : quotient_final == 124'd0;
  assign minus = (remainder_op | zero) ? minus_a : minus_a ^ minus_b;

  always_ff @(posedge clk) begin
    if (finish_phase) begin
      out_result <= {value_1, minus ? SIGN_MINUS : SIGN_PLUS};
      out_status <= overflow ? ST_DIVIDE : ST_NONE;
      if (overflow | zero) begin
        out_cc <= CC_ZERO;
      end else begin
        out_cc <= minus ? CC_LOW : CC_HIGH;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else if (finish_phase) begin
      done <= 1'b1;
    end else if (in_release) begin
      done <= 1'b0;
    end
  end

endmodule
