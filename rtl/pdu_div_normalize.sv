module pdu_div_normalize (
  input  logic [123:0] divisor,
  input  logic [123:0] dividend_high,
  input  logic [123:0] dividend_low,
  output logic [4:0]   shift,
  output logic [123:0] divisor_norm,
  output logic [123:0] high_norm,
  output logic         overflow
);

  // leading zero digits of the divisor
  logic [31:0] zero_digit;
  logic [15:0] half16;
  logic [7:0]  half8;
  logic [3:0]  half4;
  logic [1:0]  half2;

  // bit 0 stands for a nonzero digit below digit 0 and stops the count at 31
  assign zero_digit[0] = 1'b0;
  for (genvar i = 0; i < 31; i++) begin : g_zero
    assign zero_digit[i + 1] = divisor[4 * i +: 4] == 4'd0;
  end

  assign shift[4] = &zero_digit[31:16];
  assign half16 = shift[4] ? zero_digit[15:0] : zero_digit[31:16];
  assign shift[3] = &half16[15:8];
  assign half8 = shift[3] ? half16[7:0] : half16[15:8];
  assign shift[2] = &half8[7:4];
  assign half4 = shift[2] ? half8[3:0] : half8[7:4];
  assign shift[1] = &half4[3:2];
  assign half2 = shift[1] ? half4[1:0] : half4[3:2];
  assign shift[0] = half2[1];

  // divisor shift
  logic [123:0] divisor_16;
  logic [123:0] divisor_8;
  logic [123:0] divisor_4;
  logic [123:0] divisor_2;

  assign divisor_16 = shift[4] ? {divisor[59:0], 64'd0} : divisor;
  assign divisor_8 = shift[3] ? {divisor_16[91:0], 32'd0} : divisor_16;
  assign divisor_4 = shift[2] ? {divisor_8[107:0], 16'd0} : divisor_8;
  assign divisor_2 = shift[1] ? {divisor_4[115:0], 8'd0} : divisor_4;
  assign divisor_norm = shift[0] ? {divisor_2[119:0], 4'd0} : divisor_2;

  // leading dividend digits after the same shift
  logic [247:0] dividend;
  logic [247:0] dividend_16;
  logic [247:0] dividend_8;
  logic [247:0] dividend_4;
  logic [247:0] dividend_2;
  logic [247:0] dividend_1;

  assign dividend = {dividend_high, dividend_low};
  assign dividend_16 = shift[4] ? {dividend[183:0], 64'd0} : dividend;
  assign dividend_8 = shift[3] ? {dividend_16[215:0], 32'd0} : dividend_16;
  assign dividend_4 = shift[2] ? {dividend_8[231:0], 16'd0} : dividend_8;
  assign dividend_2 = shift[1] ? {dividend_4[239:0], 8'd0} : dividend_4;
  assign dividend_1 = shift[0] ? {dividend_2[243:0], 4'd0} : dividend_2;
  assign high_norm = dividend_1[247:124];

  // quotient needs more than 31 digits
  assign overflow = dividend_high >= divisor;

endmodule
