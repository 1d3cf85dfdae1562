module pdu_div_correct (
  input  logic [127:0] rem_sum,
  input  logic [63:2]  rem_transfer,
  input  logic [123:0] divisor,
  input  logic [30:1]  remainder_carry,
  input  logic [30:1]  restored_carry,
  input  logic         negative,
  output logic [30:1]  remainder_carry_next,
  output logic [30:1]  restored_carry_next,
  output logic         negative_next,
  output logic         zero_next,
  output logic [123:0] remainder
);

  function automatic logic [3:0] resolved(input logic [3:0] digit, input logic [1:0] transfer, input logic carry);
    logic [4:0] total;
    total = {1'b0, digit} + {3'd0, transfer} + {4'd0, carry};
    return total > 5'd9 ? 4'(total - 5'd10) : total[3:0];
  endfunction

  logic [63:0]  transfers;
  logic [127:0] divisor_digits;

  assign transfers = {rem_transfer, 2'd0};
  assign divisor_digits = {4'd0, divisor};

  // remainder plus divisor
  logic [127:0] plus_sum;
  logic [65:0]  plus_transfer;

  assign plus_transfer[1:0] = 2'd0;
  for (genvar i = 0; i < 32; i++) begin : g_plus
    pdu_div_digit_sum u_sum (
      .x(rem_sum[4 * i +: 4]),
      .transfer_in(transfers[2 * i +: 2]),
      .high(divisor_digits[4 * i +: 4]),
      .low(4'd0),
      .digit(plus_sum[4 * i +: 4]),
      .transfer_out(plus_transfer[2 * i + 2 +: 2])
    );
  end

  // carries, registered in the first correction cycle
  logic [31:1] remainder_carries;
  logic [31:1] restored_carries;

  pdu_div_carries u_remainder_carries (
    .digits(rem_sum),
    .transfers(transfers),
    .carries(remainder_carries)
  );

  pdu_div_carries u_restored_carries (
    .digits(plus_sum),
    .transfers(plus_transfer[63:0]),
    .carries(restored_carries)
  );

  assign remainder_carry_next = remainder_carries[30:1];
  assign restored_carry_next = restored_carries[30:1];

  // a negative remainder has the sign digit nine
  logic [3:0] sign_digit;

  assign sign_digit = resolved(rem_sum[127:124], rem_transfer[63:62], remainder_carries[31]);
  assign negative_next = sign_digit[3];

  // the remainder is zero exactly when its position sums read, from the top, nines, then one ten,
  // then zeros (or all zeros), so a check of each position against its lower neighbour finds it
  logic [31:0] position_ok;

  for (genvar i = 0; i < 32; i++) begin : g_zero
    logic [4:0] here;
    assign here = {1'b0, rem_sum[4 * i +: 4]} + {3'd0, transfers[2 * i +: 2]};
    if (i == 0) begin : g_bottom
      assign position_ok[i] = here == 5'd0 || here == 5'd10;
    end else begin : g_upper
      logic [4:0] below;
      assign below = {1'b0, rem_sum[4 * i - 4 +: 4]} + {3'd0, transfers[2 * i - 2 +: 2]};
      assign position_ok[i] = (below == 5'd0) ? (here == 5'd0 || here == 5'd10) : (here == 5'd9);
    end
  end

  assign zero_next = &position_ok;

  // result digits in the second correction cycle, with the divisor added back to a negative remainder
  for (genvar i = 0; i < 31; i++) begin : g_digit
    logic carry;
    if (i == 0) begin : g_bottom
      assign carry = 1'b0;
    end else begin : g_upper
      assign carry = negative ? restored_carry[i] : remainder_carry[i];
    end
    assign remainder[4 * i +: 4] = negative ? resolved(plus_sum[4 * i +: 4], plus_transfer[2 * i +: 2], carry)
                                            : resolved(rem_sum[4 * i +: 4], transfers[2 * i +: 2], carry);
  end

endmodule
