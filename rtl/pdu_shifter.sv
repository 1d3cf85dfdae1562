module pdu_shifter (
  input  logic         clk,
  input  logic [127:0] in_a,
  input  logic [5:0]   in_shift,
  input  logic [3:0]   in_round,
  output logic [127:0] out_result,
  output logic [1:0]   out_cc,
  output logic         out_overflow
);

  localparam int DIGITS = pdu_pkg::DIGITS;
  localparam int WIDTH = 4 * DIGITS;

  logic [WIDTH-1:0] magnitude_a;
  logic minus_a;
  logic shift_left;
  logic shift_right;
  logic [5:0] offset;
  logic [6:0][2*WIDTH+3:0] stage;
  logic [WIDTH+3:0] shifted;
  logic [DIGITS-1:0] digit_nonzero;
  logic [DIGITS-1:0] digit_lost;
  logic overflow;

  logic [WIDTH-1:0] shifted_e1;
  logic [3:0] guard_e1;
  logic [3:0] round_e1;
  logic right_e1;
  logic overflow_e1;
  logic minus_a_e1;

  logic [4:0] guard_sum;
  logic round_up;
  logic [WIDTH-1:0] rounded;
  logic zero;

  logic [WIDTH-1:0] magnitude_e2;
  logic [1:0] cc_e2;
  logic overflow_e2;
  logic minus_a_e2;

  assign magnitude_a = in_a[127:4];
  assign minus_a = pdu_pkg::sign_is_minus(in_a[3:0]);
  assign shift_left = ~in_shift[5] & (in_shift[4:0] != 5'd0);
  assign shift_right = in_shift[5];

  // digit shift
  // the magnitude is placed above 32 zero digits and a 32-digit window is read
  // at offset 31 minus the signed count, whose lowest digit is the last digit
  // shifted out on a right shift
  assign offset = {in_shift[5], ~in_shift[4:0]};

  assign stage[0] = {magnitude_a, 128'd0};

  for (genvar level = 0; level < 6; level++) begin : g_stage
    localparam int STEP = 32 >> level;

    assign stage[level+1] = offset[5-level] ? stage[level] >> (4 * STEP) : stage[level];
  end

  assign shifted = stage[6][WIDTH+3:0];

  // lost digits on a left shift
  for (genvar i = 0; i < DIGITS; i++) begin : g_lost
    assign digit_nonzero[i] = magnitude_a[4*i+:4] != 4'd0;
    assign digit_lost[i] = digit_nonzero[i] && (int'(in_shift[4:0]) >= DIGITS - i);
  end

  assign overflow = shift_left && (digit_lost != '0);

  always_ff @(posedge clk) begin
    shifted_e1 <= shifted[WIDTH+3:4];
    guard_e1 <= shifted[3:0];
    round_e1 <= in_round;
    right_e1 <= shift_right;
    overflow_e1 <= overflow;
    minus_a_e1 <= minus_a;
  end

  // rounding
  assign guard_sum = {1'b0, guard_e1} + {1'b0, round_e1};
  assign round_up = right_e1 && (guard_sum >= 5'd10);

  pdu_shift_increment #(
    .DIGITS(DIGITS)
  ) u_increment (
    .value(shifted_e1),
    .carry_in(round_up),
    .sum(rounded)
  );

  assign zero = (shifted_e1 == '0) && !round_up;

  always_ff @(posedge clk) begin
    magnitude_e2 <= rounded;
    overflow_e2 <= overflow_e1;
    minus_a_e2 <= minus_a_e1;

    if (overflow_e1) begin
      cc_e2 <= pdu_pkg::CC_OVERFLOW;
    end else if (zero) begin
      cc_e2 <= pdu_pkg::CC_ZERO;
    end else if (minus_a_e1) begin
      cc_e2 <= pdu_pkg::CC_LOW;
    end else begin
      cc_e2 <= pdu_pkg::CC_HIGH;
    end
  end

  assign out_result = {magnitude_e2, pdu_pkg::SIGN_PLUS[3:1], minus_a_e2};
  assign out_cc = cc_e2;
  assign out_overflow = overflow_e2;

endmodule
