module pdu_shift_increment #(
  parameter int DIGITS = 31
) (
  input  logic [4*DIGITS-1:0] value,
  input  logic                carry_in,
  output logic [4*DIGITS-1:0] sum
);

  localparam int LEVELS = $clog2(DIGITS);

  logic [DIGITS-1:0] digit_nine;
  logic [DIGITS-1:0] digit_carry;
  // every prefix level is kept, as in the carry tree of pdu_bcd_cpa
  (* keep *) logic [LEVELS:0][DIGITS-1:0] group_nine;

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    assign digit_nine[i] = value[4*i+:4] == 4'd9;
  end

  // nines prefix
  assign group_nine[0] = digit_nine;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < DIGITS; i++) begin : g_node
      if (i >= SPAN) begin : g_merge
        assign group_nine[level+1][i] = group_nine[level][i] & group_nine[level][i-SPAN];
      end else begin : g_pass
        assign group_nine[level+1][i] = group_nine[level][i];
      end
    end
  end

  // increment where every lower digit is nine
  for (genvar i = 0; i < DIGITS; i++) begin : g_select
    if (i == 0) begin : g_first
      assign digit_carry[i] = carry_in;
    end else begin : g_upper
      assign digit_carry[i] = carry_in & group_nine[LEVELS][i-1];
    end

    assign sum[4*i+:4] = !digit_carry[i] ? value[4*i+:4] : digit_nine[i] ? 4'd0 : value[4*i+:4] + 4'd1;
  end

endmodule
