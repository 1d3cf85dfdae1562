module pdu_bcd_cpa #(
  parameter int DIGITS = 32
) (
  input  logic [4*DIGITS-1:0] a,
  input  logic [4*DIGITS-1:0] b,
  input  logic                carry_in,
  output logic [4*DIGITS-1:0] sum,
  output logic                carry_out
);

  localparam int LEVELS = $clog2(DIGITS);
  localparam int PROPAGATE_LEVELS = LEVELS > 0 ? LEVELS : 1;

  logic [DIGITS-1:0] digit_generate;
  logic [DIGITS-1:0] digit_propagate;
  logic [4*DIGITS-1:0] sum_plain;
  logic [4*DIGITS-1:0] sum_incremented;
  // every generate level is kept, because abc rewriting otherwise folds the tree
  // into a ripple chain of about 1.0 ns at the slow corner
  (* keep *) logic [LEVELS:0][DIGITS-1:0] group_generate;
  logic [PROPAGATE_LEVELS-1:0][DIGITS-1:0] group_propagate;
  logic [DIGITS-1:0] digit_carry;

  // digit sums
  // with both operands taken in excess-3 the 4-bit sum carries out when the
  // decimal digit does, and reads 4'hf when the digit sum is nine
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [4:0] binary_sum;
    logic [4:0] excess_sum;

    assign binary_sum = {1'b0, a[4*i+:4]} + {1'b0, b[4*i+:4]};
    assign excess_sum = binary_sum + 5'd6;
    assign digit_generate[i] = excess_sum[4];
    assign digit_propagate[i] = excess_sum[3:0] == 4'hf;

    assign sum_plain[4*i+:4] = digit_generate[i] ? excess_sum[3:0] : binary_sum[3:0];
    assign sum_incremented[4*i+:4] = (digit_generate[i] || digit_propagate[i]) ? excess_sum[3:0] + 4'd1 : binary_sum[3:0] + 4'd1;
  end

  // carry-in folded into digit 0
  assign group_generate[0] = digit_generate | DIGITS'(digit_propagate[0] & carry_in);
  assign group_propagate[0] = digit_propagate;

  // kogge-stone prefix tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < DIGITS; i++) begin : g_node
      if (i >= SPAN) begin : g_merge
        assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][i-SPAN]);
      end else begin : g_pass
        assign group_generate[level+1][i] = group_generate[level][i];
      end

      if (level + 1 < LEVELS) begin : g_propagate
        if (i >= SPAN) begin : g_merge
          assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][i-SPAN];
        end else begin : g_pass
          assign group_propagate[level+1][i] = group_propagate[level][i];
        end
      end
    end
  end

  // carry select per digit
  for (genvar i = 0; i < DIGITS; i++) begin : g_select
    if (i == 0) begin : g_first
      assign digit_carry[i] = carry_in;
    end else begin : g_upper
      assign digit_carry[i] = group_generate[LEVELS][i-1];
    end

    assign sum[4*i+:4] = digit_carry[i] ? sum_incremented[4*i+:4] : sum_plain[4*i+:4];
  end

  assign carry_out = group_generate[LEVELS][DIGITS-1];

endmodule
