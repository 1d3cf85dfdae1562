module pdu_complete
  import pdu_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic e2_valid,
  input  logic e2_write,
  input  logic e2_add,
  input  logic e2_srp,
  input  logic e2_wb_mul,
  input  logic e2_wb_div,
  input  logic [2:0] e2_status,
  input  logic [6:0] e2_dest,
  input  logic [5:0] e2_tag,

  input  logic [127:0] add_result,
  input  logic [1:0] add_cc,
  input  logic add_overflow,
  input  logic [127:0] shift_result,
  input  logic [1:0] shift_cc,
  input  logic shift_overflow,
  input  logic [127:0] mul_result,
  input  logic [1:0] mul_cc,
  input  logic [2:0] mul_status,
  input  logic [127:0] div_result,
  input  logic [1:0] div_cc,
  input  logic [2:0] div_status,

  output logic result_next_write,
  output logic result_valid,
  output logic result_write,
  output logic [6:0] result_dest,
  output logic [127:0] result_data,

  output logic complete_valid,
  output logic [5:0] complete_tag,
  output logic complete_write,
  output logic [6:0] complete_dest,
  output logic [1:0] complete_cc,
  output logic [2:0] complete_status,
  output logic [127:0] complete_data
);

  // result mux, selects one-hot from the E2 stage
  logic [127:0] next_data;
  logic [1:0] next_cc;
  logic [2:0] next_status;
  logic next_write;
  logic next_valid;

  assign next_data = ({128{e2_add}} & add_result) | ({128{e2_srp}} & shift_result) | ({128{e2_wb_mul}} & mul_result) | ({128{e2_wb_div}} & div_result);

  always_comb begin
    next_cc = CC_ZERO;
    next_status = e2_status;
    next_write = e2_write;
    if (e2_add) begin
      next_cc = add_cc;
      if (add_overflow && e2_write) begin
        next_status = ST_OVERFLOW;
      end
    end
    if (e2_srp) begin
      next_cc = shift_cc;
      if (shift_overflow) begin
        next_status = ST_OVERFLOW;
      end
    end
    if (e2_wb_mul) begin
      next_cc = mul_cc;
      next_status = mul_status;
      next_write = 1'b1;
    end
    if (e2_wb_div) begin
      next_status = div_status;
      next_write = div_status == ST_NONE;
      next_cc = (div_status == ST_NONE) ? div_cc : CC_ZERO;
    end
  end

  assign next_valid = e2_valid || e2_wb_mul || e2_wb_div;
  assign result_next_write = next_valid && next_write;

  // result register
  logic [5:0] result_tag;
  logic [1:0] result_cc;
  logic [2:0] result_status;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_write <= 1'b0;
    end else begin
      result_valid <= next_valid;
      result_write <= result_next_write;
    end
  end

  always_ff @(posedge clk) begin
    result_dest <= e2_dest;
    result_tag <= e2_tag;
    result_data <= next_data;
    result_cc <= next_cc;
    result_status <= next_status;
  end

  // completion register
  always_ff @(posedge clk) begin
    if (rst) begin
      complete_valid <= 1'b0;
      complete_write <= 1'b0;
    end else begin
      complete_valid <= result_valid;
      complete_write <= result_write;
    end
  end

  always_ff @(posedge clk) begin
    complete_tag <= result_tag;
    complete_dest <= result_dest;
    complete_cc <= result_cc;
    complete_status <= result_status;
    complete_data <= result_data;
  end

endmodule
