module pdu_mul_select #(
  parameter int MUL_DIGITS = 2,
  parameter int DIGITS = 32
) (
  input  logic [4*DIGITS-1:0] once,
  input  logic [4*DIGITS-1:0] times_three,
  input  logic [4*DIGITS-1:0] times_seven,
  input  logic [4*DIGITS-1:0] times_nine,
  input  logic [9*MUL_DIGITS-1:0] pick,
  output logic [4*(DIGITS+MUL_DIGITS-1)-1:0] partial,
  output logic [DIGITS+MUL_DIGITS-2:0] partial_carry
);

  localparam int WIDTH = DIGITS + MUL_DIGITS - 1;

  logic [4*DIGITS-1:0] times_two;
  logic [4*DIGITS-1:0] times_four;
  logic [4*DIGITS-1:0] times_five;
  logic [4*DIGITS-1:0] times_six;
  logic [4*DIGITS-1:0] times_eight;
  logic [4*DIGITS-1:0] multiple [1:9];
  logic [4*DIGITS-1:0] product [MUL_DIGITS];

  // easy multiples
  pdu_mul_easy #(.DIGITS(DIGITS)) u_easy (
    .value(once),
    .times_two(times_two),
    .times_four(times_four),
    .times_five(times_five)
  );

  pdu_mul_double #(.DIGITS(DIGITS)) u_six (
    .value(times_three),
    .twice(times_six)
  );

  pdu_mul_double #(.DIGITS(DIGITS)) u_eight (
    .value(times_four),
    .twice(times_eight)
  );

  assign multiple[1] = once;
  assign multiple[2] = times_two;
  assign multiple[3] = times_three;
  assign multiple[4] = times_four;
  assign multiple[5] = times_five;
  assign multiple[6] = times_six;
  assign multiple[7] = times_seven;
  assign multiple[8] = times_eight;
  assign multiple[9] = times_nine;

  // one multiple per multiplier digit, picked by a one-hot select
  for (genvar j = 0; j < MUL_DIGITS; j++) begin : g_pick
    always_comb begin
      product[j] = '0;
      for (int k = 1; k <= 9; k++) begin
        product[j] = product[j] | ({4*DIGITS{pick[9*j+k-1]}} & multiple[k]);
      end
    end
  end

  // combine the two multiples digit by digit, keeping each carry
  if (MUL_DIGITS == 1) begin : g_single
    assign partial = product[0];
    assign partial_carry = '0;
  end else begin : g_pair
    assign partial_carry[0] = 1'b0;

    for (genvar i = 0; i < WIDTH; i++) begin : g_digit
      logic [3:0] low;
      logic [3:0] high;
      logic [4:0] total;

      if (i < DIGITS) begin : g_low
        assign low = product[0][4*i +: 4];
      end else begin : g_low_top
        assign low = 4'd0;
      end

      if (i > 0) begin : g_high
        assign high = product[1][4*i-4 +: 4];
      end else begin : g_high_bottom
        assign high = 4'd0;
      end

      assign total = low + high;
      assign partial[4*i +: 4] = (total >= 5'd10) ? 4'(total - 5'd10) : total[3:0];

      if (i < WIDTH - 1) begin : g_carry
        assign partial_carry[i+1] = total >= 5'd10;
      end
    end
  end

endmodule
