module pdu_mul_double #(
  parameter int DIGITS = 32
) (
  input  logic [4*DIGITS-1:0] value,
  output logic [4*DIGITS-1:0] twice
);

  // a doubled digit is even, so the carry from below never ripples
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [4:0] doubled;
    logic [3:0] wrapped;
    logic carry;

    assign doubled = {value[4*i +: 4], 1'b0};
    assign wrapped = (doubled >= 5'd10) ? 4'(doubled - 5'd10) : doubled[3:0];

    if (i == 0) begin : g_low
      assign carry = 1'b0;
    end else begin : g_upper
      assign carry = value[4*i-4 +: 4] >= 4'd5;
    end

    assign twice[4*i +: 4] = {wrapped[3:1], carry};
  end

endmodule
