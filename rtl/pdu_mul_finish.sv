module pdu_mul_finish #(
  parameter int MUL_DIGITS = 2,
  parameter int CARRY_BITS = 2
) (
  input  logic [4*(pdu_pkg::DIGITS+1-MUL_DIGITS)-1:0] high_sum,
  input  logic [CARRY_BITS*(pdu_pkg::DIGITS+1-MUL_DIGITS)-1:0] high_carry,
  input  logic carry_in,
  input  logic [4*MUL_DIGITS-1:0] middle_digits,
  input  logic [4*(pdu_pkg::DIGITS-1)-1:0] low_digits,
  input  logic high,
  input  logic sign_a_minus,
  input  logic sign_b_minus,
  output logic [127:0] result,
  output logic [1:0] cc,
  output logic [2:0] status
);

  import pdu_pkg::*;

  localparam int HIGH_DIGITS = DIGITS + 1 - MUL_DIGITS;

  logic [4*HIGH_DIGITS-1:0] carry_digits;
  logic [4*HIGH_DIGITS-1:0] high_total;
  logic [4*DIGITS-1:0] product_low;
  logic [4*DIGITS-1:0] product_high;
  logic high_nonzero;
  logic low_zero;
  logic overflow;
  logic written_zero;
  logic minus;

  for (genvar i = 0; i < HIGH_DIGITS; i++) begin : g_carry_digit
    assign carry_digits[4*i +: 4] = 4'(high_carry[CARRY_BITS*i +: CARRY_BITS]);
  end

  pdu_bcd_cpa #(.DIGITS(HIGH_DIGITS)) u_cpa (
    .a(high_sum),
    .b(carry_digits),
    .carry_in(carry_in),
    .sum(high_total),
    .carry_out()
  );

  assign product_low = {middle_digits[3:0], low_digits};

  // no term of the redundant high half is negative, so it is zero exactly when all its bits are
  if (MUL_DIGITS == 1) begin : g_single
    assign product_high = high_total;
    assign high_nonzero = (|high_sum) || (|high_carry) || carry_in;
  end else begin : g_pair
    assign product_high = {high_total, middle_digits[7:4]};
    assign high_nonzero = (|high_sum) || (|high_carry) || carry_in || (|middle_digits[7:4]);
  end

  assign low_zero = product_low == '0;
  assign overflow = !high && high_nonzero;
  assign written_zero = high ? !high_nonzero : low_zero;

  // a zero result that did not overflow takes the sign of a
  assign minus = (written_zero && !overflow) ? sign_a_minus : sign_a_minus ^ sign_b_minus;

  assign result = {high ? product_high : product_low, minus ? SIGN_MINUS : SIGN_PLUS};

  always_comb begin
    if (overflow) begin
      cc = CC_OVERFLOW;
    end else if (written_zero) begin
      cc = CC_ZERO;
    end else if (minus) begin
      cc = CC_LOW;
    end else begin
      cc = CC_HIGH;
    end
  end

  assign status = overflow ? ST_OVERFLOW : ST_NONE;

endmodule
