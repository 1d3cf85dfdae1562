module pdu_div_carries (
  input  logic [127:0] digits,
  input  logic [63:0]  transfers,
  output logic [31:1]  carries
);

  // digit generate and propagate, for position sums of 0 to 11
  logic [31:0] digit_generate;
  logic [31:0] digit_propagate;

  for (genvar i = 0; i < 32; i++) begin : g_position
    logic [3:0] digit;
    logic [1:0] transfer;
    assign digit = digits[4 * i +: 4];
    assign transfer = transfers[2 * i +: 2];
    assign digit_generate[i] = (digit == 4'd9 && transfer != 2'd0) || (digit == 4'd8 && transfer == 2'd2);
    assign digit_propagate[i] = (digit == 4'd9 && transfer == 2'd0) || (digit == 4'd8 && transfer == 2'd1)
                              || (digit == 4'd7 && transfer == 2'd2);
  end

  // kogge-stone carries, with every level kept because abc otherwise folds the tree into a slow chain
  (* keep *) logic [5:0][31:0] group_generate;
  logic [4:0][31:0] group_propagate;

  assign group_generate[0] = digit_generate;
  assign group_propagate[0] = digit_propagate;
  for (genvar level = 0; level < 5; level++) begin : g_level
    for (genvar i = 0; i < 32; i++) begin : g_node
      if (i >= (1 << level)) begin : g_merge
        assign group_generate[level + 1][i] = group_generate[level][i]
                                            | (group_propagate[level][i] & group_generate[level][i - (1 << level)]);
      end else begin : g_pass
        assign group_generate[level + 1][i] = group_generate[level][i];
      end
      if (level < 4) begin : g_propagate
        if (i >= (1 << level)) begin : g_merge
          assign group_propagate[level + 1][i] = group_propagate[level][i] & group_propagate[level][i - (1 << level)];
        end else begin : g_pass
          assign group_propagate[level + 1][i] = group_propagate[level][i];
        end
      end
    end
  end

  assign carries = group_generate[5][30:0];

endmodule
