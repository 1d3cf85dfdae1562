module pdu_div_update (
  input  logic [127:0] rem_sum,
  input  logic [63:2]  rem_transfer,
  input  logic [3:0]   next_digit,
  input  logic [123:0] divisor,
  input  logic [3:0]   high_select,
  input  logic [3:0]   low_select,
  output logic [127:0] sum_next,
  output logic [63:2]  transfer_next
);

  // multiples without carry propagation
  function automatic logic [127:0] doubled(input logic [127:0] value);
    logic [127:0] result;
    logic [3:0]   digit;
    logic         carry;
    for (int i = 0; i < 32; i++) begin
      digit = value[4 * i +: 4];
      carry = (i > 0) ? value[4 * i - 1 -: 4] > 4'd4 : 1'b0;
      result[4 * i +: 4] = (digit > 4'd4 ? (digit - 4'd5) << 1 : digit << 1) | {3'd0, carry};
    end
    return result;
  endfunction

  function automatic logic [127:0] fivefold(input logic [127:0] value);
    logic [127:0] result;
    logic [3:0]   lower;
    for (int i = 0; i < 32; i++) begin
      lower = (i > 0) ? value[4 * i - 4 +: 4] : 4'd0;
      result[4 * i +: 4] = {1'b0, lower[3:1]} + (value[4 * i] ? 4'd5 : 4'd0);
    end
    return result;
  endfunction

  function automatic logic [127:0] nines(input logic [127:0] value);
    logic [127:0] result;
    for (int i = 0; i < 32; i++) begin
      result[4 * i +: 4] = 4'd9 - value[4 * i +: 4];
    end
    return result;
  endfunction

  logic [127:0] times1;
  logic [127:0] times2;
  logic [127:0] times5;
  logic [127:0] times10;

  assign times1 = {4'd0, divisor};
  assign times2 = doubled(times1);
  assign times5 = fivefold(times1);
  assign times10 = {divisor, 4'd0};

  // subtracted multiples are added as nines' complements plus one
  logic [127:0] high_multiple;
  logic [127:0] low_multiple;
  logic [1:0]   increment;

  assign high_multiple = ({128{high_select[3]}} & nines(times10))
                       | ({128{high_select[2]}} & nines(times5))
                       | ({128{high_select[1]}} & times5)
                       | ({128{high_select[0]}} & times10);
  assign low_multiple = ({128{low_select[3]}} & nines(times2))
                      | ({128{low_select[2]}} & nines(times1))
                      | ({128{low_select[1]}} & times1)
                      | ({128{low_select[0]}} & times2);
  assign increment = {1'b0, high_select[3] | high_select[2]} + {1'b0, low_select[3] | low_select[2]};

  // ten times the remainder plus the next dividend digit, modulo 10^32
  logic [127:0] shifted_sum;
  logic [63:0]  shifted_transfer;

  assign shifted_sum = {rem_sum[123:0], next_digit};
  assign shifted_transfer = {rem_transfer[61:2], 2'd0, increment};

  // one digit adder a position, since each position sums to at most 29
  logic [65:2] transfer_out;

  for (genvar i = 0; i < 32; i++) begin : g_digit
    pdu_div_digit_sum u_sum (
      .x(shifted_sum[4 * i +: 4]),
      .transfer_in(shifted_transfer[2 * i +: 2]),
      .high(high_multiple[4 * i +: 4]),
      .low(low_multiple[4 * i +: 4]),
      .digit(sum_next[4 * i +: 4]),
      .transfer_out(transfer_out[2 * i + 2 +: 2])
    );
  end

  assign transfer_next = transfer_out[63:2];

endmodule
