module pdu #(
  parameter int MUL_DIGITS = 2
) (
  input  logic issue_valid,
  output logic issue_ready,
  input  logic [3:0] issue_opcode,
  input  logic [6:0] issue_src_a,
  input  logic [6:0] issue_src_b,
  input  logic [6:0] issue_src_c,
  input  logic issue_use_c,
  input  logic [6:0] issue_dest,
  input  logic [5:0] issue_tag,
  input  logic [5:0] issue_shift,
  input  logic [3:0] issue_round,

  input  logic load_valid,
  input  logic [6:0] load_dest,
  input  logic [127:0] load_data,

  output logic store_valid,
  output logic [5:0] store_tag,
  output logic [127:0] store_data,

  output logic complete_valid,
  output logic [5:0] complete_tag,
  output logic complete_write,
  output logic [6:0] complete_dest,
  output logic [1:0] complete_cc,
  output logic [2:0] complete_status,
  output logic [127:0] complete_data,

  input  logic csr_req,
  input  logic csr_write,
  input  logic [3:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic csr_ack,
  output logic [31:0] csr_rdata,

  input  logic scan_enable,
  input  logic [pdu_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [pdu_pkg::SCAN_CHAINS-1:0] scan_out,

  input  logic clk,
  input  logic rst_n,
  input  logic service_clk,
  input  logic service_rst_n
);

  // chains are stitched in the flow
  assign scan_out = '0;

  // resets
  logic rst;
  logic service_rst_clk;
  logic service_rst_sync;

  pdu_reset_sync u_core_reset_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .sync_rst(rst)
  );

  pdu_reset_sync u_service_reset_clk_sync (
    .clk(clk),
    .async_rst_n(service_rst_n),
    .sync_rst(service_rst_clk)
  );

  pdu_reset_sync u_service_reset_sync (
    .clk(service_clk),
    .async_rst_n(service_rst_n),
    .sync_rst(service_rst_sync)
  );

  // issue and sequencer
  logic hold_issue;
  logic active;
  logic read_a_enable;
  logic [6:0] read_a_address;
  logic read_b_enable;
  logic [6:0] read_b_address;
  logic read_c_enable;
  logic [6:0] read_c_address;
  logic read_s_enable;
  logic [6:0] read_s_address;
  logic r1_valid;
  logic r1_use_c;
  logic invalid_a;
  logic invalid_b;
  logic invalid_c;
  logic zero_b;
  logic store_issue;
  logic [5:0] store_issue_tag;
  logic add_subtract;
  logic add_compare;
  logic [5:0] shift_count;
  logic [3:0] shift_round;
  logic mul_start;
  logic mul_high;
  logic mul_release;
  logic div_start;
  logic div_remainder;
  logic div_release;
  logic e2_valid;
  logic e2_write;
  logic e2_add;
  logic e2_srp;
  logic e2_wb_mul;
  logic e2_wb_div;
  logic [2:0] e2_status;
  logic [6:0] e2_dest;
  logic [5:0] e2_tag;
  logic output_busy;
  logic idle;

  pdu_issue #(
    .MULTIPLY_LATENCY(pdu_pkg::mul_latency(MUL_DIGITS)),
    .MULTIPLY_OCCUPANCY(pdu_pkg::mul_occupancy(MUL_DIGITS)),
    .DIVIDE_LATENCY(pdu_pkg::DIV_LATENCY)
  ) u_issue (
    .clk(clk),
    .rst(rst),
    .hold_issue(hold_issue),
    .issue_valid(issue_valid),
    .issue_ready(issue_ready),
    .issue_opcode(issue_opcode),
    .issue_src_a(issue_src_a),
    .issue_src_b(issue_src_b),
    .issue_src_c(issue_src_c),
    .issue_use_c(issue_use_c),
    .issue_dest(issue_dest),
    .issue_tag(issue_tag),
    .issue_shift(issue_shift),
    .issue_round(issue_round),
    .active(active),
    .read_a_enable(read_a_enable),
    .read_a_address(read_a_address),
    .read_b_enable(read_b_enable),
    .read_b_address(read_b_address),
    .read_c_enable(read_c_enable),
    .read_c_address(read_c_address),
    .read_s_enable(read_s_enable),
    .read_s_address(read_s_address),
    .r1_valid(r1_valid),
    .r1_use_c(r1_use_c),
    .invalid_a(invalid_a),
    .invalid_b(invalid_b),
    .invalid_c(invalid_c),
    .zero_b(zero_b),
    .store_issue(store_issue),
    .store_issue_tag(store_issue_tag),
    .add_subtract(add_subtract),
    .add_compare(add_compare),
    .shift_count(shift_count),
    .shift_round(shift_round),
    .mul_start(mul_start),
    .mul_high(mul_high),
    .mul_release(mul_release),
    .div_start(div_start),
    .div_remainder(div_remainder),
    .div_release(div_release),
    .e2_valid(e2_valid),
    .e2_write(e2_write),
    .e2_add(e2_add),
    .e2_srp(e2_srp),
    .e2_wb_mul(e2_wb_mul),
    .e2_wb_div(e2_wb_div),
    .e2_status(e2_status),
    .e2_dest(e2_dest),
    .e2_tag(e2_tag),
    .output_busy(output_busy),
    .idle(idle)
  );

  // register file
  logic result_next_write;
  logic result_valid;
  logic result_write;
  logic [6:0] result_dest;
  logic [127:0] result_data;
  logic load_write;
  logic [6:0] load_write_address;
  logic [127:0] load_write_data;
  logic [127:0] read_a_data;
  logic [127:0] read_b_data;
  logic [127:0] read_c_data;
  logic [127:0] read_s_data;
  logic write_conflict;

  pdu_regfile u_rf (
    .clk(clk),
    .read_a_enable(read_a_enable),
    .read_a_address(read_a_address),
    .read_a_data(read_a_data),
    .read_b_enable(read_b_enable),
    .read_b_address(read_b_address),
    .read_b_data(read_b_data),
    .read_c_enable(read_c_enable),
    .read_c_address(read_c_address),
    .read_c_data(read_c_data),
    .read_s_enable(read_s_enable),
    .read_s_address(read_s_address),
    .read_s_data(read_s_data),
    .result_write(result_write),
    .result_address(result_dest),
    .result_data(result_data),
    .load_write(load_write),
    .load_address(load_write_address),
    .load_data(load_write_data),
    .write_conflict(write_conflict)
  );

  // operand stage
  logic [127:0] operand_a;
  logic [127:0] operand_b;
  logic [127:0] operand_c;

  pdu_operand u_operand (
    .clk(clk),
    .rst(rst),
    .active(active),
    .load_valid(load_valid),
    .load_dest(load_dest),
    .load_data(load_data),
    .load_write(load_write),
    .load_write_address(load_write_address),
    .load_write_data(load_write_data),
    .read_a_address(read_a_address),
    .read_b_address(read_b_address),
    .read_c_address(read_c_address),
    .r1_valid(r1_valid),
    .r1_use_c(r1_use_c),
    .read_a_data(read_a_data),
    .read_b_data(read_b_data),
    .read_c_data(read_c_data),
    .result_next_write(result_next_write),
    .result_next_dest(e2_dest),
    .result_write(result_write),
    .result_dest(result_dest),
    .result_data(result_data),
    .complete_data(complete_data),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .operand_c(operand_c),
    .invalid_a(invalid_a),
    .invalid_b(invalid_b),
    .invalid_c(invalid_c),
    .zero_b(zero_b),
    .store_issue(store_issue),
    .store_issue_tag(store_issue_tag),
    .read_s_address(read_s_address),
    .read_s_data(read_s_data),
    .store_valid(store_valid),
    .store_tag(store_tag),
    .store_data(store_data)
  );

  // execution units
  logic [127:0] add_result;
  logic [1:0] add_cc;
  logic add_overflow;
  logic [127:0] shift_result;
  logic [1:0] shift_cc;
  logic shift_overflow;
  logic mul_done;
  logic [127:0] mul_result;
  logic [1:0] mul_cc;
  logic [2:0] mul_status;
  logic div_done;
  logic [127:0] div_result;
  logic [1:0] div_cc;
  logic [2:0] div_status;

  pdu_adder u_adder (
    .clk(clk),
    .in_a(operand_a),
    .in_b(operand_b),
    .in_subtract(add_subtract),
    .in_compare(add_compare),
    .out_result(add_result),
    .out_cc(add_cc),
    .out_overflow(add_overflow)
  );

  pdu_shifter u_shifter (
    .clk(clk),
    .in_a(operand_a),
    .in_shift(shift_count),
    .in_round(shift_round),
    .out_result(shift_result),
    .out_cc(shift_cc),
    .out_overflow(shift_overflow)
  );

  pdu_multiplier #(
    .MUL_DIGITS(MUL_DIGITS)
  ) u_mul (
    .clk(clk),
    .rst(rst),
    .start(mul_start),
    .in_high(mul_high),
    .in_a(operand_a),
    .in_b(operand_b),
    .in_release(mul_release),
    .done(mul_done),
    .out_result(mul_result),
    .out_cc(mul_cc),
    .out_status(mul_status)
  );

  pdu_divider u_div (
    .clk(clk),
    .rst(rst),
    .start(div_start),
    .in_remainder(div_remainder),
    .in_a(operand_a),
    .in_b(operand_b),
    .in_c(operand_c),
    .in_release(div_release),
    .done(div_done),
    .out_result(div_result),
    .out_cc(div_cc),
    .out_status(div_status)
  );

  // completion
  pdu_complete u_complete (
    .clk(clk),
    .rst(rst),
    .e2_valid(e2_valid),
    .e2_write(e2_write),
    .e2_add(e2_add),
    .e2_srp(e2_srp),
    .e2_wb_mul(e2_wb_mul),
    .e2_wb_div(e2_wb_div),
    .e2_status(e2_status),
    .e2_dest(e2_dest),
    .e2_tag(e2_tag),
    .add_result(add_result),
    .add_cc(add_cc),
    .add_overflow(add_overflow),
    .shift_result(shift_result),
    .shift_cc(shift_cc),
    .shift_overflow(shift_overflow),
    .mul_result(mul_result),
    .mul_cc(mul_cc),
    .mul_status(mul_status),
    .div_result(div_result),
    .div_cc(div_cc),
    .div_status(div_status),
    .result_next_write(result_next_write),
    .result_valid(result_valid),
    .result_write(result_write),
    .result_dest(result_dest),
    .result_data(result_data),
    .complete_valid(complete_valid),
    .complete_tag(complete_tag),
    .complete_write(complete_write),
    .complete_dest(complete_dest),
    .complete_cc(complete_cc),
    .complete_status(complete_status),
    .complete_data(complete_data)
  );

  assign output_busy = result_valid || complete_valid || store_valid;

  // register port
  pdu_csr u_csr (
    .clk(clk),
    .rst(rst),
    .service_rst_clk(service_rst_clk),
    .service_clk(service_clk),
    .service_rst_sync(service_rst_sync),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .write_conflict(write_conflict),
    .idle(idle),
    .hold_issue(hold_issue)
  );

endmodule
