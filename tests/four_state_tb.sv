`timescale 1ns/1ps
module four_state_tb;
  localparam int CHECKED_EDGES = 400;
  localparam int RESET_EDGES = 40;

  logic clk = 1'b0;
  logic service_clk = 1'b0;
  logic rst_n = 1'b0;
  logic service_rst_n = 1'b0;

  logic issue_valid = 1'b0;
  logic [3:0] issue_opcode = '0;
  logic [6:0] issue_src_a = '0;
  logic [6:0] issue_src_b = '0;
  logic [6:0] issue_src_c = '0;
  logic issue_use_c = 1'b0;
  logic [6:0] issue_dest = '0;
  logic [5:0] issue_tag = '0;
  logic [5:0] issue_shift = '0;
  logic [3:0] issue_round = '0;
  logic load_valid = 1'b0;
  logic [6:0] load_dest = '0;
  logic [127:0] load_data = '0;
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [3:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic scan_enable = 1'b0;
  logic [7:0] scan_in = '0;

  wire issue_ready;
  wire store_valid;
  wire [5:0] store_tag;
  wire [127:0] store_data;
  wire complete_valid;
  wire [5:0] complete_tag;
  wire complete_write;
  wire [6:0] complete_dest;
  wire [1:0] complete_cc;
  wire [2:0] complete_status;
  wire [127:0] complete_data;
  wire csr_ack;
  wire [31:0] csr_rdata;
  wire [7:0] scan_out;

  pdu dut (.*);

  always #0.5333 clk = ~clk;
  always #2.5 service_clk = ~service_clk;

  // checks at the falling edges, where each output holds the value that the
  // next rising edge samples
  localparam int SIGNALS = 13;
  logic checking = 1'b0;
  int unknowns [SIGNALS];
  int clk_checks = 0;
  int service_checks = 0;
  int completions = 0;
  int stores = 0;

  function automatic string signal_name(input int index);
    case (index)
      0: return "issue_ready";
      1: return "store_valid";
      2: return "complete_valid";
      3: return "complete_write";
      4: return "csr_ack";
      default: return $sformatf("scan_out[%0d]", index - 5);
    endcase
  endfunction

  task automatic expect_known(input int index, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknowns[index] == 0) begin
        $display("UNKNOWN %s is %b at %0.3f ns", signal_name(index), value, $realtime);
      end
      unknowns[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      expect_known(0, issue_ready);
      expect_known(1, store_valid);
      expect_known(2, complete_valid);
      expect_known(3, complete_write);
      expect_known(4, csr_ack);
      for (int chain = 0; chain < 8; chain++) begin
        expect_known(5 + chain, scan_out[chain]);
      end
      clk_checks++;
      completions += (complete_valid === 1'b1);
      stores += (store_valid === 1'b1);
    end
  end

  always @(negedge service_clk) begin
    if (checking) begin
      expect_known(4, csr_ack);
      service_checks++;
    end
  end

  function automatic int unknown_total();
    int total = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknowns[index] != 0) begin
        $display("UNKNOWN %s at %0d checked edges", signal_name(index), unknowns[index]);
      end
      total += unknowns[index];
    end
    return total;
  endfunction

  // stimulus
  task automatic next_edge();
    @(posedge clk);
    #0.1;
  endtask

  function automatic logic [127:0] packed_value(input longint magnitude, input logic minus);
    logic [127:0] value = '0;
    for (int digit = 0; digit < 18; digit++) begin
      value[4 * digit + 4 +: 4] = 4'(magnitude % 10);
      magnitude = magnitude / 10;
    end
    value[3:0] = minus ? 4'hD : 4'hC;
    return value;
  endfunction

  task automatic load(input int register, input logic [127:0] value);
    load_valid = 1'b1;
    load_dest = 7'(register);
    load_data = value;
    next_edge();
    load_valid = 1'b0;
  endtask

  int refused = 0;

  task automatic issue(input logic [3:0] opcode, input int a, input int b, input int dest, input int tag);
    logic accepted;
    issue_valid = 1'b1;
    issue_opcode = opcode;
    issue_src_a = 7'(a);
    issue_src_b = 7'(b);
    issue_dest = 7'(dest);
    issue_tag = 6'(tag);
    issue_shift = 6'h3e;
    issue_round = 4'd5;
    for (int attempt = 0; attempt < 100; attempt++) begin
      @(negedge clk);
      accepted = issue_ready;
      next_edge();
      if (accepted === 1'b1) begin
        break;
      end
    end
    issue_valid = 1'b0;
    if (accepted !== 1'b1) begin
      refused++;
    end
  endtask

  task automatic register_access(input logic write, input logic [3:0] address, input logic [31:0] data);
    @(posedge service_clk);
    #0.1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    wait (csr_ack === 1'b1);
    @(posedge service_clk);
    #0.1;
    csr_req = 1'b0;
    wait (csr_ack === 1'b0);
  endtask

  int expected_completions = 0;
  int expected_stores = 0;

  initial begin
    repeat (RESET_EDGES) next_edge();
    rst_n = 1'b1;
    service_rst_n = 1'b1;
    checking = 1'b1;

    fork
      begin
        for (int edge_count = 0; edge_count < 20 && issue_ready !== 1'b1; edge_count++) begin
          next_edge();
        end
        next_edge();
        load(1, packed_value(123456789, 1'b0));
        load(2, packed_value(987, 1'b1));
        load(3, packed_value(42, 1'b0));
        load(4, packed_value(0, 1'b0));
        load(5, {{31{4'hA}}, 4'hC});
        next_edge();
        issue(pdu_pkg::OP_ADD, 1, 2, 10, 1);
        issue(pdu_pkg::OP_SUB, 1, 3, 11, 2);
        issue(pdu_pkg::OP_MUL, 1, 3, 12, 3);
        issue(pdu_pkg::OP_DIV, 1, 3, 13, 4);
        issue(pdu_pkg::OP_DIV, 1, 4, 14, 5);
        issue(pdu_pkg::OP_SRP, 1, 1, 15, 6);
        issue(pdu_pkg::OP_CMP, 1, 2, 16, 7);
        issue(pdu_pkg::OP_ADD, 5, 1, 17, 8);
        issue(4'd12, 1, 1, 18, 9);
        issue(pdu_pkg::OP_MULH, 2, 1, 19, 10);
        expected_completions = 10;
        repeat (120) next_edge();
        issue(pdu_pkg::OP_STORE, 10, 10, 0, 11);
        issue(pdu_pkg::OP_STORE, 13, 13, 0, 12);
        expected_stores = 2;
      end
      begin
        register_access(1'b0, pdu_pkg::CSR_STATUS, '0);
        register_access(1'b1, pdu_pkg::CSR_STATUS, 32'h1);
        register_access(1'b1, pdu_pkg::CSR_CONTROL, 32'h0);
        register_access(1'b0, pdu_pkg::CSR_CONTROL, '0);
      end
    join

    while (clk_checks < CHECKED_EDGES) next_edge();
    checking = 1'b0;
    $display("%0d clk edges and %0d service_clk edges checked, %0d operations refused, %0d completions of %0d, %0d stores of %0d",
             clk_checks, service_checks, refused, completions, expected_completions, stores, expected_stores);
    if (unknown_total() == 0 && refused == 0 && completions == expected_completions && stores == expected_stores) begin
      $display("four-state check PASS");
    end else begin
      $display("four-state check FAIL");
    end
    $finish;
  end

  initial begin
    #5000;
    void'(unknown_total());
    $display("four-state check FAIL: time-out");
    $finish;
  end
endmodule
