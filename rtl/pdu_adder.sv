module pdu_adder (
  input  logic         clk,
  input  logic [127:0] in_a,
  input  logic [127:0] in_b,
  input  logic         in_subtract,
  input  logic         in_compare,
  output logic [127:0] out_result,
  output logic [1:0]   out_cc,
  output logic         out_overflow
);

  localparam int DIGITS = pdu_pkg::DIGITS;
  localparam int WIDTH = 4 * DIGITS;

  logic [WIDTH-1:0] magnitude_a;
  logic [WIDTH-1:0] magnitude_b;
  logic [WIDTH-1:0] addend;
  logic minus_a;
  logic minus_b;
  logic effective_subtract;
  logic zero;

  logic [WIDTH-1:0] augend_e1;
  logic [WIDTH-1:0] addend_e1;
  logic subtract_e1;
  logic compare_e1;
  logic minus_a_e1;
  logic zero_e1;

  logic [WIDTH-1:0] sum;
  logic [WIDTH-1:0] sum_incremented;
  logic carry;
  logic carry_incremented;
  logic negative;
  logic overflow;
  logic minus_sum;

  logic [WIDTH-1:0] sum_e2;
  logic [WIDTH-1:0] incremented_e2;
  logic take_incremented_e2;
  logic take_complement_e2;
  logic [1:0] cc_e2;
  logic overflow_e2;
  logic minus_sum_e2;
  logic minus_a_e2;
  logic zero_e2;

  logic [WIDTH-1:0] magnitude;
  logic result_minus;

  // operand signs
  assign magnitude_a = in_a[127:4];
  assign magnitude_b = in_b[127:4];
  assign minus_a = pdu_pkg::sign_is_minus(in_a[3:0]);
  assign minus_b = pdu_pkg::sign_is_minus(in_b[3:0]);
  assign effective_subtract = minus_a ^ minus_b ^ in_subtract;

  // nines complement of b on an effective subtract
  for (genvar i = 0; i < DIGITS; i++) begin : g_addend
    assign addend[4*i+:4] = effective_subtract ? 4'd9 - magnitude_b[4*i+:4] : magnitude_b[4*i+:4];
  end

  // exact zero from the operands
  assign zero = effective_subtract ? (magnitude_a == magnitude_b) : (magnitude_a == '0 && magnitude_b == '0);

  always_ff @(posedge clk) begin
    augend_e1 <= magnitude_a;
    addend_e1 <= addend;
    subtract_e1 <= effective_subtract;
    compare_e1 <= in_compare;
    minus_a_e1 <= minus_a;
    zero_e1 <= zero;
  end

  // sum and end-around sum
  // both adders read the same operands, so synthesis shares their digit logic
  // and propagate tree and doubles only the generate tree and the carry selects
  pdu_bcd_cpa #(
    .DIGITS(DIGITS)
  ) u_sum (
    .a(augend_e1),
    .b(addend_e1),
    .carry_in(1'b0),
    .sum(sum),
    .carry_out(carry)
  );

  pdu_bcd_cpa #(
    .DIGITS(DIGITS)
  ) u_incremented (
    .a(augend_e1),
    .b(addend_e1),
    .carry_in(1'b1),
    .sum(sum_incremented),
    .carry_out(carry_incremented)
  );

  assign negative = subtract_e1 & ~carry_incremented;
  assign overflow = ~subtract_e1 & carry & ~compare_e1;
  assign minus_sum = minus_a_e1 ^ negative;

  always_ff @(posedge clk) begin
    sum_e2 <= sum;
    incremented_e2 <= sum_incremented;
    take_incremented_e2 <= subtract_e1 & carry_incremented;
    take_complement_e2 <= negative;
    overflow_e2 <= overflow;
    minus_sum_e2 <= minus_sum;
    minus_a_e2 <= minus_a_e1;
    zero_e2 <= zero_e1;

    if (overflow) begin
      cc_e2 <= pdu_pkg::CC_OVERFLOW;
    end else if (zero_e1) begin
      cc_e2 <= pdu_pkg::CC_ZERO;
    end else if (minus_sum) begin
      cc_e2 <= pdu_pkg::CC_LOW;
    end else begin
      cc_e2 <= pdu_pkg::CC_HIGH;
    end
  end

  // recomplement
  // a subtract without an end-around carry has left the nines complement of b - a
  for (genvar i = 0; i < DIGITS; i++) begin : g_magnitude
    assign magnitude[4*i+:4] = take_incremented_e2 ? incremented_e2[4*i+:4] : take_complement_e2 ? 4'd9 - sum_e2[4*i+:4] : sum_e2[4*i+:4];
  end

  // sign select
  // an exact zero takes the sign of a here, and revision B will gate minus_a_e2
  // with the inverted zero_e2, so both registers must stay one gate from the result
  assign result_minus = zero_e2 ? minus_a_e2 : minus_sum_e2;

  assign out_result = {magnitude, pdu_pkg::SIGN_PLUS[3:1], result_minus};
  assign out_cc = cc_e2;
  assign out_overflow = overflow_e2;

endmodule
