module pdu_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= async_rst_n;
    second_stage <= first_stage;
  end

  assign sync_rst = !second_stage;

endmodule
