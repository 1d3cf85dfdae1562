module pdu_mul_easy #(
  parameter int DIGITS = 32
) (
  input  logic [4*DIGITS-1:0] value,
  output logic [4*DIGITS-1:0] times_two,
  output logic [4*DIGITS-1:0] times_four,
  output logic [4*DIGITS-1:0] times_five
);

  pdu_mul_double #(.DIGITS(DIGITS)) u_two (
    .value(value),
    .twice(times_two)
  );

  pdu_mul_double #(.DIGITS(DIGITS)) u_four (
    .value(times_two),
    .twice(times_four)
  );

  // five times a digit is 5 or 0 plus half of the digit below, never above 9
  for (genvar i = 0; i < DIGITS; i++) begin : g_five
    logic [3:0] half_below;

    if (i == 0) begin : g_low
      assign half_below = 4'd0;
    end else begin : g_upper
      assign half_below = {1'b0, value[4*i-3 +: 3]};
    end

    assign times_five[4*i +: 4] = (value[4*i] ? 4'd5 : 4'd0) + half_below;
  end

endmodule
