module pdu_mul_accumulate #(
  parameter int MUL_DIGITS = 2,
  parameter int DIGITS = 33,
  parameter int CARRY_BITS = 2
) (
  input  logic [4*DIGITS-1:0] sum,
  input  logic [CARRY_BITS*DIGITS-1:0] carry,
  input  logic [4*DIGITS-1:0] partial,
  input  logic [DIGITS-1:0] partial_carry,
  output logic [4*DIGITS-1:0] next_sum,
  output logic [CARRY_BITS*DIGITS-1:0] next_carry
);

  assign next_carry[CARRY_BITS-1:0] = '0;

  // shift down by MUL_DIGITS, the dropped digits go to the low-digit adder
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [3:0] kept_sum;
    logic [CARRY_BITS-1:0] kept_carry;
    logic [4:0] total;

    if (i + MUL_DIGITS < DIGITS) begin : g_kept
      assign kept_sum = sum[4*(i+MUL_DIGITS) +: 4];
      assign kept_carry = carry[CARRY_BITS*(i+MUL_DIGITS) +: CARRY_BITS];
    end else begin : g_top
      assign kept_sum = 4'd0;
      assign kept_carry = '0;
    end

    assign total = kept_sum + 5'(kept_carry) + partial[4*i +: 4] + 5'(partial_carry[i]);

    // with two digits a cycle the total reaches 21, so a position carries up to 2
    assign next_sum[4*i +: 4] = (total >= 5'd20) ? 4'(total - 5'd20) : (total >= 5'd10) ? 4'(total - 5'd10) : total[3:0];

    if (i < DIGITS - 1) begin : g_carry
      assign next_carry[CARRY_BITS*(i+1) +: CARRY_BITS] = CARRY_BITS'((total >= 5'd20) ? 2'd2 : (total >= 5'd10) ? 2'd1 : 2'd0);
    end
  end

endmodule
