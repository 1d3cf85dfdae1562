Revision B: an exact zero sum takes the plus sign, and CONTROL bit 1 sends DIV and REM to millicode.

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
@@ -120,6 +121,7 @@
     .clk(clk),
     .rst(rst),
     .hold_issue(hold_issue),
+    .divide_millicode(divide_millicode),
     .issue_valid(issue_valid),
     .issue_ready(issue_ready),
     .issue_opcode(issue_opcode),
@@ -378,7 +380,8 @@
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
@@ -7,6 +7,7 @@
   input  logic clk,
   input  logic rst,
   input  logic hold_issue,
+  input  logic divide_millicode,
 
   input  logic issue_valid,
   output logic issue_ready,
@@ -541,7 +542,7 @@
 
   assign data_exception = (r2_reads_a && invalid_a) || (r2_reads_b && invalid_b) || (r2_reads_c && invalid_c);
   assign mul_start = r2_valid && r2_mul && !data_exception;
-  assign div_start = r2_valid && r2_div && !data_exception && !zero_b;
+  assign div_start = r2_valid && r2_div && !data_exception && !zero_b && !divide_millicode;
   assign mul_high = r2_alternate;
   assign div_remainder = r2_alternate;
   assign short_complete = r2_valid && !r2_store && !mul_start && !div_start;
@@ -551,6 +552,8 @@
       short_status = ST_OPERATION;
     end else if (data_exception) begin
       short_status = ST_DATA;
+    end else if (r2_div && divide_millicode) begin
+      short_status = ST_MILLICODE;
     end else if (r2_div) begin
       short_status = ST_DIVIDE;
     end else begin
--- a/tb/pdu_tb.sv
+++ b/tb/pdu_tb.sv
@@ -15,6 +15,7 @@
   localparam logic [2:0] ST_DIVIDE = 3'd2;
   localparam logic [2:0] ST_OVERFLOW = 3'd3;
   localparam logic [2:0] ST_OPERATION = 3'd4;
+  localparam logic [2:0] ST_MILLICODE = 3'd5;
 
   localparam logic [3:0] CSR_CONTROL = 4'h0;
   localparam logic [3:0] CSR_STATUS = 4'h1;
@@ -233,6 +234,8 @@
   bit hold_may_be_set = 1'b0;
   bit csr_holdoff_check = 1'b0;
   int moving_pins_offset = -1;
+  bit millicode_is_set = 1'b0;
+  bit millicode_changing = 1'b0;
 
   // statistics
   int accepted_count = 0;
@@ -332,7 +335,8 @@
     endfunction
 
     static function outcome_t reference(input logic [3:0] opcode, input logic use_c, input logic [5:0] shift,
-                                        input logic [3:0] round, input word_t a, input word_t b, input word_t c);
+                                        input logic [3:0] round, input word_t a, input word_t b, input word_t c,
+                                        input bit millicode);
       outcome_t result;
       wide_t ma;
       wide_t mb;
@@ -361,6 +365,10 @@
         result.status = ST_DATA;
         return result;
       end
+      if (millicode && (opcode == OP_DIV || opcode == OP_REM)) begin
+        result.status = ST_MILLICODE;
+        return result;
+      end
 
       ma = magnitude(a);
       mb = magnitude(b);
@@ -381,7 +389,9 @@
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
@@ -478,6 +488,7 @@
         purged = 1'b0;
         hold_is_set = 1'b0;
         hold_may_be_set = 1'b0;
+        millicode_is_set = 1'b0;
       end
     end else if (reset_phase == 1) begin
       reset_phase = 2;
@@ -663,6 +674,7 @@
     if (reset_phase == 2 && issue_ready) reset_phase = 0;
     if (!(issue_valid && issue_ready)) return;
     if (reset_phase != 0) fail("operation accepted during the core reset");
+    if (millicode_changing) fail("bench rule: operation accepted while CONTROL bit 1 changes");
     tag = issue_tag;
     opcode = issue_opcode;
     if (pend_busy[tag]) fail($sformatf("bench rule: tag %0d reused while outstanding", tag));
@@ -713,10 +725,10 @@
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
     unit_busy = 1'b0;
     if (decimal::long_opcode(opcode)) begin
@@ -857,6 +869,10 @@
       return decimal::compose(wide_t'(value), minus);
     endfunction
 
+    static function word_t with_sign(input word_t value, input logic [3:0] sign);
+      return {value[127:4], sign};
+    endfunction
+
     static function word_t shifted_one(input int position, input int digit, input bit minus);
       return decimal::compose(wide_t'(digit) * power_of_ten(position), minus);
     endfunction
@@ -1252,6 +1268,10 @@
       if (write && address == CSR_CONTROL) begin
         if (data[0]) hold_may_be_set = 1'b1;
         else hold_is_set = 1'b0;
+        if (data[1] != millicode_is_set) begin
+          if (outstanding_count != 0) fail("bench rule: CONTROL bit 1 changed with operations outstanding");
+          millicode_changing = 1'b1;
+        end
       end
     endfunction
 
@@ -1269,6 +1289,8 @@
       if (csr_write && csr_addr == CSR_CONTROL) begin
         if (csr_wdata[0]) hold_is_set = 1'b1;
         else hold_may_be_set = 1'b0;
+        millicode_is_set = csr_wdata[1];
+        millicode_changing = 1'b0;
       end
     endtask
 
@@ -1620,12 +1642,13 @@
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
@@ -2308,11 +2331,16 @@
       filed.cc = line[17:16];
       filed.status = line[10:8];
       filed.write = line[0];
+
+      // ops.hex gives a zero sum the sign of a, as revision A did
+      if ((line[563:560] == OP_ADD || line[563:560] == OP_SUB) && filed.write && filed.status == ST_NONE &&
+          filed.data[127:4] == 0)
+        filed.data[3:0] = 4'hc;
       if (line[567:564] != 0 || line[559:553] != 0 || line[551:550] != 0 || line[543:540] != 0 || line[23:18] != 0 ||
           line[15:11] != 0 || line[7:1] != 0 || (!filed.write && filed.data != 0))
         fail($sformatf("vector %0d has bits set outside its fields", index));
       computed = decimal::reference(line[563:560], line[552], line[549:544], line[539:536], line[535:408],
-                                    line[407:280], line[279:152]);
+                                    line[407:280], line[279:152], 1'b0);
       if (line[563:560] == OP_STORE ? filed.write :
           (computed.write != filed.write || computed.cc != filed.cc || computed.status != filed.status ||
            (filed.write && computed.data != filed.data)))
@@ -2717,29 +2745,31 @@
 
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
@@ -2775,6 +2805,253 @@
       directed_write_conflict();
     endtask
 
+    // zero sums, divides sent to millicode and CONTROL bit 1
+    static task run_millicode();
+      int spacing;
+      single_cycle_weights();
+      fill_registers(24, 1'b0);
+      millicode_zero_sums();
+      millicode_control();
+      millicode_divides();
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
     // end of run
     static task finish_run();
       csr_expect(CSR_STATUS, 32'h2, 32'hffff_ffff, "STATUS at the end of the run");
@@ -2871,6 +3148,7 @@
       "csr": driver::run_csr();
       "reset_port": driver::run_reset_port();
       "exceptions": driver::run_exceptions();
+      "millicode": driver::run_millicode();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     driver::finish_run();
--- a/design.json
+++ b/design.json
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
