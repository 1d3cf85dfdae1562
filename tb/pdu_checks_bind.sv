bind pdu_multiplier pdu_mul_checks u_mul_checks (
  .clk(clk),
  .rst(rst),
  .finish(finish),
  .in_release(in_release)
);

bind pdu_issue pdu_issue_checks u_issue_checks (
  .clk(clk),
  .rst(rst),
  .request_div(request_div),
  .grant_div(grant_div)
);
