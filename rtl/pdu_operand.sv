module pdu_operand (
  input  logic clk,
  input  logic rst,
  input  logic active,

  input  logic load_valid,
  input  logic [6:0] load_dest,
  input  logic [127:0] load_data,
  output logic load_write,
  output logic [6:0] load_write_address,
  output logic [127:0] load_write_data,

  input  logic [6:0] read_a_address,
  input  logic [6:0] read_b_address,
  input  logic [6:0] read_c_address,
  input  logic r1_valid,
  input  logic r1_use_c,
  input  logic [127:0] read_a_data,
  input  logic [127:0] read_b_data,
  input  logic [127:0] read_c_data,

  input  logic result_next_write,
  input  logic [6:0] result_next_dest,
  input  logic result_write,
  input  logic [6:0] result_dest,
  input  logic [127:0] result_data,
  input  logic [127:0] complete_data,

  output logic [127:0] operand_a,
  output logic [127:0] operand_b,
  output logic [127:0] operand_c,
  output logic invalid_a,
  output logic invalid_b,
  output logic invalid_c,
  output logic zero_b,

  input  logic store_issue,
  input  logic [5:0] store_issue_tag,
  input  logic [6:0] read_s_address,
  input  logic [127:0] read_s_data,
  output logic store_valid,
  output logic [5:0] store_tag,
  output logic [127:0] store_data
);

  function automatic logic invalid_field(input logic [127:0] value);
    logic invalid;
    invalid = !(value[3] && (value[2] || value[1]));
    for (int digit = 1; digit < 32; digit++) begin
      invalid |= value[4*digit+3] && (value[4*digit+2] || value[4*digit+1]);
    end
    return invalid;
  endfunction

  // load register
  logic load_valid_port;
  logic load_open;
  logic [6:0] load_dest_port;
  logic [127:0] load_data_port;

  always_ff @(posedge clk) begin
    load_valid_port <= load_valid;
    load_dest_port <= load_dest;
    load_data_port <= load_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_open <= 1'b0;
    end else begin
      load_open <= active;
    end
  end

  assign load_write = load_valid_port && load_open;
  assign load_write_address = load_dest_port;
  assign load_write_data = load_data_port;

  // load write stage
  logic [127:0] load_stage_data;

  always_ff @(posedge clk) begin
    if (load_write) begin
      load_stage_data <= load_data_port;
    end
  end

  // bypass, selected in R1 by register numbers compared in the I stage
  logic [6:0] source [3];
  logic [127:0] macro_data [3];
  logic [127:0] selected [3];
  logic [127:0] operand [3];
  logic [2:0] invalid;

  assign source[0] = read_a_address;
  assign source[1] = read_b_address;
  assign source[2] = read_c_address;
  assign macro_data[0] = read_a_data;
  assign macro_data[1] = read_b_data;
  assign macro_data[2] = read_c_data;

  for (genvar port = 0; port < 3; port++) begin : g_port
    logic hit_result;
    logic hit_load;
    logic hit_complete;
    logic take_result;
    logic take_load;
    logic take_complete;
    logic take_macro;

    // what the result register, load write stage and completion register will hold in R1
    assign hit_result = result_next_write && result_next_dest == source[port];
    assign hit_load = load_write && load_dest_port == source[port];
    assign hit_complete = result_write && result_dest == source[port];

    always_ff @(posedge clk) begin
      take_result <= hit_result;
      take_load <= !hit_result && hit_load;
      take_complete <= !hit_result && !hit_load && hit_complete;
      take_macro <= !hit_result && !hit_load && !hit_complete;
    end

    assign selected[port] = ({128{take_result}} & result_data) | ({128{take_load}} & load_stage_data) | ({128{take_complete}} & complete_data) | ({128{take_macro}} & macro_data[port]);

    always_ff @(posedge clk) begin
      if (r1_valid) begin
        operand[port] <= selected[port];
        invalid[port] <= invalid_field(selected[port]);
      end
    end
  end

  // operand registers
  logic b_digits_zero;
  logic c_used;

  always_ff @(posedge clk) begin
    if (r1_valid) begin
      b_digits_zero <= selected[1][127:4] == '0;
      c_used <= r1_use_c;
    end
  end

  assign operand_a = operand[0];
  assign operand_b = operand[1];
  assign operand_c = c_used ? operand[2] : '0;
  assign invalid_a = invalid[0];
  assign invalid_b = invalid[1];
  assign invalid_c = invalid[2];
  assign zero_b = b_digits_zero;

  // store bypass
  // the store read captures its address at the edge that writes the result
  // register into the macros, and the macro returns the old data, so that
  // result is taken from the completion register instead
  logic store_take_complete;

  always_ff @(posedge clk) begin
    store_take_complete <= result_write && result_dest == read_s_address;
  end

  // store register
  always_ff @(posedge clk) begin
    if (rst) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= store_issue;
    end
  end

  always_ff @(posedge clk) begin
    store_tag <= store_issue_tag;
    if (store_issue) begin
      store_data <= store_take_complete ? complete_data : read_s_data;
    end
  end

endmodule
