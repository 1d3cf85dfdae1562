module pdu_mul_multiples #(
  parameter int DIGITS = 32
) (
  input  logic [4*DIGITS-1:0] once,
  output logic [4*DIGITS-1:0] times_three,
  output logic [4*DIGITS-1:0] times_seven,
  output logic [4*DIGITS-1:0] times_nine
);

  logic [4*DIGITS-1:0] times_two;
  logic [4*DIGITS-1:0] times_five;
  logic [4*DIGITS-1:0] times_ten;
  logic [4*DIGITS-1:0] complement;

  pdu_mul_easy #(.DIGITS(DIGITS)) u_easy (
    .value(once),
    .times_two(times_two),
    .times_four(),
    .times_five(times_five)
  );

  // nine times is formed as 10a + (10^n - 1 - a) + 1 with the carry out dropped, which keeps 4a off the add
  assign times_ten = {once[4*DIGITS-5:0], 4'd0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_complement
    assign complement[4*i +: 4] = 4'd9 - once[4*i +: 4];
  end

  // hard multiples, one carry-propagate add each
  pdu_bcd_cpa #(.DIGITS(DIGITS)) u_three (
    .a(once),
    .b(times_two),
    .carry_in(1'b0),
    .sum(times_three),
    .carry_out()
  );

  pdu_bcd_cpa #(.DIGITS(DIGITS)) u_seven (
    .a(times_two),
    .b(times_five),
    .carry_in(1'b0),
    .sum(times_seven),
    .carry_out()
  );

  pdu_bcd_cpa #(.DIGITS(DIGITS)) u_nine (
    .a(times_ten),
    .b(complement),
    .carry_in(1'b1),
    .sum(times_nine),
    .carry_out()
  );

endmodule
