module pdu_mul_checks (
  input logic clk,
  input logic rst,
  input logic finish,
  input logic in_release
);

  // results held after a final add and not yet taken
  int held;

  always @(posedge clk) begin
    if (rst) begin
      held <= 0;
    end else begin
      if (in_release && held == 0) $error("held multiplier result taken before its final add");
      if (finish && held != 0) $error("multiplier final add while the previous result is still held");
      held <= held + int'(finish) - int'(in_release && held != 0);
    end
  end

endmodule
