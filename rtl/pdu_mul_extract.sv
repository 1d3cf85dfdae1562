module pdu_mul_extract #(
  parameter int MUL_DIGITS = 2,
  parameter int CARRY_BITS = 2
) (
  input  logic [4*MUL_DIGITS-1:0] sum,
  input  logic [CARRY_BITS*MUL_DIGITS-1:0] carry,
  input  logic carry_in,
  output logic [4*MUL_DIGITS-1:0] digits,
  output logic carry_out
);

  logic [MUL_DIGITS:0] ripple;

  assign ripple[0] = carry_in;

  for (genvar i = 0; i < MUL_DIGITS; i++) begin : g_digit
    logic [4:0] total;

    assign total = 5'(sum[4*i +: 4]) + 5'(carry[CARRY_BITS*i +: CARRY_BITS]) + 5'(ripple[i]);
    assign digits[4*i +: 4] = (total >= 5'd10) ? 4'(total - 5'd10) : total[3:0];
    assign ripple[i+1] = total >= 5'd10;
  end

  assign carry_out = ripple[MUL_DIGITS];

endmodule
