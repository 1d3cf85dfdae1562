module pdu_regfile (
  input  logic clk,
  input  logic read_a_enable,
  input  logic [6:0] read_a_address,
  output logic [127:0] read_a_data,
  input  logic read_b_enable,
  input  logic [6:0] read_b_address,
  output logic [127:0] read_b_data,
  input  logic read_c_enable,
  input  logic [6:0] read_c_address,
  output logic [127:0] read_c_data,
  input  logic read_s_enable,
  input  logic [6:0] read_s_address,
  output logic [127:0] read_s_data,
  input  logic result_write,
  input  logic [6:0] result_address,
  input  logic [127:0] result_data,
  input  logic load_write,
  input  logic [6:0] load_address,
  input  logic [127:0] load_data,
  output logic write_conflict
);

  logic [63:0] s_r_h_data;
  logic [63:0] s_r_l_data;
  logic [63:0] s_l_h_data;
  logic [63:0] s_l_l_data;
  logic [63:0] c_r_h_data;
  logic [63:0] c_r_l_data;
  logic [63:0] c_l_h_data;
  logic [63:0] c_l_l_data;
  logic [63:0] a_r_h_data;
  logic [63:0] a_r_l_data;
  logic [63:0] a_l_h_data;
  logic [63:0] a_l_l_data;
  logic [63:0] b_r_h_data;
  logic [63:0] b_r_l_data;
  logic [63:0] b_l_h_data;
  logic [63:0] b_l_l_data;
  logic a_load;
  logic b_load;
  logic c_load;
  logic s_load;

  // store read copy
  pdu_sram_128x64 s_r_h (
    .clk(clk),
    .read_enable(read_s_enable),
    .read_address(read_s_address),
    .read_data(s_r_h_data),
    .write_enable(result_write),
    .write_address(result_address),
    .write_data(result_data[127:64])
  );

  pdu_sram_128x64 s_r_l (
    .clk(clk),
    .read_enable(read_s_enable),
    .read_address(read_s_address),
    .read_data(s_r_l_data),
    .write_enable(result_write),
    .write_address(result_address),
    .write_data(result_data[63:0])
  );

  pdu_sram_128x64 s_l_h (
    .clk(clk),
    .read_enable(read_s_enable),
    .read_address(read_s_address),
    .read_data(s_l_h_data),
    .write_enable(load_write),
    .write_address(load_address),
    .write_data(load_data[127:64])
  );

  pdu_sram_128x64 s_l_l (
    .clk(clk),
    .read_enable(read_s_enable),
    .read_address(read_s_address),
    .read_data(s_l_l_data),
    .write_enable(load_write),
    .write_address(load_address),
    .write_data(load_data[63:0])
  );

  // operand c copy
  pdu_sram_128x64 c_r_h (
    .clk(clk),
    .read_enable(read_c_enable),
    .read_address(read_c_address),
    .read_data(c_r_h_data),
    .write_enable(result_write),
    .write_address(result_address),
    .write_data(result_data[127:64])
  );

  pdu_sram_128x64 c_r_l (
    .clk(clk),
    .read_enable(read_c_enable),
    .read_address(read_c_address),
    .read_data(c_r_l_data),
    .write_enable(result_write),
    .write_address(result_address),
    .write_data(result_data[63:0])
  );

  pdu_sram_128x64 c_l_h (
    .clk(clk),
    .read_enable(read_c_enable),
    .read_address(read_c_address),
    .read_data(c_l_h_data),
    .write_enable(load_write),
    .write_address(load_address),
    .write_data(load_data[127:64])
  );

  pdu_sram_128x64 c_l_l (
    .clk(clk),
    .read_enable(read_c_enable),
    .read_address(read_c_address),
    .read_data(c_l_l_data),
    .write_enable(load_write),
    .write_address(load_address),
    .write_data(load_data[63:0])
  );

  // operand a copy
  pdu_sram_128x64 a_r_h (
    .clk(clk),
    .read_enable(read_a_enable),
    .read_address(read_a_address),
    .read_data(a_r_h_data),
    .write_enable(result_write),
    .write_address(result_address),
    .write_data(result_data[127:64])
  );

  pdu_sram_128x64 a_r_l (
    .clk(clk),
    .read_enable(read_a_enable),
    .read_address(read_a_address),
    .read_data(a_r_l_data),
    .write_enable(result_write),
    .write_address(result_address),
    .write_data(result_data[63:0])
  );

  pdu_sram_128x64 a_l_h (
    .clk(clk),
    .read_enable(read_a_enable),
    .read_address(read_a_address),
    .read_data(a_l_h_data),
    .write_enable(load_write),
    .write_address(load_address),
    .write_data(load_data[127:64])
  );

  pdu_sram_128x64 a_l_l (
    .clk(clk),
    .read_enable(read_a_enable),
    .read_address(read_a_address),
    .read_data(a_l_l_data),
    .write_enable(load_write),
    .write_address(load_address),
    .write_data(load_data[63:0])
  );

  // operand b copy
  pdu_sram_128x64 b_r_h (
    .clk(clk),
    .read_enable(read_b_enable),
    .read_address(read_b_address),
    .read_data(b_r_h_data),
    .write_enable(result_write),
    .write_address(result_address),
    .write_data(result_data[127:64])
  );

  pdu_sram_128x64 b_r_l (
    .clk(clk),
    .read_enable(read_b_enable),
    .read_address(read_b_address),
    .read_data(b_r_l_data),
    .write_enable(result_write),
    .write_address(result_address),
    .write_data(result_data[63:0])
  );

  pdu_sram_128x64 b_l_h (
    .clk(clk),
    .read_enable(read_b_enable),
    .read_address(read_b_address),
    .read_data(b_l_h_data),
    .write_enable(load_write),
    .write_address(load_address),
    .write_data(load_data[127:64])
  );

  pdu_sram_128x64 b_l_l (
    .clk(clk),
    .read_enable(read_b_enable),
    .read_address(read_b_address),
    .read_data(b_l_l_data),
    .write_enable(load_write),
    .write_address(load_address),
    .write_data(load_data[63:0])
  );

  pdu_live_table u_live_table (
    .clk(clk),
    .result_write(result_write),
    .result_address(result_address),
    .load_write(load_write),
    .load_address(load_address),
    .read_a_address(read_a_address),
    .read_b_address(read_b_address),
    .read_c_address(read_c_address),
    .read_s_address(read_s_address),
    .read_a_load(a_load),
    .read_b_load(b_load),
    .read_c_load(c_load),
    .read_s_load(s_load),
    .write_conflict(write_conflict)
  );

  // live-value select
  assign read_a_data = a_load ? {a_l_h_data, a_l_l_data} : {a_r_h_data, a_r_l_data};
  assign read_b_data = b_load ? {b_l_h_data, b_l_l_data} : {b_r_h_data, b_r_l_data};
  assign read_c_data = c_load ? {c_l_h_data, c_l_l_data} : {c_r_h_data, c_r_l_data};
  assign read_s_data = s_load ? {s_l_h_data, s_l_l_data} : {s_r_h_data, s_r_l_data};

endmodule
