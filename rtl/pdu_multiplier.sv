module pdu_multiplier #(
  parameter int MUL_DIGITS = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic in_high,
  input  logic [127:0] in_a,
  input  logic [127:0] in_b,
  input  logic in_release,
  output logic done,
  output logic [127:0] out_result,
  output logic [1:0] out_cc,
  output logic [2:0] out_status
);

  localparam int DIGITS = pdu_pkg::DIGITS;
  localparam int STEPS = pdu_pkg::mul_occupancy(MUL_DIGITS);
  localparam int MULTIPLE_DIGITS = DIGITS + 1;
  localparam int SUM_DIGITS = DIGITS + MUL_DIGITS;
  localparam int CARRY_BITS = (MUL_DIGITS > 1) ? 2 : 1;
  localparam int HIGH_DIGITS = DIGITS + 1 - MUL_DIGITS;
  localparam int LOW_DIGITS = (STEPS - 1) * MUL_DIGITS;
  localparam int PHASE_BITS = $clog2(STEPS + 1);

  // sequence control
  // each enable leaves its own flop, decoded one phase ahead, because it drives a whole register bank.
  // the phase counter runs the front of a multiply only and restarts one edge after a start, so that
  // the previous multiply can finish its tail from the chain behind last_partial
  logic busy;
  logic [PHASE_BITS-1:0] phase;
  logic busy_next;
  logic [PHASE_BITS-1:0] phase_next;
  logic load_operands;
  logic load_partial;
  logic last_partial;
  logic first_sum;
  logic accumulate;
  logic last_sum;
  logic finish;

  always_comb begin
    busy_next = busy;
    phase_next = phase;
    if (load_operands) begin
      busy_next = 1'b1;
      phase_next = PHASE_BITS'(1);
    end else if (busy) begin
      busy_next = phase != PHASE_BITS'(STEPS);
      phase_next = phase + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      phase <= '0;
      load_operands <= 1'b0;
      load_partial <= 1'b0;
      last_partial <= 1'b0;
      first_sum <= 1'b0;
      accumulate <= 1'b0;
      last_sum <= 1'b0;
      finish <= 1'b0;
    end else begin
      busy <= busy_next;
      phase <= phase_next;
      load_operands <= start;
      load_partial <= busy_next;
      last_partial <= busy_next && (phase_next == PHASE_BITS'(STEPS));
      first_sum <= busy_next && (phase_next == PHASE_BITS'(2));
      accumulate <= (busy_next && (phase_next >= PHASE_BITS'(3))) || last_partial;
      last_sum <= last_partial;
      finish <= last_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else if (finish) begin
      done <= 1'b1;
    end else if (in_release) begin
      done <= 1'b0;
    end
  end

  // staging registers
  // they load at every edge, because only the load of the working registers one edge after a start reads
  // them, and at that edge the previous multiply reads the working registers for the last time
  logic [4*DIGITS-1:0] staged_multiplicand;
  logic [4*DIGITS-1:0] staged_multiplier;
  logic staged_high;
  logic staged_sign_a_minus;
  logic staged_sign_b_minus;

  always_ff @(posedge clk) begin
    staged_multiplicand <= in_a[127:4];
    staged_multiplier <= in_b[127:4];
    staged_high <= in_high;
    staged_sign_a_minus <= pdu_pkg::sign_is_minus(in_a[3:0]);
    staged_sign_b_minus <= pdu_pkg::sign_is_minus(in_b[3:0]);
  end

  // working operands
  logic [4*DIGITS-1:0] multiplicand;
  logic [4*(STEPS-1)*MUL_DIGITS-1:0] multiplier;
  logic [9*MUL_DIGITS-1:0] pick;
  logic [9*MUL_DIGITS-1:0] pick_next;
  logic [4*STEPS*MUL_DIGITS-1:0] padded_b;
  logic high;
  logic sign_a_minus;
  logic sign_b_minus;

  always_ff @(posedge clk) begin
    if (load_operands) begin
      multiplicand <= staged_multiplicand;
      high <= staged_high;
      sign_a_minus <= staged_sign_a_minus;
      sign_b_minus <= staged_sign_b_minus;
    end
  end

  // multiplier digits held decoded, one select line per nonzero digit value
  assign padded_b = (4*STEPS*MUL_DIGITS)'(staged_multiplier);

  for (genvar j = 0; j < MUL_DIGITS; j++) begin : g_decode
    logic [3:0] digit;

    assign digit = load_operands ? padded_b[4*j +: 4] : multiplier[4*j +: 4];
    assign pick_next[9*j +: 9] = (digit == 4'd0) ? 9'd0 : 9'd1 << (digit - 4'd1);
  end

  // the load wins over the last shift of the previous multiply, which nothing reads
  always_ff @(posedge clk) begin
    if (load_operands) begin
      multiplier <= padded_b[4*STEPS*MUL_DIGITS-1:4*MUL_DIGITS];
      pick <= pick_next;
    end else if (load_partial) begin
      multiplier <= multiplier >> (4*MUL_DIGITS);
      pick <= pick_next;
    end
  end

  // hard multiples
  logic [4*MULTIPLE_DIGITS-1:0] once;
  logic [4*MULTIPLE_DIGITS-1:0] next_three;
  logic [4*MULTIPLE_DIGITS-1:0] next_seven;
  logic [4*MULTIPLE_DIGITS-1:0] next_nine;
  logic [4*MULTIPLE_DIGITS-1:0] times_three;
  logic [4*MULTIPLE_DIGITS-1:0] times_seven;
  logic [4*MULTIPLE_DIGITS-1:0] times_nine;
  logic [4*MULTIPLE_DIGITS-1:0] staged_once;

  assign once = {4'd0, multiplicand};
  assign staged_once = {4'd0, staged_multiplicand};

  pdu_mul_multiples #(.DIGITS(MULTIPLE_DIGITS)) u_multiples (
    .once(staged_once),
    .times_three(next_three),
    .times_seven(next_seven),
    .times_nine(next_nine)
  );

  always_ff @(posedge clk) begin
    if (load_operands) begin
      times_three <= next_three;
      times_seven <= next_seven;
      times_nine <= next_nine;
    end
  end

  // partial product of the next multiplier digits
  logic [4*SUM_DIGITS-1:0] next_partial;
  logic [SUM_DIGITS-1:0] next_partial_carry;
  logic [4*SUM_DIGITS-1:0] partial;
  logic [SUM_DIGITS-1:0] partial_carry;

  pdu_mul_select #(.MUL_DIGITS(MUL_DIGITS), .DIGITS(MULTIPLE_DIGITS)) u_select (
    .once(once),
    .times_three(times_three),
    .times_seven(times_seven),
    .times_nine(times_nine),
    .pick(pick),
    .partial(next_partial),
    .partial_carry(next_partial_carry)
  );

  always_ff @(posedge clk) begin
    if (load_partial) begin
      partial <= next_partial;
    end
  end

  if (MUL_DIGITS > 1) begin : g_partial_carry
    always_ff @(posedge clk) begin
      if (load_partial) begin
        partial_carry <= next_partial_carry;
      end
    end
  end else begin : g_no_partial_carry
    assign partial_carry = '0;
  end

  // carry-save accumulator
  logic [4*SUM_DIGITS-1:0] sum;
  logic [CARRY_BITS*SUM_DIGITS-1:0] carry;
  logic [4*SUM_DIGITS-1:0] next_sum;
  logic [CARRY_BITS*SUM_DIGITS-1:0] next_carry;

  pdu_mul_accumulate #(.MUL_DIGITS(MUL_DIGITS), .DIGITS(SUM_DIGITS), .CARRY_BITS(CARRY_BITS)) u_accumulate (
    .sum(sum),
    .carry(carry),
    .partial(partial),
    .partial_carry(partial_carry),
    .next_sum(next_sum),
    .next_carry(next_carry)
  );

  // the first accumulate takes the partial product alone, in place of a clear, because the previous
  // multiply makes its last accumulate at the edge where a clear would fall. The selects are one-hot
  // flops, written as an and-or so that the loop from next_sum passes one gate at the register input,
  // as it did through the clear.
  logic [CARRY_BITS*SUM_DIGITS-1:0] first_carry;
  logic sum_hold;

  for (genvar i = 0; i < SUM_DIGITS; i++) begin : g_first_carry
    assign first_carry[CARRY_BITS*i +: CARRY_BITS] = CARRY_BITS'(partial_carry[i]);
  end

  assign sum_hold = !(first_sum || accumulate);

  always_ff @(posedge clk) begin
    sum <= ({4*SUM_DIGITS{accumulate}} & next_sum) | ({4*SUM_DIGITS{first_sum}} & partial) |
           ({4*SUM_DIGITS{sum_hold}} & sum);
    carry <= ({CARRY_BITS*SUM_DIGITS{accumulate}} & next_carry) | ({CARRY_BITS*SUM_DIGITS{first_sum}} & first_carry) |
             ({CARRY_BITS*SUM_DIGITS{sum_hold}} & carry);
  end

  // low product digits leave the accumulator as it shifts
  logic [4*MUL_DIGITS-1:0] low_next;
  logic low_carry_next;
  logic [4*LOW_DIGITS-1:0] low_digits;
  logic low_carry;

  pdu_mul_extract #(.MUL_DIGITS(MUL_DIGITS), .CARRY_BITS(CARRY_BITS)) u_extract (
    .sum(sum[4*MUL_DIGITS-1:0]),
    .carry(carry[CARRY_BITS*MUL_DIGITS-1:0]),
    .carry_in(low_carry),
    .digits(low_next),
    .carry_out(low_carry_next)
  );

  // one digit a cycle never carries out, because the accumulator carry into its lowest digit is always zero
  if (MUL_DIGITS > 1) begin : g_low_carry
    always_ff @(posedge clk) begin
      if (first_sum) begin
        low_carry <= 1'b0;
      end else if (accumulate) begin
        low_carry <= low_carry_next;
      end
    end
  end else begin : g_no_low_carry
    assign low_carry = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (accumulate) begin
      low_digits <= {low_next, low_digits[4*LOW_DIGITS-1:4*MUL_DIGITS]};
    end
  end

  // final add, with its own copy of the flags, which the next multiply replaces before this one ends
  logic final_high;
  logic final_sign_a_minus;
  logic final_sign_b_minus;
  logic [127:0] result;
  logic [1:0] cc;
  logic [2:0] status;

  always_ff @(posedge clk) begin
    if (last_partial) begin
      final_high <= high;
      final_sign_a_minus <= sign_a_minus;
      final_sign_b_minus <= sign_b_minus;
    end
  end

  pdu_mul_finish #(.MUL_DIGITS(MUL_DIGITS), .CARRY_BITS(CARRY_BITS)) u_finish (
    .high_sum(sum[4*MUL_DIGITS +: 4*HIGH_DIGITS]),
    .high_carry(carry[CARRY_BITS*MUL_DIGITS +: CARRY_BITS*HIGH_DIGITS]),
    .carry_in(low_carry_next),
    .middle_digits(low_next),
    .low_digits(low_digits),
    .high(final_high),
    .sign_a_minus(final_sign_a_minus),
    .sign_b_minus(final_sign_b_minus),
    .result(result),
    .cc(cc),
    .status(status)
  );

  always_ff @(posedge clk) begin
    if (finish) begin
      out_result <= result;
      out_cc <= cc;
      out_status <= status;
    end
  end

endmodule
