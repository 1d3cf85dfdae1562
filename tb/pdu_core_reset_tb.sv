`timescale 1ns / 1ps

module pdu_core_reset_tb;

  localparam logic [3:0] OP_CMP = 4'd7;
  localparam logic [3:0] OP_STORE = 4'd8;
  localparam int RESETS = 8;
  localparam int RESET_CYCLES = 6;
  localparam int STORE_DUE = 4;
  localparam int COMPLETE_LIMIT = 12;
  localparam int NONE = -1;

  // ports
  logic clk = 1'b0;
  logic service_clk = 1'b0;
  logic rst_n = 1'b0;
  logic service_rst_n = 1'b0;

  logic issue_valid = 1'b0;
  logic issue_ready;
  logic [3:0] issue_opcode = OP_CMP;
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

  logic store_valid;
  logic [5:0] store_tag;
  logic [127:0] store_data;

  logic complete_valid;
  logic [5:0] complete_tag;
  logic complete_write;
  logic [6:0] complete_dest;
  logic [1:0] complete_cc;
  logic [2:0] complete_status;
  logic [127:0] complete_data;

  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [3:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;

  logic scan_enable = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  pdu dut (
    .clk(clk),
    .rst_n(rst_n),
    .service_clk(service_clk),
    .service_rst_n(service_rst_n),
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
    .load_valid(load_valid),
    .load_dest(load_dest),
    .load_data(load_data),
    .store_valid(store_valid),
    .store_tag(store_tag),
    .store_data(store_data),
    .complete_valid(complete_valid),
    .complete_tag(complete_tag),
    .complete_write(complete_write),
    .complete_dest(complete_dest),
    .complete_cc(complete_cc),
    .complete_status(complete_status),
    .complete_data(complete_data),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks: clk at 937.5 MHz, service_clk at 200 MHz
  initial begin
    forever begin
      #0.5333ns clk = 1'b1;
      #0.5334ns clk = 1'b0;
    end
  end

  initial begin
    #1.37ns;
    forever begin
      service_clk = 1'b1;
      #2.5ns service_clk = 1'b0;
      #2.5ns;
    end
  end

  // edge bookkeeping, from the core's side of the links
  int cycle = 0;
  int reset_low_edge = NONE;
  int reset_high_edge = NONE;
  int accepted_edge [64];
  logic [3:0] accepted_opcode [64];
  int accepted_count = 0;
  int completed_count = 0;
  int dropped_count = 0;
  int checked_resets = 0;
  int ready_in_reset = 0;
  int ready_in_reset_edge = NONE;
  bit running = 1'b0;
  bit transfer_seen = 1'b0;
  bit failed = 1'b0;

  function automatic void fail(input string text);
    if (!failed) $display("BENCH FAIL: %s (edge %0d)", text, cycle);
    failed = 1'b1;
  endfunction

  function automatic string relative(input int edge_number);
    if (reset_high_edge != NONE && edge_number >= reset_high_edge)
      return $sformatf("s + %0d", edge_number - reset_high_edge);
    return $sformatf("r + %0d", edge_number - reset_low_edge);
  endfunction

  // the core side is in reset from edge r + 2 to edge s + 1
  function automatic bit in_reset(input int edge_number);
    if (reset_low_edge == NONE) return 1'b0;
    if (edge_number < reset_low_edge + 2) return 1'b0;
    return reset_high_edge == NONE || edge_number <= reset_high_edge + 1;
  endfunction

  function automatic void finish_operation(input int tag, input logic [3:0] opcode, input string link);
    if (accepted_edge[tag] == NONE) begin
      fail($sformatf("%s for tag %0d, which has no operation outstanding", link, tag));
      return;
    end
    if (accepted_opcode[tag] != opcode) begin
      fail($sformatf("%s for tag %0d, whose operation has opcode %0d", link, tag, accepted_opcode[tag]));
      return;
    end
    if (opcode == OP_STORE && cycle != accepted_edge[tag] + STORE_DUE)
      fail($sformatf("store_valid for the STORE accepted at %0d came at %0d", accepted_edge[tag], cycle));
    if (reset_low_edge != NONE && cycle >= reset_low_edge + 3 && accepted_edge[tag] < reset_low_edge + 3)
      fail($sformatf("%s at %s for an operation accepted at %s, before the reset", link, relative(cycle),
                     relative(accepted_edge[tag])));
    accepted_edge[tag] = NONE;
    completed_count++;
  endfunction

  // every edge: the link's transfer, the reset rules and the results
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n && reset_low_edge == NONE) reset_low_edge = cycle;
    if (rst_n && reset_low_edge != NONE && reset_high_edge == NONE) reset_high_edge = cycle;

    if (issue_ready === 1'bx) fail("issue_ready unknown");
    if (issue_ready && in_reset(cycle)) begin
      fail($sformatf("issue_ready high at edge %s, while the core side is in reset", relative(cycle)));
      if (ready_in_reset_edge != reset_low_edge) ready_in_reset++;
      ready_in_reset_edge = reset_low_edge;
    end
    if (reset_high_edge != NONE && cycle == reset_high_edge + 2 && issue_ready)
      fail("issue_ready high at edge s + 2");
    if (reset_high_edge != NONE && cycle == reset_high_edge + 3) begin
      if (!issue_ready) fail("issue_ready low at edge s + 3");
      checked_resets++;
    end

    if (running && complete_valid) finish_operation(int'(complete_tag), OP_CMP, "complete_valid");
    if (running && store_valid) finish_operation(int'(store_tag), OP_STORE, "store_valid");

    // operations still outstanding when the reset is seen are dropped
    if (reset_low_edge != NONE && cycle == reset_low_edge + 3)
      for (int tag = 0; tag < 64; tag++)
        if (accepted_edge[tag] != NONE) begin
          accepted_edge[tag] = NONE;
          dropped_count++;
        end

    for (int tag = 0; tag < 64; tag++)
      if (accepted_edge[tag] != NONE && cycle > accepted_edge[tag] + COMPLETE_LIMIT)
        fail($sformatf("the operation with tag %0d accepted at %s never finished", tag,
                       relative(accepted_edge[tag])));

    if (issue_ready === 1'b1) running = 1'b1;
    transfer_seen = issue_valid && issue_ready;
    if (transfer_seen) begin
      if (accepted_edge[issue_tag] != NONE) fail($sformatf("tag %0d accepted again while outstanding", issue_tag));
      accepted_edge[issue_tag] = cycle;
      accepted_opcode[issue_tag] = issue_opcode;
      accepted_count++;
    end
  end

  // the offer changes only after a transfer, as a core holds it until taken
  logic [5:0] next_tag = '0;
  int pattern = 0;

  initial begin
    forever begin
      @(posedge clk);
      #0.1ns;
      if (transfer_seen) begin
        next_tag = next_tag + 6'd1;
        issue_tag = next_tag;
        issue_opcode = (pattern == 0 ? next_tag[0] : next_tag[1]) ? OP_STORE : OP_CMP;
        issue_src_a = 7'(next_tag);
        issue_src_b = 7'(next_tag + 6'd5);
        issue_dest = 7'(next_tag + 6'd9);
      end
    end
  end

  task automatic next_edge();
    @(posedge clk);
    #0.2ns;
  endtask

  // rst_n falls and rises at an offset from the edge before, in ps
  task automatic core_reset(input int fall_ps, input int rise_ps);
    @(posedge clk);
    #(fall_ps * 1ps);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) next_edge();
    #(rise_ps * 1ps);
    rst_n = 1'b1;
  endtask

  int offsets [RESETS] = '{50, 1000, 300, 700, 10, 533, 900, 150};

  initial begin
    for (int tag = 0; tag < 64; tag++) accepted_edge[tag] = NONE;
    repeat (8) @(posedge clk);
    service_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #0.1ns;
    rst_n = 1'b1;
    issue_valid = 1'b1;

    for (int round = 0; round < RESETS; round++) begin
      pattern = round % 2;
      repeat (30 + round) next_edge();
      if (!issue_ready) fail("issue_ready low before the reset, with nothing in flight");
      reset_low_edge = NONE;
      reset_high_edge = NONE;
      core_reset(offsets[round], offsets[(round + 3) % RESETS] / 2);
      while (reset_high_edge == NONE || cycle <= reset_high_edge + 3 + COMPLETE_LIMIT) next_edge();
    end

    issue_valid = 1'b0;
    repeat (COMPLETE_LIMIT + 2) @(posedge clk);
    // the power-on reset is checked as well
    if (checked_resets != RESETS + 1) fail($sformatf("%0d of %0d resets checked", checked_resets, RESETS + 1));
    $display("core resets %0d, with issue_ready high in reset %0d, operations accepted %0d, finished %0d, dropped %0d",
             checked_resets, ready_in_reset, accepted_count, completed_count, dropped_count);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
