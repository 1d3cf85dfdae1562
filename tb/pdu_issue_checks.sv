module pdu_issue_checks (
  input logic clk,
  input logic rst,
  input logic request_div,
  input logic grant_div
);

  logic waiting;

  always @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else begin
      if (waiting && !grant_div) $error("divider write-back request waited more than one edge");
      waiting <= request_div && !grant_div;
    end
  end

endmodule
