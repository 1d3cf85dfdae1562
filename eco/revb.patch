Revision B: an exact zero sum takes the plus sign, and CONTROL bit 1 sends DIV and REM to millicode.

diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -65,7 +65,7 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases/ops.hex"
+      "tests/cases/ops_revb.hex"
     ],
     "seconds": 10,
     "timescale": "1ns/1ps",
@@ -80,7 +80,8 @@
       "+test=reset_service",
       "+test=csr",
       "+test=exceptions",
-      "+test=reset_port"
+      "+test=reset_port",
+      "+test=millicode"
     ]
   },
   "spec": "doc/plan.rst",
diff -ru a/rtl/pdu.sv b/rtl/pdu.sv
--- a/rtl/pdu.sv
+++ b/rtl/pdu.sv
@@ -74,6 +74,7 @@
 
   // issue and sequencer
   logic hold_issue;
+  logic divide_millicode;
   logic active;
   logic read_a_enable;
   logic [6:0] read_a_address;
@@ -121,6 +122,7 @@
     .clk(clk),
     .rst(rst),
     .hold_issue(hold_issue),
+    .divide_millicode(divide_millicode),
     .issue_valid(issue_valid),
     .issue_ready(issue_ready),
     .issue_opcode(issue_opcode),
@@ -379,7 +381,8 @@
     .csr_rdata(csr_rdata),
     .write_conflict(write_conflict),
     .idle(idle),
-    .hold_issue(hold_issue)
+    .hold_issue(hold_issue),
+    .divide_millicode(divide_millicode)
   );
 
 endmodule
diff -ru a/rtl/pdu_adder.sv b/rtl/pdu_adder.sv
--- a/rtl/pdu_adder.sv
+++ b/rtl/pdu_adder.sv
@@ -127,9 +127,8 @@
   end
 
   // sign select
-  // an exact zero takes the sign of a here, and revision B will gate minus_a_e2
-  // with the inverted zero_e2, so both registers must stay one gate from the result
-  assign result_minus = zero_e2 ? minus_a_e2 : minus_sum_e2;
+  // an exact zero takes the plus sign
+  assign result_minus = zero_e2 ? 1'b0 : minus_sum_e2;
 
   assign out_result = {magnitude, pdu_pkg::SIGN_PLUS[3:1], result_minus};
   assign out_cc = cc_e2;
diff -ru a/rtl/pdu_csr.sv b/rtl/pdu_csr.sv
--- a/rtl/pdu_csr.sv
+++ b/rtl/pdu_csr.sv
@@ -16,7 +16,8 @@
 
   input  logic write_conflict,
   input  logic idle,
-  output logic hold_issue
+  output logic hold_issue,
+  output logic divide_millicode
 );
 
   // service reset, stretched so that the clk side is idle before a new request
@@ -53,8 +54,6 @@
   logic access_write;
   logic [3:0] access_address;
 
-  // bit 1 is the next revision's CONTROL bit, which a metal change connects,
-  // so its flop is kept although nothing reads it in this revision
   (* keep *) logic [1:0] access_data;
 
   always_ff @(posedge service_clk) begin
@@ -110,10 +109,12 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       hold_issue <= 1'b0;
+      divide_millicode <= 1'b0;
       conflict_seen <= 1'b0;
     end else begin
       if (write_control) begin
         hold_issue <= access_data[0];
+        divide_millicode <= access_data[1];
       end
       if (write_conflict) begin
         conflict_seen <= 1'b1;
@@ -127,6 +128,7 @@
     read_value = '0;
     if (access_address == CSR_CONTROL) begin
       read_value[0] = hold_issue;
+      read_value[1] = divide_millicode;
     end
     if (access_address == CSR_STATUS) begin
       read_value[0] = conflict_seen;
diff -ru a/rtl/pdu_issue.sv b/rtl/pdu_issue.sv
--- a/rtl/pdu_issue.sv
+++ b/rtl/pdu_issue.sv
@@ -8,6 +8,7 @@
   input  logic clk,
   input  logic rst,
   input  logic hold_issue,
+  input  logic divide_millicode,
 
   input  logic issue_valid,
   output logic issue_ready,
@@ -560,7 +561,7 @@
 
   assign data_exception = (r2_reads_a && invalid_a) || (r2_reads_b && invalid_b) || (r2_reads_c && invalid_c);
   assign mul_start = r2_valid && r2_mul && !data_exception;
-  assign div_start = r2_valid && r2_div && !data_exception && !zero_b;
+  assign div_start = r2_valid && r2_div && !data_exception && !zero_b && !divide_millicode;
   assign mul_high = r2_alternate;
   assign div_remainder = r2_alternate;
   assign short_complete = r2_valid && !r2_store && !mul_start && !div_start;
@@ -570,6 +571,8 @@
       short_status = ST_OPERATION;
     end else if (data_exception) begin
       short_status = ST_DATA;
+    end else if (r2_div && divide_millicode) begin
+      short_status = ST_MILLICODE;
     end else if (r2_div) begin
       short_status = ST_DIVIDE;
     end else begin
diff -ru a/tb/pdu_tb.sv b/tb/pdu_tb.sv
--- a/tb/pdu_tb.sv
+++ b/tb/pdu_tb.sv
@@ -15,6 +15,7 @@
   localparam logic [2:0] ST_DIVIDE = 3'd2;
   localparam logic [2:0] ST_OVERFLOW = 3'd3;
   localparam logic [2:0] ST_OPERATION = 3'd4;
+  localparam logic [2:0] ST_MILLICODE = 3'd5;
 
   localparam logic [3:0] CSR_CONTROL = 4'h0;
   localparam logic [3:0] CSR_STATUS = 4'h1;
@@ -264,6 +265,39 @@
   bit hold_may_be_set = 1'b0;
   bit csr_holdoff_check = 1'b0;
   int moving_pins_offset = -1;
+  bit millicode_is_set = 1'b0;
+  bit millicode_changing = 1'b0;
+
+  // CONTROL bit 1 in mid-traffic: the window edge and value of every CONTROL write, and the clk edge before its
+  // csr_ack was seen
+  bit millicode_timing = 1'b0;
+  bit millicode_first = 1'b0;
+  int window_edge [256];
+  bit window_value [256];
+  int window_ack [256];
+  int window_count = 0;
+  bit window_armed = 1'b0;
+  longint window_time_ps = 0;
+  bit window_next_value = 1'b0;
+  int request_edges = 0;
+  longint clk_edge_ps = 0;
+  longint clk_period_ps = 1;
+  longint service_edge_ps = 0;
+  longint service_period_ps = 5000;
+  longint window_forecast_ps = 0;
+  bit window_untracked = 1'b0;
+
+  // divides that may complete either way while CONTROL bit 1 changes
+  bit pend_either [64];
+  outcome_t pend_millicode [64];
+  word_t pend_old_value [64];
+  bit pend_old_defined [64];
+  int pend_old_visible [64][2];
+
+  // timing cases met, by case and by direction (0 set, 1 clear)
+  localparam int TIMING_CASES = 6;
+  int timing_seen [TIMING_CASES][2];
+  int window_new [2];
 
   // statistics
   int accepted_count = 0;
