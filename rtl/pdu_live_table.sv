module pdu_live_table (
  input  logic clk,
  input  logic result_write,
  input  logic [6:0] result_address,
  input  logic load_write,
  input  logic [6:0] load_address,
  input  logic [6:0] read_a_address,
  input  logic [6:0] read_b_address,
  input  logic [6:0] read_c_address,
  input  logic [6:0] read_s_address,
  output logic read_a_load,
  output logic read_b_load,
  output logic read_c_load,
  output logic read_s_load,
  output logic write_conflict
);

  // one bit per register, set when the load bank holds the newest value
  logic [127:0] load_newest;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 128; entry++) begin
      if (load_write && load_address == 7'(entry)) begin
        load_newest[entry] <= 1'b1;
      end else if (result_write && result_address == 7'(entry)) begin
        load_newest[entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_a_load <= load_newest[read_a_address];
    read_b_load <= load_newest[read_b_address];
    read_c_load <= load_newest[read_c_address];
    read_s_load <= load_newest[read_s_address];
  end

  assign write_conflict = load_write && result_write && load_address == result_address;

endmodule
