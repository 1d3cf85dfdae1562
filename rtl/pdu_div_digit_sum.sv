module pdu_div_digit_sum (
  input  logic [3:0] x,
  input  logic [1:0] transfer_in,
  input  logic [3:0] high,
  input  logic [3:0] low,
  output logic [3:0] digit,
  output logic [1:0] transfer_out
);

  logic [4:0] total;

  assign total = {1'b0, x} + {3'd0, transfer_in} + {1'b0, high} + {1'b0, low};
  assign transfer_out = (total > 5'd19) ? 2'd2 : (total > 5'd9) ? 2'd1 : 2'd0;
  assign digit = (total > 5'd19) ? 4'(total - 5'd20) : (total > 5'd9) ? 4'(total - 5'd10) : total[3:0];

endmodule