@@ -363,7 +397,8 @@
     endfunction
 
     static function outcome_t reference(input logic [3:0] opcode, input logic use_c, input logic [5:0] shift,
-                                        input logic [3:0] round, input word_t a, input word_t b, input word_t c);
+                                        input logic [3:0] round, input word_t a, input word_t b, input word_t c,
+                                        input bit millicode);
       outcome_t result;
       wide_t ma;
       wide_t mb;
@@ -392,6 +427,10 @@
         result.status = ST_DATA;
         return result;
       end
+      if (millicode && (opcode == OP_DIV || opcode == OP_REM)) begin
+        result.status = ST_MILLICODE;
+        return result;
+      end
 
       ma = magnitude(a);
       mb = magnitude(b);
@@ -412,7 +451,9 @@
             sum = mb - ma;
             exact_minus = b_minus;
           end
-          result = finish_result(sum % TEN_31, sum >= TEN_31, exact_minus, a_minus);
+
+          // an exact zero sum is plus, whatever the sign of a
+          result = finish_result(sum % TEN_31, sum >= TEN_31, exact_minus, 1'b0);
         end
         OP_MUL, OP_MULH: begin
           product = ma * mb;
@@ -715,6 +756,7 @@
         purged = 1'b0;
         hold_is_set = 1'b0;
         hold_may_be_set = 1'b0;
+        millicode_is_set = 1'b0;
       end
     end else if (reset_phase == 1) begin
       reset_phase = 2;
@@ -726,6 +768,95 @@
       fail({"issue_ready not high three edges after rst_n was sampled high", ready_hint()});
   endfunction
 
+  // CONTROL bit 1 as a divide with start slot s reads it, and whether s is the window edge of a write that
+  // changes it, where either value may be read
+  function automatic bit millicode_at(input int start, output bit either);
+    bit value;
+    value = millicode_first;
+    either = 1'b0;
+    for (int k = 0; k < window_count; k++) begin
+      if (window_edge[k] < start) value = window_value[k];
+      else if (window_edge[k] == start && window_value[k] != value) either = 1'b1;
+    end
+    return value;
+  endfunction
+
+  // a divide sent to millicode, or stopped by a zero divisor, completes 7 edges after its start slot. One that runs
+  // completes 70 edges after it, or 71 when the multiplier took the write-back slot before it.
+  function automatic void check_millicode_timing(input int tag, input outcome_t chosen);
+    bit millicode;
+    bit value;
+    bit either;
+    bit allowed;
+    string taken;
+    int starts [2];
+    int start;
+    int issued;
+    millicode = chosen.status == ST_MILLICODE;
+    issued = pend_issue[tag];
+    starts[0] = chosen.early ? cycle - 7 : cycle - 70;
+    starts[1] = !chosen.early && last_writeback[0] == cycle - 1 ? cycle - 71 : starts[0];
+    if (starts[1] < issued) fail($sformatf("tag %0d opcode %0d accepted at %0d ran the divider and completed at %0d",
+                                           tag, pend_opcode[tag], issued, cycle));
+    allowed = 1'b0;
+    start = starts[0];
+    for (int k = 0; k < 2; k++) begin
+      value = millicode_at(starts[k], either);
+      if (value == millicode || either) begin
+        allowed = 1'b1;
+        start = starts[k];
+      end
+    end
+    taken = "used the divider";
+    if (millicode) taken = "went to millicode";
+    if (!allowed)
+      fail({$sformatf("tag %0d opcode %0d accepted at %0d, started at %0d, %s,", tag, pend_opcode[tag], issued, start,
+                      taken),
+            $sformatf(" but CONTROL bit 1 read %0d there (last window edge %0d)", !millicode,
+                      last_window_before(start))});
+
+    // nothing written: the destination keeps its old value
+    if (millicode) begin
+      reg_value[pend_dest[tag]] = pend_old_value[tag];
+      reg_defined[pend_dest[tag]] = pend_old_defined[tag];
+      reg_vis_operand[pend_dest[tag]] = pend_old_visible[tag][0];
+      reg_vis_store[pend_dest[tag]] = pend_old_visible[tag][1];
+    end
+    count_timing_cases(start, issued, millicode, !chosen.early);
+  endfunction
+
+  function automatic int last_window_before(input int start);
+    int edge_found;
+    edge_found = -1;
+    for (int k = 0; k < window_count; k++) if (window_edge[k] <= start + 3) edge_found = window_edge[k];
+    return edge_found;
+  endfunction
+
+  // cases: 0 accepted just before the window edge, 1 queued across it, 2 started just before it, 3 running in the
+  // divider across the write, 4 started at the window edge, 5 accepted just after csr_ack
+  function automatic void count_timing_cases(input int start, input int issued, input bit millicode, input bit ran);
+    bit previous;
+    int window;
+    int direction;
+    previous = millicode_first;
+    for (int k = 0; k < window_count; k++) begin
+      window = window_edge[k];
+      direction = window_value[k] ? 0 : 1;
+      if (window_value[k] != previous) begin
+        if (start == issued && issued >= window - 8 && issued < window) timing_seen[0][direction]++;
+        if (issued < window && start > window) timing_seen[1][direction]++;
+        if (ran && start >= window - 8 && start < window) timing_seen[2][direction]++;
+        if (ran && start < window - 8 && start + 70 > window + 3) timing_seen[3][direction]++;
+        if (start == window) begin
+          timing_seen[4][direction]++;
+          if (millicode == window_value[k]) window_new[direction]++;
+        end
+        if (issued > window_ack[k] && issued <= window_ack[k] + 24) timing_seen[5][direction]++;
+      end
+      previous = window_value[k];
+    end
+  endfunction
+
   function automatic void check_completion();
     int tag;
     outcome_t expected;
@@ -738,6 +869,7 @@
     if (pend_store[tag]) fail($sformatf("completion of tag %0d, which is a STORE", tag));
     transfer_complete(tag);
     expected = pend_expect[tag];
+    if (pend_either[tag] && complete_status === ST_MILLICODE) expected = pend_millicode[tag];
     latency = cycle - pend_issue[tag];
     if (complete_dest !== pend_dest[tag] || complete_write !== expected.write || complete_cc !== expected.cc ||
         complete_status !== expected.status || (expected.write && complete_data !== expected.data))
@@ -770,6 +902,7 @@
       reg_vis_operand[pend_dest[tag]] = cycle;
       reg_vis_store[pend_dest[tag]] = cycle;
     end
+    if (pend_either[tag]) check_millicode_timing(tag, expected);
     if (expected.status != ST_NONE && expected.status != ST_OVERFLOW) exception_count++;
     done_edge[tag] = cycle;
     for (int k = 0; k < watch_count; k++)
@@ -903,6 +1036,7 @@
     if (reset_phase == 2 && issue_ready) reset_phase = 0;
     if (!(issue_valid && issue_ready)) return;
     if (reset_phase != 0) fail("operation accepted during the core reset");
+    if (millicode_changing && !millicode_timing) fail("bench rule: operation accepted while CONTROL bit 1 changes");
     tag = issue_tag;
     opcode = issue_opcode;
     if (pend_busy[tag]) fail($sformatf("bench rule: tag %0d reused while outstanding", tag));
@@ -953,11 +1087,33 @@
     end
     if (override_operands)
       expected = decimal::reference(opcode, issue_use_c, issue_shift, issue_round, override_value[0], override_value[1],
-                           override_value[2]);
+                           override_value[2], millicode_is_set);
     else
       expected = decimal::reference(opcode, issue_use_c, issue_shift, issue_round, reg_value[sources[0]],
-                           reg_value[sources[1]], reg_value[sources[2]]);
+                           reg_value[sources[1]], reg_value[sources[2]], millicode_is_set);
     pend_expect[tag] = expected;
+    pend_either[tag] = 1'b0;
+    if (millicode_timing && (opcode == OP_DIV || opcode == OP_REM)) begin
+      if (override_operands)
+        pend_millicode[tag] = decimal::reference(opcode, issue_use_c, issue_shift, issue_round, override_value[0],
+                                                 override_value[1], override_value[2], !millicode_is_set);
+      else
+        pend_millicode[tag] = decimal::reference(opcode, issue_use_c, issue_shift, issue_round,
+                                                 reg_value[sources[0]], reg_value[sources[1]], reg_value[sources[2]],
+                                                 !millicode_is_set);
+      if (pend_millicode[tag] != expected) begin
+        pend_either[tag] = 1'b1;
+        if (millicode_is_set) begin
+          pend_expect[tag] = pend_millicode[tag];
+          pend_millicode[tag] = expected;
+          expected = pend_expect[tag];
+        end
+        pend_old_value[tag] = reg_value[issue_dest];
+        pend_old_defined[tag] = reg_defined[issue_dest];
+        pend_old_visible[tag][0] = reg_vis_operand[issue_dest];
+        pend_old_visible[tag][1] = reg_vis_store[issue_dest];
+      end
+    end
     unit_busy = 1'b0;
     if (decimal::long_opcode(opcode)) begin
       for (int other = 0; other < 64; other++) begin
@@ -965,6 +1121,7 @@
         if ((pend_opcode[other] <= OP_MULH) == (opcode <= OP_MULH)) unit_busy = 1'b1;
       end
       pend_long_unit[tag] = 1'b1;
+      if (pend_either[tag]) transfer_stop();
       if (transfer_following) transfer_live.accept(cycle, tag, opcode <= OP_MULH ? 0 : 1, expected.early);
       long_outstanding++;
       last_long_accept = cycle;
@@ -972,8 +1129,8 @@
     end else begin
       single_accepted++;
     end
-    pend_exact[tag] = expected.early && !unit_busy;
-    if (decimal::long_opcode(opcode) && !expected.early && !unit_busy)
+    pend_exact[tag] = expected.early && !unit_busy && !pend_either[tag];
+    if (decimal::long_opcode(opcode) && !expected.early && !unit_busy && !pend_either[tag])
       pend_due[tag] = cycle + (opcode <= OP_MULH ? MUL_DUE : DIV_DUE);
 
     if (opcode <= OP_SRP) begin
@@ -1007,6 +1164,14 @@
     cycle = cycle + 1;
     if (cycle > cycle_limit) fail($sformatf("watchdog after %0d clk cycles", cycle_limit));
     track_reset();
+    if (window_armed && clk_edge_ps > window_time_ps) begin
+      window_armed = 1'b0;
+      if (window_count == 256) fail("more than 256 CONTROL writes in one run");
+      window_edge[window_count] = cycle;
+      window_value[window_count] = window_next_value;
+      window_ack[window_count] = NEVER;
+      window_count++;
+    end
     ready_history[cycle % 1024] = issue_ready;
     if (power_on && cycle >= 8) power_on = 1'b0;
     if (!power_on) begin
@@ -1025,8 +1190,21 @@
     else long_quiet++;
   end
 
+  // the window edge is the first clk edge after the service_clk edge that follows the one at which csr_req is first
+  // sampled high
   always @(posedge service_clk) begin
     service_cycle = service_cycle + 1;
+    if (!csr_req || !service_rst_n) begin
+      request_edges = 0;
+    end else if (millicode_timing && !window_untracked && csr_write && csr_addr == CSR_CONTROL) begin
+      request_edges++;
+      if (request_edges == 1) window_forecast_ps = service_edge_ps + service_period_ps;
+      if (request_edges == 2) begin
+        window_armed = 1'b1;
+        window_time_ps = service_edge_ps;
+        window_next_value = csr_wdata[1];
+      end
+    end
     if (service_checking && service_cycle >= service_quiet_until) begin
       if (csr_ack && csr_phase == 0) fail("csr_ack high with no request");
     end
@@ -1100,6 +1278,10 @@
       return decimal::compose(wide_t'(value), minus);
     endfunction
 
+    static function word_t with_sign(input word_t value, input logic [3:0] sign);
+      return {value[127:4], sign};
+    endfunction
+
     static function word_t shifted_one(input int position, input int digit, input bit minus);
       return decimal::compose(wide_t'(digit) * power_of_ten(position), minus);
     endfunction
@@ -1496,6 +1678,11 @@
       if (write && address == CSR_CONTROL) begin
         if (data[0]) hold_may_be_set = 1'b1;
         else hold_is_set = 1'b0;
+        if (data[1] != millicode_is_set) begin
+          if (outstanding_count != 0 && !millicode_timing)
+            fail("bench rule: CONTROL bit 1 changed with operations outstanding");
+          millicode_changing = 1'b1;
+        end
       end
     endfunction
 
@@ -1513,6 +1700,14 @@
       if (csr_write && csr_addr == CSR_CONTROL) begin
         if (csr_wdata[0]) hold_is_set = 1'b1;
         else hold_may_be_set = 1'b0;
+        millicode_is_set = csr_wdata[1];
+        millicode_changing = 1'b0;
+        if (millicode_timing && window_untracked) begin
+          window_edge[window_count] = cycle;
+          window_value[window_count] = csr_wdata[1];
+          window_count++;
+        end
+        if (millicode_timing && window_count > 0) window_ack[window_count - 1] = cycle;
       end
     endtask
 
@@ -1561,22 +1756,29 @@
     endtask
 
     // resets and clocks
+    // the times of the rising edges are kept in ps by the generators, for the CONTROL write windows
     static task start_clocks();
-      real high_ns;
-      real low_ns;
-      high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
-      low_ns = period_ns - high_ns;
+      longint high_ps;
+      longint low_ps;
+      high_ps = longint'($rtoi(period_ns * 500.0 + 0.5));
+      low_ps = longint'(period_ns * 1000.0) - high_ps;
+      clk_period_ps = high_ps + low_ps;
+      clk_edge_ps = low_ps - clk_period_ps;
       fork
         forever begin
-          #(low_ns * 1ns) clk = 1'b1;
-          #(high_ns * 1ns) clk = 1'b0;
+          #(low_ps * 1ps);
+          clk_edge_ps = clk_edge_ps + clk_period_ps;
+          clk = 1'b1;
+          #(high_ps * 1ps) clk = 1'b0;
         end
         begin
           #(1.37ns);
+          service_edge_ps = 1370;
           forever begin
             service_clk = 1'b1;
             #(2.5ns) service_clk = 1'b0;
             #(2.5ns);
+            service_edge_ps = service_edge_ps + service_period_ps;
           end
         end
       join_none
@@ -1877,12 +2079,13 @@
       quotient[1] = {{120'h0, 4'h2, 4'hc}, 2'd2, ST_NONE, 2'b10};
       remainder[1] = {{124'h0, 4'hc}, 2'd0, ST_NONE, 2'b10};
       for (int pair = 0; pair < 2; pair++) begin
-        same_outcome(decimal::reference(OP_MUL, 1'b0, '0, '0, a_values[pair], b_values[pair], '0), low[pair], "MUL");
-        same_outcome(decimal::reference(OP_MULH, 1'b0, '0, '0, a_values[pair], b_values[pair], '0), high[pair],
+        same_outcome(decimal::reference(OP_MUL, 1'b0, '0, '0, a_values[pair], b_values[pair], '0, 1'b0), low[pair],
+                     "MUL");
+        same_outcome(decimal::reference(OP_MULH, 1'b0, '0, '0, a_values[pair], b_values[pair], '0, 1'b0), high[pair],
                      "MULH");
-        same_outcome(decimal::reference(OP_DIV, 1'b1, '0, '0, low[pair].data, divisors[pair], high[pair].data),
+        same_outcome(decimal::reference(OP_DIV, 1'b1, '0, '0, low[pair].data, divisors[pair], high[pair].data, 1'b0),
                      quotient[pair], "DIV");
-        same_outcome(decimal::reference(OP_REM, 1'b1, '0, '0, low[pair].data, divisors[pair], high[pair].data),
+        same_outcome(decimal::reference(OP_REM, 1'b1, '0, '0, low[pair].data, divisors[pair], high[pair].data, 1'b0),
                      remainder[pair], "REM");
 
         drain();
@@ -3046,7 +3249,7 @@
           line[15:11] != 0 || line[7:1] != 0 || (!filed.write && filed.data != 0))
         fail($sformatf("vector %0d has bits set outside its fields", index));
       computed = decimal::reference(line[563:560], line[552], line[549:544], line[539:536], line[535:408],
-                                    line[407:280], line[279:152]);
+                                    line[407:280], line[279:152], 1'b0);
       if (line[563:560] == OP_STORE ? filed.write :
           (computed.write != filed.write || computed.cc != filed.cc || computed.status != filed.status ||
            (filed.write && computed.data != filed.data)))
@@ -3064,12 +3267,14 @@
       int registers [3];
       int used;
       logic [567:0] line;
+      string path;
 
+      if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/ops_revb.hex";
       for (int i = 0; i < VECTOR_LIMIT; i++) vectors[i] = '1;
-      $readmemh("tests/cases/ops.hex", vectors);
+      $readmemh(path, vectors);
       count = 0;
       while (count < VECTOR_LIMIT && vectors[count][567:560] != 8'hff) count++;
-      if (count == 0) fail("tests/cases/ops.hex holds no vectors");
+      if (count == 0) fail($sformatf("%s holds no vectors", path));
       $display("replaying %0d vectors", count);
       for (int i = 0; i < count; i++) check_vector(i);
       single_cycle_weights();
@@ -3451,29 +3656,31 @@
 
       // reserved bits and unmapped addresses
       csr_set(CSR_CONTROL, 32'hffff_fffe);
-      csr_expect(CSR_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after writing reserved bits");
+      csr_expect(CSR_CONTROL, 32'h2, 32'hffff_ffff, "CONTROL after writing reserved bits");
       csr_set(CSR_STATUS, 32'hffff_fffe);
       csr_expect(CSR_STATUS, 32'h2, 32'hffff_ffff, "STATUS after writing its read-only bits");
       for (int address = 2; address < 16; address++) begin
         csr_set(4'(address), random_word() | 32'h1);
         csr_expect(4'(address), 32'h0, 32'hffff_ffff, "unmapped address");
       end
-      csr_expect(CSR_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after unmapped writes");
+      csr_expect(CSR_CONTROL, 32'h2, 32'hffff_ffff, "CONTROL after unmapped writes");
       csr_expect(CSR_STATUS, 32'h2, 32'hffff_ffff, "STATUS after unmapped writes");
 
       // hold_issue stops issue while traffic waits
       csr_set(CSR_CONTROL, 32'hffff_ffff);
-      csr_expect(CSR_CONTROL, 32'h1, 32'hffff_ffff, "CONTROL with hold_issue");
+      csr_expect(CSR_CONTROL, 32'h3, 32'hffff_ffff, "CONTROL with hold_issue");
       accepted_before = accepted_count;
       issue_percent = 100;
       traffic(60);
       next_edge();
       if (accepted_count != accepted_before) fail("operations accepted while hold_issue was set");
       csr_set(CSR_CONTROL, 32'h2);
-      csr_expect(CSR_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after clearing hold_issue");
+      csr_expect(CSR_CONTROL, 32'h2, 32'hffff_ffff, "CONTROL after clearing hold_issue");
       traffic(40);
       if (accepted_count == accepted_before) fail("no operation accepted after hold_issue was cleared");
       drain();
+      csr_set(CSR_CONTROL, 32'h0);
+      csr_expect(CSR_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after clearing bit 1");
 
       // idle while a divide runs, and hold_issue set while it finishes
       for (int k = 0; k < 2; k++) begin
@@ -3509,6 +3716,565 @@
       directed_write_conflict();
     endtask
 
+    // zero sums, divides sent to millicode and CONTROL bit 1. The occupancies are measured first, so that every
+    // long operation of the run is followed by the transfer rules.
+    static task run_millicode();
+      int spacing;
+      single_cycle_weights();
+      fill_registers(48, 1'b0);
+      measure_long_units();
+      millicode_zero_sums();
+      millicode_control();
+      millicode_divides();
+      millicode_stream();
+      millicode_mix();
+
+      // divides use the divider again once the bit is clear
+      csr_set(CSR_CONTROL, 32'h0);
+      csr_expect(CSR_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after clearing bit 1");
+      back_to_back_pair(OP_DIV, spacing);
+      if (spacing != 64)
+        fail($sformatf("back-to-back divides after clearing CONTROL bit 1 completed %0d edges apart, expected 64",
+                       spacing));
+      drain();
+      millicode_timing_cases();
+    endtask
+
+    // zero results, with every outcome typed in
+    static function bit zero_sum_case(input int index, output logic [3:0] opcode, output word_t a, output word_t b,
+                                      output logic [5:0] shift, output logic [3:0] round, output outcome_t stated);
+      word_t plus_zero;
+      word_t minus_zero;
+      word_t half_plus;
+      word_t half_minus;
+      word_t nines;
+      word_t digits;
+      outcome_t minus_overflow;
+      outcome_t minus_result;
+      plus_zero = {124'h0, 4'hc};
+      minus_zero = {124'h0, 4'hd};
+      half_plus = shifted_one(30, 5, 1'b0);
+      half_minus = shifted_one(30, 5, 1'b1);
+      nines = {{31{4'd9}}, 4'hb};
+      digits = number_of_length(index == 1 ? 16 : index == 4 ? 31 : 24, 4'hd);
+      minus_overflow = {minus_zero, 2'd3, ST_OVERFLOW, 2'b11};
+      minus_result = {minus_zero, 2'd0, ST_NONE, 2'b11};
+      opcode = OP_ADD;
+      a = '0;
+      b = '0;
+      shift = '0;
+      round = '0;
+      stated = {plus_zero, 2'd0, ST_NONE, 2'b11};
+      case (index)
+
+        // exact zero sums
+        0: {a, b} = {small_number(1, 1'b1), small_number(1, 1'b0)};
+        1: {a, b} = {digits, with_sign(digits, 4'hc)};
+        2: {a, b} = {nines, with_sign(nines, 4'hf)};
+        3: {opcode, a, b} = {OP_SUB, small_number(7, 1'b1), small_number(7, 1'b1)};
+        4: {opcode, a, b} = {OP_SUB, digits, with_sign(digits, 4'hb)};
+        5: {opcode, a, b} = {OP_SUB, with_sign(digits, 4'hb), digits};
+        6: {a, b} = {minus_zero, {124'h0, 4'hb}};
+        7: {a, b} = {{124'h0, 4'hb}, {124'h0, 4'ha}};
+        8: {opcode, a, b} = {OP_SUB, minus_zero, plus_zero};
+        9: {opcode, a, b} = {OP_SUB, minus_zero, minus_zero};
+        10: {a, b} = {small_number(6, 1'b0), small_number(6, 1'b1)};
+        11: {opcode, a, b} = {OP_SUB, plus_zero, {124'h0, 4'he}};
+
+        // overflows to zero digits
+        12: {a, b, stated} = {half_minus, half_minus, minus_overflow};
+        13: {opcode, a, b, stated} = {OP_SUB, half_minus, half_plus, minus_overflow};
+        14: {a, b, stated} = {nines, small_number(1, 1'b1), minus_overflow};
+        15: {opcode, a, b, stated} = {OP_SUB, small_number(1, 1'b1), with_sign(nines, 4'hf), minus_overflow};
+        16: {a, b, stated} = {half_plus, half_plus, plus_zero, 2'd3, ST_OVERFLOW, 2'b11};
+
+        // nonzero sums with a minus
+        17: {a, b, stated} = {small_number(7, 1'b1), small_number(3, 1'b0), small_number(4, 1'b1), 2'd1, ST_NONE,
+                              2'b11};
+        18: {opcode, a, b, stated} = {OP_SUB, small_number(3, 1'b1), small_number(7, 1'b1), small_number(4, 1'b0), 2'd2,
+                                      ST_NONE, 2'b11};
+
+        // other operations
+        19: {opcode, a, b, stated} = {OP_MUL, small_number(7, 1'b1), plus_zero, minus_result};
+        20: {opcode, a, shift, round, stated} = {OP_SRP, small_number(4, 1'b1), -6'sd1, 4'd5, minus_result};
+        21: {opcode, a, stated} = {OP_SRP, {124'h0, 4'hb}, minus_result};
+        22: {opcode, a, b, stated} = {OP_REM, small_number(10, 1'b1), small_number(5, 1'b0), minus_result};
+        23: {opcode, a, b, stated} = {OP_CMP, minus_zero, plus_zero, 128'h0, 2'd0, ST_NONE, 2'b01};
+        default: return 1'b0;
+      endcase
+      return 1'b1;
+    endfunction
+
+    static task millicode_zero_sums();
+      int written [32];
+      bit writes [32];
+      int count;
+      logic [3:0] opcode;
+      word_t a;
+      word_t b;
+      logic [5:0] shift;
+      logic [3:0] round;
+      outcome_t stated;
+      drain();
+      count = 0;
+      while (zero_sum_case(count, opcode, a, b, shift, round, stated)) begin
+        same_outcome(decimal::reference(opcode, 1'b0, shift, round, a, b, '0, 1'b0), stated,
+                     $sformatf("zero sum case %0d", count));
+        quick_op(opcode, a, b, '0, 1'b0, shift, round, written[count]);
+        writes[count] = stated.write;
+        count++;
+      end
+      drain();
+      for (int i = 0; i < count; i++) if (writes[i]) store_of(written[i]);
+      drain();
+    endtask
+
+    // CONTROL bit 1 and a core reset
+    static task millicode_control();
+      drain();
+      csr_expect(CSR_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL before bit 1 is set");
+      csr_set(CSR_CONTROL, 32'h2);
+      csr_expect(CSR_CONTROL, 32'h2, 32'hffff_ffff, "CONTROL with bit 1 set");
+      csr_set(CSR_CONTROL, 32'h3);
+      csr_expect(CSR_CONTROL, 32'h3, 32'hffff_ffff, "CONTROL with bit 1 and hold_issue set");
+      csr_set(CSR_CONTROL, 32'hffff_fffe);
+      csr_expect(CSR_CONTROL, 32'h2, 32'hffff_ffff, "CONTROL after clearing hold_issue alone");
+      csr_set(CSR_CONTROL, 32'hffff_fffc);
+      csr_expect(CSR_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after clearing bit 1");
+      csr_set(CSR_CONTROL, 32'h2);
+      csr_expect(CSR_CONTROL, 32'h2, 32'hffff_ffff, "CONTROL with bit 1 set again");
+
+      // core reset
+      next_edge();
+      rst_n = 1'b0;
+      idle_edges(8);
+      rst_n = 1'b1;
+      wait_running();
+      csr_expect(CSR_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after a core reset with bit 1 set");
+
+      // the first divides after the reset use the divider
+      fill_registers(24, 1'b0);
+      wait_ready();
+      void'(put_picked(OP_DIV, 2));
+      wait_ready();
+      void'(put_picked(OP_REM, 2));
+      drain();
+    endtask
+
+    // divides with CONTROL bit 1 set
+    static function bit millicode_case(input int index, output logic [3:0] opcode, output word_t a, output word_t b,
+                                       output word_t c, output bit use_c, output logic [2:0] status);
+      a = random_number(1'b0);
+      b = number_of_length(3 + random_below(10), random_sign());
+      c = number_of_length(random_below(3), random_sign());
+      opcode = index % 2 == 1 ? OP_REM : OP_DIV;
+      use_c = 1'b0;
+      status = ST_MILLICODE;
+      case (index)
+        0, 1: ;
+        2, 3: use_c = 1'b1;
+        4: {use_c, c} = {1'b1, with_sign(b, 4'hc)};
+        5: b = {124'h0, 4'hc};
+        6: b = {124'h0, 4'hd};
+        7: {a, status} = {spoil(a), ST_DATA};
+        8: {b, status} = {spoil(b), ST_DATA};
+        9: {use_c, c, status} = {1'b1, spoil(c), ST_DATA};
+        10: {a, b, status} = {spoil(a), {124'h0, 4'hc}, ST_DATA};
+        11: {b, status} = {spoil({124'h0, 4'hd}), ST_DATA};
+        12: c = spoil(c);
+        13: {use_c, b, c} = {1'b1, {124'h0, 4'hb}, shifted_one(30, 9, 1'b0)};
+        default: return 1'b0;
+      endcase
+      return 1'b1;
+    endfunction
+
+    static task millicode_divides();
+      int registers [4];
+      int kept [16];
+      word_t values [4];
+      logic [3:0] opcode;
+      bit use_c;
+      logic [2:0] status;
+      outcome_t stated;
+      int count;
+      drain();
+      csr_set(CSR_CONTROL, 32'h2);
+      csr_expect(CSR_CONTROL, 32'h2, 32'hffff_ffff, "CONTROL with bit 1 set for divides");
+      count = 0;
+      while (millicode_case(count, opcode, values[0], values[1], values[2], use_c, status)) begin
+        stated = {128'h0, 2'd0, status, 2'b01};
+        same_outcome(decimal::reference(opcode, use_c, '0, '0, values[0], values[1], values[2], 1'b1), stated,
+                     $sformatf("divide case %0d with CONTROL bit 1 set", count));
+
+        // operands, then the old value of the destination. The divide waits for the one before it to complete, so
+        // that it must complete 7 cycles after issue.
+        values[3] = random_number(1'b0);
+        for (int k = 0; k < 4; k++) begin
+          next_edge();
+          registers[k] = fresh_register();
+          plan_load(registers[k], values[k]);
+        end
+        while (outstanding_count > 0) next_edge();
+        wait_ready();
+        void'(put_op(opcode, registers[0], registers[1], registers[2], use_c, registers[3], 6'd0, 4'd0));
+        kept[count] = registers[3];
+        count++;
+      end
+      drain();
+
+      // destinations keep their old values
+      for (int i = 0; i < count; i++) begin
+        store_of(kept[i]);
+        wait_ready();
+        void'(put_op(OP_ADD, kept[i], kept[i], 0, 1'b0, fresh_register(), 6'd0, 4'd0));
+      end
+      drain();
+    endtask
+
+    // divides sent to millicode and offered at every edge from edge 0 complete at 7, 12, 17 and so on, every five
+    // edges, because each waits in the queue for the slot of the one before plus 5
+    static task millicode_stream();
+      int base;
+      int count;
+      string accepted;
+      string completed;
+      drain();
+      stated_case = "millicode divides offered at every edge";
+      accepted = "";
+      completed = "";
+      count = 0;
+      wait_ready();
+      base = cycle + 1;
+      while (count < 6) begin
+        if (issue_ready) begin
+          stated_tag[count] = put_picked(count % 2 == 1 ? OP_REM : OP_DIV, 2);
+          stated_issue[count] = cycle + 1;
+          stated_edge[count] = base + 7 + 5 * count;
+          stated_status[count] = ST_MILLICODE;
+          accepted = {accepted, $sformatf(" %0d", cycle + 1 - base)};
+          completed = {completed, $sformatf(" %0d", 7 + 5 * count)};
+          count++;
+          stated_count = count;
+        end
+        next_edge();
+      end
+      wait_long_quiet();
+      stated_count = 0;
+      $display("millicode divides offered at every edge: accepted at%s, completed at%s", accepted, completed);
+    endtask
+
+    // divides sent to millicode between ADDs and SUBs at every ready edge, then with multiplies in flight. Like a
+    // divide by zero, such a divide may wait in the queue behind one that has not completed, so only the first
+    // divide of each round and the ADDs and SUBs are held to 7 cycles.
+    static task millicode_mix();
+      logic [3:0] pattern [12];
+      logic [3:0] opcode;
+      request_t request;
+      int issued;
+      int blanked;
+      pattern = '{OP_DIV, OP_ADD, OP_REM, OP_SUB, OP_DIV, OP_DIV, OP_ADD, OP_REM, OP_REM, OP_SUB, OP_ADD, OP_DIV};
+      for (int round = 0; round < 2; round++) begin
+        drain();
+        issued = 0;
+        blanked = 0;
+        while (issued < 36) begin
+          next_edge();
+          if (!issue_ready) begin
+            blanked++;
+            continue;
+          end
+          opcode = round == 1 && issued % 18 == 0 ? OP_MUL : pattern[issued % 12];
+          if (!build_request(opcode, request)) fail("no operands for the millicode mix");
+          plan_issue(request);
+          issued++;
+        end
+        $display("millicode mix %0d: issue_ready low on %0d edges", round, blanked);
+
+        // the idle bit would be clear while the divider ran
+        if (round == 0) begin
+          drain();
+          csr_expect(CSR_STATUS, 32'h2, 32'h2, "STATUS.idle after divides sent to millicode");
+        end
+      end
+      drain();
+    endtask
+
+    // CONTROL bit 1 written in mid-traffic, with divides accepted, queued, started and running around each write
+    static task millicode_timing_cases();
+      single_cycle_weights();
+      issue_percent = 60;
+      load_percent = 30;
+      invalid_percent = 0;
+      fill_registers(48, 1'b0);
+      drain();
+      for (int k = 0; k < TIMING_CASES; k++) timing_seen[k] = '{0, 0};
+      window_new = '{0, 0};
+      timing_start();
+      for (int pass = 0; pass < 2; pass++) begin
+        for (int relative = -4; relative <= 4; relative++) begin
+          timing_probe(1'b1, relative);
+          timing_probe(1'b0, relative);
+        end
+      end
+      for (int round = 0; round < 4; round++) timing_set_and_clear(round);
+      drain();
+      millicode_timing = 1'b0;
+      timing_report();
+
+      for (int variant = 0; variant < 3; variant++) millicode_core_reset(variant);
+      millicode_service_reset(1'b0);
+      millicode_service_reset(1'b1);
+      drain();
+      csr_set(CSR_CONTROL, 32'h0);
+    endtask
+
+    static function void timing_start();
+      millicode_first = millicode_is_set;
+      window_count = 0;
+      millicode_timing = 1'b1;
+    endfunction
+
+    // a divide or remainder with valid operands at the coming edge, if issue_ready is high there
+    static function bit timing_divide(input int index);
+      request_t request;
+      if (!issue_ready) return 1'b0;
+      if (!build_request(index % 2 == 1 ? OP_REM : OP_DIV, request)) return 1'b0;
+      plan_issue(request);
+      return 1'b1;
+    endfunction
+
+    static task timing_divides(input int count, input int first_index);
+      int issued;
+      int waited;
+      issued = 0;
+      waited = 0;
+      while (issued < count) begin
+        next_edge();
+        if (timing_divide(first_index + issued)) issued++;
+        else random_decision(1'b0);
+        waited++;
+        if (waited > LONG_LIMIT) fail("no issue slot for a divide");
+      end
+    endtask
+
+    // clk edges from the window edge of the write in flight to the coming edge, from the service_clk edge that
+    // first sampled csr_req high
+    static function int window_distance();
+      longint span;
+      longint steps;
+      longint window;
+      span = window_forecast_ps - clk_edge_ps;
+      steps = span >= 0 ? span / clk_period_ps : -((clk_period_ps - 1 - span) / clk_period_ps);
+      window = clk_edge_ps + (steps + 1) * clk_period_ps;
+      return int'((clk_edge_ps + clk_period_ps - window) / clk_period_ps);
+    endfunction
+
+    // three divides from the first ready edge at relative edges from the window edge, then two as soon as csr_ack
+    // is seen. Every write that sets the bit with the probe four edges away also finds a divide running in the
+    // divider.
+    static task timing_probe(input bit value, input int relative);
+      bit acknowledged;
+      drain();
+      if (value && (relative == -4 || relative == 4)) begin
+        timing_divides(1, relative);
+        traffic(10);
+      end
+      acknowledged = 1'b0;
+      fork
+        begin
+          csr_set(CSR_CONTROL, {30'h0, value, 1'b0});
+          acknowledged = 1'b1;
+        end
+        begin
+          until_window(relative);
+          if (timing_divide(relative + 4)) timing_divides(2, relative + 5);
+          else timing_divides(3, relative + 4);
+          while (csr_phase == 1) begin
+            next_edge();
+            random_decision(1'b0);
+          end
+          timing_divides(2, relative + 5);
+          until_acknowledged(acknowledged);
+        end
+      join
+    endtask
+
+    // single-cycle traffic up to the clk negedge before the edge at the given distance from the window edge
+    static task until_window(input int relative);
+      while (request_edges == 0) begin
+        next_edge();
+        random_decision(1'b0);
+      end
+      do begin
+        next_edge();
+        if (window_distance() < relative) random_decision(1'b0);
+      end while (window_distance() < relative);
+    endtask
+
+    // the clk side keeps driving until the register port is done, so that no plan stays on the pins
+    static task until_acknowledged(ref bit acknowledged);
+      while (!acknowledged) begin
+        next_edge();
+        random_decision(1'b0);
+      end
+      next_edge();
+    endtask
+
+    // a divide started one or two edges before the window edge of a setting write runs across that write and the
+    // clearing write after it, and a divide queued behind it starts near the second write
+    static task timing_set_and_clear(input int round);
+      bit acknowledged;
+      drain();
+      if (millicode_is_set) csr_set(CSR_CONTROL, 32'h0);
+      acknowledged = 1'b0;
+      fork
+        begin
+          csr_set(CSR_CONTROL, 32'h2);
+          csr_set(CSR_CONTROL, 32'h0);
+          acknowledged = 1'b1;
+        end
+        begin
+          until_window(-1 - round % 2);
+          if (timing_divide(round)) timing_divides(1, round + 1);
+          else timing_divides(2, round);
+          while (!acknowledged) begin
+            next_edge();
+            random_decision(1'b0);
+          end
+          timing_divides(2, round + 1);
+          until_acknowledged(acknowledged);
+        end
+      join
+    endtask
+
+    static task timing_report();
+      string names [TIMING_CASES];
+      names = '{"accepted just before the window edge", "queued across the window edge",
+                "started just before the window edge", "running in the divider across the write",
+                "started at the window edge", "accepted just after csr_ack"};
+      $display("CONTROL bit 1 writes: %0d, cases met when set and when cleared:", window_count);
+      for (int k = 0; k < TIMING_CASES; k++)
+        $display("  %-40s %4d %4d", names[k], timing_seen[k][0], timing_seen[k][1]);
+      $display("  start slots at the window edge that read the new value: %0d of %0d and %0d of %0d", window_new[0],
+               timing_seen[4][0], window_new[1], timing_seen[4][1]);
+
+      // a divide only starts the divider while the bit is clear, so none starts just before a clearing write. One
+      // that runs across a clearing write started before the setting write, about 62 ns earlier, so it needs a clk
+      // period of at least 1 ns.
+      for (int k = 0; k < TIMING_CASES; k++)
+        for (int direction = 0; direction < 2; direction++)
+          if (timing_seen[k][direction] == 0 && !(k == 2 && direction == 1) &&
+              !(k == 3 && direction == 1 && clk_period_ps < 1000))
+            fail($sformatf("no divide %s a write that %s CONTROL bit 1", names[k], direction == 0 ? "sets" : "clears"));
+    endtask
+
+    // CONTROL bit 1 set before a core reset, which clears it. Variant 0 reads CONTROL from the first service_clk
+    // cycle after rst_n rises, and the divide at the first edge with issue_ready high uses the divider. Variant 1
+    // writes bit 1 from that cycle, and the write is kept. Variant 2 raises the write during the reset, so it is
+    // held off and done before the first divide, which goes to millicode.
+    static task millicode_core_reset(input int variant);
+      logic [31:0] value;
+      int first;
+      int dest;
+      bit acknowledged;
+      bit write;
+      write = variant != 0;
+      drain();
+      csr_set(CSR_CONTROL, 32'h2);
+      csr_expect(CSR_CONTROL, 32'h2, 32'hffff_ffff, "CONTROL before a core reset");
+      mixed_weights();
+      traffic(60);
+      next_edge();
+      rst_n = 1'b0;
+      idle_edges(RESET_TAKES + 2);
+      if (variant == 2) begin
+        timing_start();
+        csr_holdoff_check = 1'b1;
+      end
+      acknowledged = 1'b0;
+      fork
+        begin
+          if (variant != 2) wait (rst_n);
+          @(negedge service_clk);
+          csr_start(write, CSR_CONTROL, write ? 32'h2 : 32'h0);
+          csr_wait_ack(value);
+          if (!write && value !== 32'h0)
+            fail($sformatf("CONTROL read %h in the first access after a core reset", value));
+          csr_release();
+          acknowledged = 1'b1;
+        end
+        begin
+          idle_edges(variant == 2 ? 14 : 4);
+          csr_holdoff_check = 1'b0;
+          rst_n = 1'b1;
+          if (variant != 2) timing_start();
+          while (!issue_ready) next_edge();
+          first = fresh_register();
+          dest = fresh_register();
+          plan_load(first, number_of_length(1 + random_below(31), random_sign()));
+          void'(put_op(variant == 1 ? OP_REM : OP_DIV, first, first, 0, 1'b0, dest, 6'd0, 4'd0));
+          single_cycle_weights();
+          until_acknowledged(acknowledged);
+        end
+      join
+      fill_registers(24, 1'b0);
+      csr_expect(CSR_CONTROL, write ? 32'h2 : 32'h0, 32'hffff_ffff, "CONTROL after the first access after a core reset");
+      timing_divides(2, 0);
+      drain();
+      millicode_timing = 1'b0;
+    endtask
+
+    // CONTROL bit 1 set before a service reset in mid-traffic. The bit is kept, so the divide at the first edge
+    // with issue_ready high after service_rst_n rises goes to millicode. A read raised in the first service_clk
+    // cycle after the release gives 2, and a write of 0 raised there clears the bit.
+    static task millicode_service_reset(input bit write);
+      logic [31:0] value;
+      bit acknowledged;
+      drain();
+      csr_set(CSR_CONTROL, 32'h2);
+      timing_start();
+      mixed_weights();
+      traffic(20);
+      next_edge();
+      service_rst_n = 1'b0;
+      service_quiet_until = service_cycle + 5;
+      traffic(60);
+      next_edge();
+      service_rst_n = 1'b1;
+
+      // the request is held by the service side's own reset, so its write edge is taken at csr_ack
+      window_untracked = write;
+      acknowledged = 1'b0;
+      fork
+        begin
+          @(negedge service_clk);
+          csr_start(write, CSR_CONTROL, 32'h0);
+          csr_wait_ack(value);
+          if (!write && value !== 32'h2)
+            fail($sformatf("CONTROL read %h in the first access after a service reset", value));
+          csr_release();
+          acknowledged = 1'b1;
+        end
+        begin
+          while (!timing_divide(0)) begin
+            next_edge();
+            if (csr_phase != 1 || !write) random_decision(1'b0);
+          end
+          while (csr_phase == 1 || !acknowledged) begin
+            next_edge();
+            if (!write || csr_phase != 1) random_decision(1'b0);
+          end
+          next_edge();
+        end
+      join
+      window_untracked = 1'b0;
+      single_cycle_weights();
+      csr_expect(CSR_CONTROL, write ? 32'h0 : 32'h2, 32'hffff_ffff, "CONTROL after the first access after a service reset");
+      timing_divides(2, 1);
+      drain();
+      millicode_timing = 1'b0;
+    endtask
+
     // end of run
     static task finish_run();
       csr_expect(CSR_STATUS, 32'h2, 32'hffff_ffff, "STATUS at the end of the run");
@@ -3594,7 +4360,7 @@
     for (int i = 0; i < test_name.len(); i++) random_state = random_state * 64'd31 + 64'(test_name[i]);
     if (random_state == 0) random_state = 64'h1;
     cycle_limit = test_name == "vectors" ? 40000 : test_name == "workload" ? 14000 :
-                  test_name inside {"longops", "reset_port", "overlap"} ? 40000 : 12000;
+                  test_name inside {"longops", "reset_port", "overlap", "millicode"} ? 40000 : 12000;
 
     driver::start_clocks();
     driver::power_on_reset();
@@ -3610,6 +4376,7 @@
       "reset_port": driver::run_reset_port();
       "exceptions": driver::run_exceptions();
       "overlap": driver::run_overlap();
+      "millicode": driver::run_millicode();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     driver::finish_run();
