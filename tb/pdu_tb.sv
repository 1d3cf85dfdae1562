module pdu_tb;

  localparam logic [3:0] OP_ADD = 4'd0;
  localparam logic [3:0] OP_SUB = 4'd1;
  localparam logic [3:0] OP_MUL = 4'd2;
  localparam logic [3:0] OP_MULH = 4'd3;
  localparam logic [3:0] OP_DIV = 4'd4;
  localparam logic [3:0] OP_REM = 4'd5;
  localparam logic [3:0] OP_SRP = 4'd6;
  localparam logic [3:0] OP_CMP = 4'd7;
  localparam logic [3:0] OP_STORE = 4'd8;

  localparam logic [2:0] ST_NONE = 3'd0;
  localparam logic [2:0] ST_DATA = 3'd1;
  localparam logic [2:0] ST_DIVIDE = 3'd2;
  localparam logic [2:0] ST_OVERFLOW = 3'd3;
  localparam logic [2:0] ST_OPERATION = 3'd4;

  localparam logic [3:0] CSR_CONTROL = 4'h0;
  localparam logic [3:0] CSR_STATUS = 4'h1;

  // the core side shows its reset from this many edges after rst_n is first sampled low
  localparam int RESET_TAKES = 3;
  localparam int LONG_LIMIT = 700;
  localparam int NEVER = 32'h3fff_ffff;

  // acceptance to completion of a MUL or DIV whose unit is free
  localparam int MUL_DUE = 25;
  localparam int DIV_DUE = 70;

  typedef logic [127:0] word_t;
  typedef logic [255:0] wide_t;

  typedef struct packed {
    logic [127:0] data;
    logic [1:0] cc;
    logic [2:0] status;
    logic write;
    logic early;
  } outcome_t;

  typedef struct packed {
    logic [3:0] opcode;
    logic [6:0] src_a;
    logic [6:0] src_b;
    logic [6:0] src_c;
    logic use_c;
    logic [6:0] dest;
    logic [5:0] tag;
    logic [5:0] shift;
    logic [3:0] round;
  } request_t;

  function automatic wide_t power_of_ten(input int exponent);
    wide_t value;
    value = 1;
    for (int i = 0; i < exponent; i++) value = value * 10;
    return value;
  endfunction

  localparam wide_t TEN_16 = power_of_ten(16);
  localparam wide_t TEN_31 = power_of_ten(31);

  // ports
  logic clk = 1'b0;
  logic service_clk = 1'b0;
  logic rst_n = 1'b0;
  logic service_rst_n = 1'b0;

  logic issue_valid = 1'b0;
  logic issue_ready;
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

  // run state
  string test_name = "";
  int seed = 1;
  real period_ns = 1.0667;
  int cycle = 0;
  int service_cycle = 0;
  int cycle_limit = 20000;
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;
  bit power_on = 1'b1;

  // register model
  word_t reg_value [128];
  bit reg_defined [128];
  int reg_vis_operand [128];
  int reg_vis_store [128];
  int reg_writers [128];
  int reg_readers [128];
  bit reg_kept [128];
  int conflict_register = -1;
  bit conflict_load_wins = 1'b1;
  bit relaxed_load = 1'b0;
  bit override_operands = 1'b0;
  word_t override_value [3];

  // outstanding operations and stores, by tag
  bit pend_busy [64];
  bit pend_store [64];
  bit pend_probe [64];
  bit pend_exact [64];
  bit pend_long_unit [64];
  bit pend_reserves_dest [64];
  int pend_issue [64];
  logic [3:0] pend_opcode [64];
  logic [6:0] pend_dest [64];
  logic [6:0] pend_source [64][3];
  bit pend_reads [64][3];
  outcome_t pend_expect [64];
  word_t pend_store_data [64];
  int done_edge [64];
  int pend_due [64];

  // last completion written back by the multiplier (0) and the divider (1)
  int last_writeback [2];

  // long units as measured by the run that needs them
  int mul_latency = 0;
  int div_latency = 0;
  int mul_occupancy = 0;
  int div_occupancy = 0;

  // long operations whose completion edges the overlap checks compare with the specification
  localparam int WATCH_LIMIT = 256;
  int watch_count = 0;
  int watch_tag [WATCH_LIMIT];
  int watch_issue [WATCH_LIMIT];
  int watch_done [WATCH_LIMIT];
  logic [3:0] watch_opcode [WATCH_LIMIT];

  // completions stated by the worked cases of the transfer rules
  localparam int STATED_LIMIT = 8;
  int stated_count = 0;
  string stated_case = "";
  int stated_tag [STATED_LIMIT];
  int stated_issue [STATED_LIMIT];
  int stated_edge [STATED_LIMIT];
  logic [2:0] stated_status [STATED_LIMIT];

  // overlap cases met
  int start_gaps [64];
  int own_slot_overlaps = 0;
  int queued_overlaps = 0;
  int moved_starts = 0;
  int divides_after_multiply = 0;

  // source rule, kept from the ports alone
  bit rule_busy [64];
  int rule_accept [64];
  logic [3:0] rule_opcode [64];
  logic [6:0] rule_source [64][3];
  bit rule_reads [64][3];
  bit break_source_rule = 1'b0;
  bit ready_history [1024];

  // core reset tracking: 0 running, 1 rst_n seen low, 2 released and waiting for issue_ready
  int reset_phase = 1;
  int reset_edge = 1;
  int release_edge = 0;
  bit purged = 1'b1;

  // traffic settings
  int issue_percent = 80;
  int load_percent = 30;
  int invalid_percent = 3;
  int recent_percent = 50;
  int stalled_valid_percent = 30;
  int weight [16];
  bit traffic_stop = 1'b0;

  // driver plan for the coming edge
  bit load_planned = 1'b0;
  bit issue_planned = 1'b0;
  request_t planned_request = '0;
  int load_planned_dest = 0;
  word_t load_planned_data = '0;
  int recent_register [8];
  int recent_next = 0;
  int next_register = 0;
  bit probe_store = 1'b0;
  word_t probe_value = '0;

  // register port state: 0 idle, 1 request up, 2 ack seen, 3 request dropped
  int csr_phase = 0;
  bit service_checking = 1'b0;
  int service_quiet_until = 0;
  bit hold_is_set = 1'b0;
  bit hold_may_be_set = 1'b0;
  bit csr_holdoff_check = 1'b0;
  int moving_pins_offset = -1;

  // statistics
  int accepted_count = 0;
  int single_accepted = 0;
  int completed_count = 0;
  int stored_count = 0;
  int loaded_count = 0;
  int ignored_loads = 0;
  int exception_count = 0;
  int long_count = 0;
  int add_latency_max = 0;
  int long_quiet = 0;
  int long_outstanding = 0;
  int outstanding_count = 0;
  int last_long_accept = -100;
  int ready_low_edges = 0;

  // register port requests
  int csr_edges = 0;
  bit csr_job_pending = 1'b0;
  bit csr_job_write = 1'b0;
  logic [3:0] csr_job_address = '0;
  logic [31:0] csr_job_data = '0;
  logic [31:0] csr_job_result = '0;

  // vectors from the Python model
  localparam int VECTOR_LIMIT = 16384;
  logic [567:0] vectors [VECTOR_LIMIT];

  // the reference and the driver live in classes, whose methods Verilator compiles once. Module tasks and
  // functions are inlined at every call, which makes the generated C++ too large to compile quickly.
  class decimal;

    // reference model
    static function bit operand_valid(input word_t value);
      if (value[3:0] < 4'ha) return 1'b0;
      for (int i = 1; i < 32; i++) if (value[4*i +: 4] > 4'd9) return 1'b0;
      return 1'b1;
    endfunction

    static function bit operand_minus(input word_t value);
      return value[3:0] == 4'hb || value[3:0] == 4'hd;
    endfunction

    static function wide_t magnitude(input word_t value);
      logic [63:0] high_part;
      logic [63:0] low_part;
      high_part = 0;
      low_part = 0;
      for (int i = 30; i >= 16; i--) high_part = high_part * 10 + 64'(value[4*i+4 +: 4]);
      for (int i = 15; i >= 0; i--) low_part = low_part * 10 + 64'(value[4*i+4 +: 4]);
      return wide_t'(high_part) * TEN_16 + wide_t'(low_part);
    endfunction

    static function word_t compose(input wide_t digits, input bit minus);
      logic [63:0] high_part;
      logic [63:0] low_part;
      word_t value;
      high_part = 64'(digits / TEN_16);
      low_part = 64'(digits % TEN_16);
      value = '0;
      value[3:0] = minus ? 4'hd : 4'hc;
      for (int i = 0; i < 16; i++) begin
        value[4*i+4 +: 4] = 4'(low_part % 10);
        low_part = low_part / 10;
      end
      for (int i = 16; i < 31; i++) begin
        value[4*i+4 +: 4] = 4'(high_part % 10);
        high_part = high_part / 10;
      end
      return value;
    endfunction

    static function outcome_t finish_result(input wide_t digits, input bit overflow, input bit exact_minus,
                                            input bit a_minus);
      outcome_t result;
      bit minus;
      minus = (digits == 0 && !overflow) ? a_minus : exact_minus;
      result.data = compose(digits, minus);
      result.cc = overflow ? 2'd3 : digits == 0 ? 2'd0 : minus ? 2'd1 : 2'd2;
      result.status = overflow ? ST_OVERFLOW : ST_NONE;
      result.write = 1'b1;
      result.early = 1'b1;
      return result;
    endfunction

    static function bit reads_b(input logic [3:0] opcode);
      return opcode inside {OP_ADD, OP_SUB, OP_MUL, OP_MULH, OP_DIV, OP_REM, OP_CMP};
    endfunction

    static function bit reads_c(input logic [3:0] opcode, input logic use_c);
      return (opcode == OP_DIV || opcode == OP_REM) && use_c;
    endfunction

    static function bit long_opcode(input logic [3:0] opcode);
      return opcode inside {OP_MUL, OP_MULH, OP_DIV, OP_REM};
    endfunction

    static function outcome_t reference(input logic [3:0] opcode, input logic use_c, input logic [5:0] shift,
                                        input logic [3:0] round, input word_t a, input word_t b, input word_t c);
      outcome_t result;
      wide_t ma;
      wide_t mb;
      wide_t mc;
      wide_t sum;
      wide_t product;
      wide_t dividend;
      wide_t digits;
      bit a_minus;
      bit b_minus;
      bit exact_minus;
      bit a_negative;
      bit b_negative;
      int amount;
      int last_digit;

      result = '0;
      result.early = 1'b1;
      if (opcode > OP_STORE) begin
        result.status = ST_OPERATION;
        return result;
      end
      if (opcode == OP_STORE) return result;
      if (!operand_valid(a) || (reads_b(opcode) && !operand_valid(b)) ||
          (reads_c(opcode, use_c) && !operand_valid(c))) begin
        result.status = ST_DATA;
        return result;
      end

      ma = magnitude(a);
      mb = magnitude(b);
      mc = reads_c(opcode, use_c) ? magnitude(c) : '0;
      a_minus = operand_minus(a);
      b_minus = operand_minus(b);

      case (opcode)
        OP_ADD, OP_SUB: begin
          if (opcode == OP_SUB) b_minus = !b_minus;
          if (a_minus == b_minus) begin
            sum = ma + mb;
            exact_minus = a_minus;
          end else if (ma >= mb) begin
            sum = ma - mb;
            exact_minus = a_minus;
          end else begin
            sum = mb - ma;
            exact_minus = b_minus;
          end
          result = finish_result(sum % TEN_31, sum >= TEN_31, exact_minus, a_minus);
        end
        OP_MUL, OP_MULH: begin
          product = ma * mb;
          if (opcode == OP_MUL) result = finish_result(product % TEN_31, product >= TEN_31, a_minus ^ b_minus, a_minus);
          else result = finish_result(product / TEN_31, 1'b0, a_minus ^ b_minus, a_minus);
          result.early = 1'b0;
        end
        OP_DIV, OP_REM: begin
          if (mb == 0) begin
            result.status = ST_DIVIDE;
          end else if (mc >= mb) begin
            result.status = ST_DIVIDE;
            result.early = 1'b0;
          end else begin
            dividend = mc * TEN_31 + ma;
            if (opcode == OP_DIV) result = finish_result(dividend / mb, 1'b0, a_minus ^ b_minus, a_minus);
            else result = finish_result(dividend % mb, 1'b0, a_minus, a_minus);
            result.early = 1'b0;
          end
        end
        OP_SRP: begin
          amount = int'($signed(shift));
          if (amount > 0) begin
            sum = ma * power_of_ten(amount);
            result = finish_result(sum % TEN_31, sum >= TEN_31, a_minus, a_minus);
          end else if (amount == 0) begin
            result = finish_result(ma, 1'b0, a_minus, a_minus);
          end else begin
            digits = ma / power_of_ten(-amount);
            last_digit = int'((ma / power_of_ten(-amount - 1)) % 10);
            if (last_digit + int'(round) >= 10) digits = digits + 1;
            result = finish_result(digits, 1'b0, a_minus, a_minus);
          end
        end
        OP_CMP: begin
          a_negative = a_minus && ma != 0;
          b_negative = b_minus && mb != 0;
          if (a_negative != b_negative) result.cc = a_negative ? 2'd1 : 2'd2;
          else if (ma == mb) result.cc = 2'd0;
          else result.cc = ((ma < mb) != a_negative) ? 2'd1 : 2'd2;
        end
        default: ;
      endcase
      return result;
    endfunction

  endclass

  function automatic void fail(input string message);
    $display("BENCH FAIL: %s (test %s, clk edge %0d)", message, test_name, cycle);
    $finish;
  endfunction

  // start slots and completion edges of long operations by the transfer rules of the interface, for the given
  // occupancy of the multiplier (unit 0) and the divider (unit 1). Every edge is stepped in order, before the
  // operation accepted at that edge.
  class transfer_rule;
    localparam int SIZE = 16;
    int occupancy [2];
    int count;
    int tag [SIZE];
    int accepted [SIZE];
    int unit [SIZE];
    bit early [SIZE];
    bit waits [SIZE];
    int slot [SIZE];
    int writeback [SIZE];
    int done [SIZE];
    int last_slot [2];
    bit last_early [2];
    int last_start [2];
    int last_queued;

    function new(input int multiplier, input int divider);
      occupancy[0] = multiplier;
      occupancy[1] = divider;
      clear();
    endfunction

    function void clear();
      count = 0;
      last_queued = -NEVER;
      for (int u = 0; u < 2; u++) begin
        last_slot[u] = -NEVER;
        last_early[u] = 1'b0;
        last_start[u] = -NEVER;
      end
    endfunction

    function int find(input int op_tag, input int op_accepted);
      for (int k = 0; k < count; k++) if (tag[k] == op_tag && accepted[k] == op_accepted) return k;
      return -1;
    endfunction

    function void remove(input int index);
      for (int k = index; k < count - 1; k++) begin
        tag[k] = tag[k + 1];
        accepted[k] = accepted[k + 1];
        unit[k] = unit[k + 1];
        early[k] = early[k + 1];
        waits[k] = waits[k + 1];
        slot[k] = slot[k + 1];
        writeback[k] = writeback[k + 1];
        done[k] = done[k + 1];
      end
      count--;
    endfunction

    // an operation whose completion edge has passed
    function int overdue(input int at);
      for (int k = 0; k < count; k++) if (done[k] >= 0 && done[k] < at) return k;
      return -1;
    endfunction

    function bit writeback_at(input int at, input bit multiplier_only);
      for (int k = 0; k < count; k++)
        if (writeback[k] == at && !(multiplier_only && unit[k] != 0)) return 1'b1;
      return 1'b0;
    endfunction

    function void start(input int index, input int at);
      int u;
      u = unit[index];
      waits[index] = 1'b0;
      slot[index] = at;
      last_slot[u] = at;
      last_early[u] = early[index];
      if (early[index]) begin
        done[index] = at + 7;
      end else begin
        last_start[u] = at;
        if (u == 0) begin
          writeback[index] = at + MUL_DUE - 7;
          done[index] = at + MUL_DUE;
        end
      end
    endfunction

    // a divide's write-back slot comes 63 edges after its start slot, or one edge later when a multiply's
    // write-back takes that slot. A queued start takes a slot that no write-back takes and that does not follow
    // another queued start, and goes to the oldest waiting operation that its unit allows from its earliest slot:
    // three edges after its acceptance, and no earlier than the slot of the operation of its unit before it plus
    // the occupancy, or plus 5 when that one completed early.
    function void step(input int at);
      bit seen [2];
      int u;
      int earliest;
      for (int k = 0; k < count; k++)
        if (unit[k] == 1 && !early[k] && !waits[k] && done[k] < 0 && slot[k] + DIV_DUE - 7 == at) begin
          writeback[k] = writeback_at(at, 1'b1) ? at + 1 : at;
          done[k] = writeback[k] + 7;
        end
      if (writeback_at(at, 1'b0) || last_queued == at - 1) return;
      seen = '{1'b0, 1'b0};
      for (int k = 0; k < count; k++) begin
        u = unit[k];
        if (!waits[k] || seen[u]) continue;
        seen[u] = 1'b1;
        earliest = accepted[k] + 3;
        if (last_slot[u] + (last_early[u] ? 5 : occupancy[u]) > earliest)
          earliest = last_slot[u] + (last_early[u] ? 5 : occupancy[u]);
        if (earliest <= at) begin
          start(k, at);
          last_queued = at;
          return;
        end
      end
    endfunction

    // a long operation starts in its own slot when no operation of its unit waits or has its slot in the two
    // edges before, and the unit's last start was an occupancy or more ago
    function void accept(input int at, input int op_tag, input int op_unit, input bit op_early);
      bit own;
      if (count == SIZE) fail("more than 16 long operations followed by the transfer rules");
      own = last_slot[op_unit] < at - 2 && at >= last_start[op_unit] + occupancy[op_unit];
      for (int k = 0; k < count; k++) if (waits[k] && unit[k] == op_unit) own = 1'b0;
      tag[count] = op_tag;
      accepted[count] = at;
      unit[count] = op_unit;
      early[count] = op_early;
      waits[count] = 1'b1;
      slot[count] = -1;
      writeback[count] = -NEVER;
      done[count] = -1;
      count++;
      if (own) start(count - 1, at);
    endfunction

  endclass

  // every long operation against the transfer rules, from an edge with none outstanding once the occupancies are
  // measured. A core reset, or a divide that may go either way while CONTROL bit 1 changes, stops the following
  // until none is outstanding again.
  transfer_rule transfer_live;
  bit transfer_armed = 1'b0;
  bit transfer_following = 1'b0;
  int transfer_counts [3] = '{0, 0, 0};

  function automatic string transfer_detail(input int index);
    if (transfer_live.waits[index]) return "no start slot yet";
    if (transfer_live.done[index] < 0)
      return $sformatf("start slot %0d and no write-back slot yet", transfer_live.slot[index]);
    return $sformatf("start slot %0d and completion %0d", transfer_live.slot[index], transfer_live.done[index]);
  endfunction

  function automatic void transfer_complete(input int tag);
    int index;
    if (!transfer_following) return;
    index = transfer_live.find(tag, pend_issue[tag]);
    if (index < 0) return;
    if (transfer_live.done[index] != cycle)
      fail($sformatf("long operation tag %0d opcode %0d accepted at %0d completed at %0d, %s%s", tag, pend_opcode[tag],
                     pend_issue[tag], cycle, "where the transfer rules give ", transfer_detail(index)));
    transfer_counts[0]++;
    if (transfer_live.slot[index] != transfer_live.accepted[index]) transfer_counts[1]++;
    if (transfer_live.early[index]) transfer_counts[2]++;
    transfer_live.remove(index);
  endfunction

  function automatic void transfer_edge();
    int index;
    if (!transfer_following && transfer_armed && reset_phase == 0 && long_outstanding == 0) begin
      transfer_following = 1'b1;
      transfer_live.clear();
    end
    if (!transfer_following) return;
    index = transfer_live.overdue(cycle);
    if (index >= 0)
      fail($sformatf("long operation tag %0d opcode %0d accepted at %0d did not complete at %0d, %s%s",
                     transfer_live.tag[index], pend_opcode[transfer_live.tag[index]], transfer_live.accepted[index],
                     transfer_live.done[index], "where the transfer rules give ", transfer_detail(index)));
    transfer_live.step(cycle);
  endfunction

  function automatic void transfer_stop();
    transfer_following = 1'b0;
  endfunction

  // completions of the worked cases, at the stated edge and with the stated status
  function automatic void check_stated();
    int tag;
    for (int k = 0; k < stated_count; k++) begin
      tag = stated_tag[k];
      if (complete_valid && complete_tag == tag && pend_busy[tag] && pend_issue[tag] == stated_issue[k]) begin
        if (cycle != stated_edge[k] || complete_status !== stated_status[k])
          fail($sformatf("%s: tag %0d accepted at %0d completed at %0d with status %0d, expected %0d with status %0d",
                         stated_case, tag, stated_issue[k], cycle, complete_status, stated_edge[k],
                         stated_status[k]));
        stated_issue[k] = -1;
      end else if (stated_issue[k] >= 0 && cycle > stated_edge[k]) begin
        fail($sformatf("%s: tag %0d accepted at %0d did not complete at %0d", stated_case, tag,
                       stated_issue[k], stated_edge[k]));
      end
    end
  endfunction

  // monitor
  function automatic void retire(input int tag);
    for (int k = 0; k < 3; k++) if (pend_reads[tag][k]) reg_readers[pend_source[tag][k]]--;
    if (pend_reserves_dest[tag]) reg_writers[pend_dest[tag]]--;
    if (pend_long_unit[tag]) long_outstanding--;
    outstanding_count--;
    pend_busy[tag] = 1'b0;
  endfunction

  function automatic void purge();
    for (int tag = 0; tag < 64; tag++) begin
      pend_busy[tag] = 1'b0;
      rule_busy[tag] = 1'b0;
    end
    for (int r = 0; r < 128; r++) begin
      reg_defined[r] = 1'b0;
      reg_writers[r] = 0;
      reg_readers[r] = 0;
      reg_kept[r] = 1'b0;
      reg_vis_operand[r] = 0;
      reg_vis_store[r] = 0;
    end
    for (int k = 0; k < 8; k++) recent_register[k] = -1;
    long_outstanding = 0;
    outstanding_count = 0;
    last_writeback[0] = -1;
    last_writeback[1] = -1;
    transfer_stop();
    purged = 1'b1;
  endfunction

  function automatic string ready_hint();
    if (moving_pins_offset < 0) return "";
    return {", so CONTROL.hold_issue was written by no completed request",
            $sformatf(" (core reset ended %0d clk edges into a service reset)", moving_pins_offset)};
  endfunction

  function automatic void track_reset();
    if (!rst_n) begin
      if (reset_phase != 1) begin
        reset_phase = 1;
        reset_edge = cycle;
        transfer_stop();
        purged = 1'b0;
        hold_is_set = 1'b0;
        hold_may_be_set = 1'b0;
      end
    end else if (reset_phase == 1) begin
      reset_phase = 2;
      release_edge = cycle;
    end
    if (reset_phase == 2 && issue_ready && cycle < release_edge + 3)
      fail("issue_ready high less than three edges after rst_n was sampled high");
    if (reset_phase == 2 && !issue_ready && cycle >= release_edge + 3)
      fail({"issue_ready not high three edges after rst_n was sampled high", ready_hint()});
  endfunction

  function automatic void check_completion();
    int tag;
    outcome_t expected;
    int latency;
    if (!complete_valid) return;
    tag = complete_tag;
    if (reset_phase == 1 && cycle >= reset_edge + RESET_TAKES)
      fail($sformatf("completion of tag %0d after the core reset took effect", tag));
    if (!pend_busy[tag]) fail($sformatf("completion of tag %0d, which is not outstanding", tag));
    if (pend_store[tag]) fail($sformatf("completion of tag %0d, which is a STORE", tag));
    transfer_complete(tag);
    expected = pend_expect[tag];
    latency = cycle - pend_issue[tag];
    if (complete_dest !== pend_dest[tag] || complete_write !== expected.write || complete_cc !== expected.cc ||
        complete_status !== expected.status || (expected.write && complete_data !== expected.data))
      fail({$sformatf("tag %0d opcode %0d issued at %0d: got dest %0d write %0d cc %0d status %0d data %h,", tag,
                      pend_opcode[tag], pend_issue[tag], complete_dest, complete_write, complete_cc, complete_status,
                      complete_data),
            $sformatf(" expected dest %0d write %0d cc %0d status %0d data %h", pend_dest[tag], expected.write,
                      expected.cc, expected.status, expected.data)});
    if (pend_exact[tag] && latency != 7)
      fail($sformatf("tag %0d opcode %0d completed %0d cycles after issue, expected 7", tag, pend_opcode[tag],
                     latency));
    if (latency < 7)
      fail($sformatf("tag %0d opcode %0d completed after %0d cycles", tag, pend_opcode[tag], latency));

    // a long write-back, or a queued operation that completes early, uses a slot in which issue_ready was low
    if (latency != 7 && ready_history[(cycle - 7) % 1024])
      fail($sformatf("tag %0d opcode %0d issued at %0d completed at %0d, but issue_ready was high at %0d", tag,
                     pend_opcode[tag], pend_issue[tag], cycle, cycle - 7));

    // with its unit free a long operation completes at its due edge, or one edge later when the other unit's
    // result was ready at the same edge and took the write-back slot first
    if (pend_due[tag] >= 0 && cycle != pend_due[tag] &&
        !(cycle == pend_due[tag] + 1 && last_writeback[pend_opcode[tag] <= OP_MULH ? 1 : 0] == cycle - 1))
      fail($sformatf("tag %0d opcode %0d accepted at %0d with its unit free completed at %0d, expected %0d", tag,
                     pend_opcode[tag], pend_issue[tag], cycle, pend_due[tag]));
    if (!expected.early) last_writeback[pend_opcode[tag] <= OP_MULH ? 0 : 1] = cycle;
    if ((pend_opcode[tag] == OP_ADD || pend_opcode[tag] == OP_SUB) && latency > add_latency_max)
      add_latency_max = latency;
    if (!expected.early && expected.write) begin
      reg_vis_operand[pend_dest[tag]] = cycle;
      reg_vis_store[pend_dest[tag]] = cycle;
    end
    if (expected.status != ST_NONE && expected.status != ST_OVERFLOW) exception_count++;
    done_edge[tag] = cycle;
    for (int k = 0; k < watch_count; k++)
      if (watch_tag[k] == tag && watch_issue[k] == pend_issue[tag] && watch_done[k] < 0) watch_done[k] = cycle;
    completed_count++;
    rule_busy[tag] = 1'b0;
    retire(tag);
  endfunction

  function automatic void check_store();
    int tag;
    if (!store_valid) return;
    tag = store_tag;
    if (reset_phase == 1 && cycle >= reset_edge + RESET_TAKES)
      fail($sformatf("store of tag %0d after the core reset took effect", tag));
    if (!pend_busy[tag] || !pend_store[tag])
      fail($sformatf("store_valid with tag %0d, which is no outstanding STORE", tag));
    if (cycle != pend_issue[tag] + 4)
      fail($sformatf("STORE tag %0d issued at %0d seen at edge %0d, expected 4 cycles", tag, pend_issue[tag], cycle));
    if (pend_probe[tag]) begin
      if (store_data === pend_store_data[tag])
        fail($sformatf("register %0d holds the value of a load driven during the core reset", pend_source[tag][0]));
    end else if (store_data !== pend_store_data[tag]) begin
      fail($sformatf("STORE tag %0d of register %0d: got %h, expected %h", tag, pend_source[tag][0], store_data,
                     pend_store_data[tag]));
    end
    done_edge[tag] = cycle;
    stored_count++;
    rule_busy[tag] = 1'b0;
    retire(tag);
  endfunction

  function automatic void check_deadlines();
    if (reset_phase != 0) return;
    for (int tag = 0; tag < 64; tag++) begin
      if (!pend_busy[tag]) continue;
      if (pend_store[tag] && cycle >= pend_issue[tag] + 4)
        fail($sformatf("no store_valid for STORE tag %0d issued at %0d", tag, pend_issue[tag]));
      if (pend_exact[tag] && cycle >= pend_issue[tag] + 7)
        fail($sformatf("no completion 7 cycles after issue for tag %0d opcode %0d", tag, pend_opcode[tag]));
      if (cycle - pend_issue[tag] > LONG_LIMIT)
        fail($sformatf("tag %0d opcode %0d issued at %0d never completed", tag, pend_opcode[tag], pend_issue[tag]));
    end
  endfunction

  function automatic void check_ready();
    if (!issue_ready) ready_low_edges++;
    if (reset_phase == 1 && cycle >= reset_edge + RESET_TAKES && issue_ready)
      fail("issue_ready high during the core reset");
    if (reset_phase != 0) return;
    if (hold_is_set && issue_ready) fail("issue_ready high while CONTROL.hold_issue is set");
    if (!hold_may_be_set && long_quiet >= 3 && !issue_ready)
      fail({"issue_ready low with no long operation outstanding and hold_issue clear", ready_hint()});
  endfunction

  function automatic bit rule_readable(input int r, input bit for_store);
    if (!reg_defined[r]) return 1'b0;
    return for_store ? reg_vis_store[r] <= cycle : reg_vis_operand[r] <= cycle;
  endfunction

  function automatic bit load_taken();
    return load_valid && (reset_phase == 0 || (reset_phase == 2 && issue_ready));
  endfunction

  // the core never writes a source of an accepted operation before the operation completes, and never rewrites
  // the register of a STORE accepted at t before t + 3. A queued long operation reads its sources only in its
  // start slot, so the rule holds until its completion. Loads marked relaxed break it on purpose.
  function automatic void source_write(input int r, input string writer);
    for (int tag = 0; tag < 64; tag++) begin
      if (!rule_busy[tag] || rule_accept[tag] >= cycle) continue;
      if (rule_opcode[tag] == OP_STORE && cycle >= rule_accept[tag] + 3) continue;
      for (int k = 0; k < 3; k++)
        if (rule_reads[tag][k] && rule_source[tag][k] == r)
          fail($sformatf("source rule: %s writes register %0d, a source of tag %0d (opcode %0d accepted at %0d)",
                         writer, r, tag, rule_opcode[tag], rule_accept[tag]));
    end
  endfunction

  function automatic void check_source_rule();
    int tag;
    if (load_taken() && !relaxed_load) source_write(load_dest, "a load");
    if (!(issue_valid && issue_ready)) return;
    if (issue_opcode <= OP_SRP) source_write(issue_dest, "an operation's destination");
    tag = issue_tag;
    rule_busy[tag] = 1'b1;
    rule_accept[tag] = cycle;
    rule_opcode[tag] = issue_opcode;
    rule_source[tag][0] = issue_src_a;
    rule_source[tag][1] = issue_src_b;
    rule_source[tag][2] = issue_src_c;
    rule_reads[tag][0] = issue_opcode <= OP_STORE;
    rule_reads[tag][1] = decimal::reads_b(issue_opcode);
    rule_reads[tag][2] = decimal::reads_c(issue_opcode, issue_use_c);
  endfunction

  function automatic void accept_load();
    int r;
    if (!load_valid) return;
    if (reset_phase == 1 && cycle < reset_edge + RESET_TAKES)
      fail("bench drove a load while the core reset takes effect");
    if (!(reset_phase == 0 || (reset_phase == 2 && issue_ready))) begin
      ignored_loads++;
      return;
    end
    r = load_dest;
    if ((reg_writers[r] != 0 || reg_readers[r] != 0) && r != conflict_register && !relaxed_load)
      fail($sformatf("bench rule: load to register %0d while it is read or written by an outstanding operation", r));
    if (r == conflict_register) begin
      if (conflict_load_wins) reg_value[r] = load_data;
      reg_vis_operand[r] = cycle + 6;
      reg_vis_store[r] = cycle + 6;
      conflict_register = -1;
    end else begin
      reg_value[r] = load_data;
      reg_defined[r] = 1'b1;
      reg_vis_operand[r] = cycle;
      reg_vis_store[r] = cycle;
    end
    recent_register[recent_next] = r;
    recent_next = (recent_next + 1) % 8;
    loaded_count++;
  endfunction

  function automatic void accept_issue();
    int tag;
    int sources [3];
    bit reads [3];
    outcome_t expected;
    bit unit_busy;
    logic [3:0] opcode;
    if (reset_phase == 2 && issue_ready) reset_phase = 0;
    if (!(issue_valid && issue_ready)) return;
    if (reset_phase != 0) fail("operation accepted during the core reset");
    tag = issue_tag;
    opcode = issue_opcode;
    if (pend_busy[tag]) fail($sformatf("bench rule: tag %0d reused while outstanding", tag));
    sources[0] = issue_src_a;
    sources[1] = issue_src_b;
    sources[2] = issue_src_c;
    reads[0] = opcode <= OP_STORE;
    reads[1] = decimal::reads_b(opcode);
    reads[2] = decimal::reads_c(opcode, issue_use_c);
    accepted_count++;
    pend_busy[tag] = 1'b1;
    pend_issue[tag] = cycle;
    pend_opcode[tag] = opcode;
    pend_dest[tag] = issue_dest;
    pend_store[tag] = opcode == OP_STORE;
    pend_probe[tag] = 1'b0;
    pend_exact[tag] = 1'b0;
    pend_due[tag] = -1;
    pend_long_unit[tag] = 1'b0;
    pend_reserves_dest[tag] = 1'b0;
    for (int k = 0; k < 3; k++) begin
      pend_source[tag][k] = 7'(sources[k]);
      pend_reads[tag][k] = reads[k];
    end
    outstanding_count++;

    if (opcode == OP_STORE) begin
      if (override_operands) begin
        pend_store_data[tag] = override_value[0];
        pend_reads[tag][0] = 1'b0;
      end else if (probe_store) begin
        pend_probe[tag] = 1'b1;
        pend_reads[tag][0] = 1'b0;
        pend_store_data[tag] = probe_value;
      end else begin
        if (!rule_readable(sources[0], 1'b1))
          fail($sformatf("bench rule: STORE of register %0d before it is visible", sources[0]));
        pend_store_data[tag] = reg_value[sources[0]];
        reg_readers[sources[0]]++;
      end
      return;
    end

    for (int k = 0; k < 3; k++) begin
      if (!reads[k] || override_operands) continue;
      if (!rule_readable(sources[k], 1'b0))
        fail($sformatf("bench rule: opcode %0d reads register %0d before it is visible", opcode, sources[k]));
    end
    if (override_operands)
      expected = decimal::reference(opcode, issue_use_c, issue_shift, issue_round, override_value[0], override_value[1],
                           override_value[2]);
    else
      expected = decimal::reference(opcode, issue_use_c, issue_shift, issue_round, reg_value[sources[0]],
                           reg_value[sources[1]], reg_value[sources[2]]);
    pend_expect[tag] = expected;
    unit_busy = 1'b0;
    if (decimal::long_opcode(opcode)) begin
      for (int other = 0; other < 64; other++) begin
        if (other == tag || !pend_busy[other] || !pend_long_unit[other]) continue;
        if ((pend_opcode[other] <= OP_MULH) == (opcode <= OP_MULH)) unit_busy = 1'b1;
      end
      pend_long_unit[tag] = 1'b1;
      if (transfer_following) transfer_live.accept(cycle, tag, opcode <= OP_MULH ? 0 : 1, expected.early);
      long_outstanding++;
      last_long_accept = cycle;
      long_count++;
    end else begin
      single_accepted++;
    end
    pend_exact[tag] = expected.early && !unit_busy;
    if (decimal::long_opcode(opcode) && !expected.early && !unit_busy)
      pend_due[tag] = cycle + (opcode <= OP_MULH ? MUL_DUE : DIV_DUE);

    if (opcode <= OP_SRP) begin
      if (reg_writers[issue_dest] != 0 || reg_readers[issue_dest] != 0 || (load_valid && load_dest == issue_dest))
        fail($sformatf("bench rule: register %0d written while in use", issue_dest));
      for (int k = 0; k < 3; k++)
        if (reads[k] && sources[k] == issue_dest) fail("bench rule: destination is also a source");
    end
    for (int k = 0; k < 3; k++) if (reads[k]) reg_readers[sources[k]]++;

    if (opcode <= OP_SRP) begin
      pend_reserves_dest[tag] = 1'b1;
      reg_writers[issue_dest]++;
      if (expected.write) begin
        reg_value[issue_dest] = expected.data;
        reg_defined[issue_dest] = 1'b1;
        if (expected.early) begin
          reg_vis_operand[issue_dest] = cycle + 4;
          reg_vis_store[issue_dest] = cycle + 4;
          recent_register[recent_next] = issue_dest;
          recent_next = (recent_next + 1) % 8;
        end else begin
          reg_vis_operand[issue_dest] = NEVER;
          reg_vis_store[issue_dest] = NEVER;
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > cycle_limit) fail($sformatf("watchdog after %0d clk cycles", cycle_limit));
    track_reset();
    ready_history[cycle % 1024] = issue_ready;
    if (power_on && cycle >= 8) power_on = 1'b0;
    if (!power_on) begin
      check_stated();
      check_completion();
      check_store();
      check_deadlines();
      check_ready();
      transfer_edge();
    end
    check_source_rule();
    accept_load();
    accept_issue();
    if (reset_phase == 1 && !purged && cycle >= reset_edge + RESET_TAKES - 1) purge();
    if (long_outstanding > 0 || last_long_accept == cycle) long_quiet = 0;
    else long_quiet++;
  end

  always @(posedge service_clk) begin
    service_cycle = service_cycle + 1;
    if (service_checking && service_cycle >= service_quiet_until) begin
      if (csr_ack && csr_phase == 0) fail("csr_ack high with no request");
    end
    if (csr_holdoff_check && csr_ack) fail("csr_ack high while the core is in reset");
  end

  class driver;

    // pseudo-random numbers
    static function logic [31:0] random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32];
    endfunction

    static function int random_below(input int limit);
      return int'(random_word() % limit);
    endfunction

    static function bit chance(input int percent);
      return random_below(100) < percent;
    endfunction

    static function word_t random_bits();
      return {random_word(), random_word(), random_word(), random_word()};
    endfunction

    // operand values
    static function logic [3:0] random_sign();
      int pick;
      pick = random_below(100);
      if (pick < 40) return 4'hc;
      if (pick < 75) return 4'hd;
      if (pick < 82) return 4'ha;
      if (pick < 88) return 4'hb;
      if (pick < 94) return 4'he;
      return 4'hf;
    endfunction

    static function word_t spoil(input word_t value);
      word_t spoiled;
      spoiled = value;
      if (chance(40)) spoiled[3:0] = 4'(random_below(10));
      else spoiled[4*random_below(31)+4 +: 4] = 4'(10 + random_below(6));
      return spoiled;
    endfunction

    static function word_t number_of_length(input int length, input logic [3:0] sign);
      word_t value;
      value = '0;
      for (int i = 0; i < length; i++) value[4*i+4 +: 4] = 4'(random_below(10));
      if (length > 0 && value[4*length +: 4] == 0) value[4*length +: 4] = 4'(1 + random_below(9));
      value[3:0] = sign;
      return value;
    endfunction

    static function word_t random_number(input bit invalid);
      int pick;
      word_t value;
      pick = random_below(100);
      if (pick < 8) value = number_of_length(0, random_sign());
      else if (pick < 22) value = number_of_length(31, random_sign());
      else if (pick < 30) value = number_of_length(1 + random_below(4), random_sign());
      else value = number_of_length(1 + random_below(31), random_sign());
      if (pick >= 8 && pick < 14) for (int i = 26; i < 31; i++) value[4*i+4 +: 4] = 4'd9;
      return invalid ? spoil(value) : value;
    endfunction

    static function word_t small_number(input int value, input bit minus);
      return decimal::compose(wide_t'(value), minus);
    endfunction

    static function word_t shifted_one(input int position, input int digit, input bit minus);
      return decimal::compose(wide_t'(digit) * power_of_ten(position), minus);
    endfunction

    static function logic [5:0] random_shift();
      int pick;
      pick = random_below(100);
      if (pick < 40) return 6'(random_below(9) - 4);
      if (pick < 50) return 6'd0;
      return 6'(random_word());
    endfunction

    static function logic [3:0] random_round();
      int pick;
      pick = random_below(100);
      if (pick < 40) return 4'd5;
      if (pick < 60) return 4'd0;
      return 4'(random_word());
    endfunction

    // clk domain driver
    static function void prepare_edge();
      word_t junk;
      issue_valid = 1'b0;
      load_valid = 1'b0;
      load_planned = 1'b0;
      issue_planned = 1'b0;
      probe_store = 1'b0;
      override_operands = 1'b0;
      relaxed_load = 1'b0;
      junk = random_bits();
      {issue_opcode, issue_src_a, issue_src_b, issue_src_c, issue_use_c, issue_dest, issue_tag, issue_shift,
       issue_round} = junk[$bits(request_t)-1:0];
      load_dest = 7'(random_word());
      load_data = random_bits();
    endfunction

    static task next_edge();
      @(negedge clk);
      prepare_edge();
    endtask

    static task idle_edges(input int count);
      repeat (count) next_edge();
    endtask

    static task wait_ready();
      int waited;
      waited = 0;
      next_edge();
      while (!issue_ready) begin
        next_edge();
        waited++;
        if (waited > LONG_LIMIT) fail("issue_ready stayed low");
      end
    endtask

    static function bit peek_visible(input int r);
      int tag;
      if (!complete_valid || !complete_write) return 1'b0;
      tag = complete_tag;
      return pend_busy[tag] && !pend_store[tag] && !pend_expect[tag].early && pend_expect[tag].write &&
             pend_dest[tag] == r && complete_dest == r;
    endfunction

    static function bit planned_writes(input int r);
      return issue_planned && planned_request.opcode <= OP_SRP && planned_request.dest == r;
    endfunction

    static function bit planned_reads(input int r);
      request_t planned;
      planned = planned_request;
      return issue_planned && ((planned.opcode <= OP_STORE && planned.src_a == r) ||
                               (decimal::reads_b(planned.opcode) && planned.src_b == r) ||
                               (decimal::reads_c(planned.opcode, planned.use_c) && planned.src_c == r));
    endfunction

    // the traffic neither reads nor writes a kept register
    static function bit readable(input int r, input bit for_store);
      if (planned_writes(r) || reg_kept[r]) return 1'b0;
      if (load_planned && load_planned_dest == r) return 1'b1;
      if (!reg_defined[r]) return 1'b0;
      if (peek_visible(r)) return 1'b1;
      return for_store ? reg_vis_store[r] <= cycle + 1 : reg_vis_operand[r] <= cycle + 1;
    endfunction

    static function word_t current_value(input int r);
      return (load_planned && load_planned_dest == r) ? load_planned_data : reg_value[r];
    endfunction

    static function bit writable(input int r);
      return reg_writers[r] == 0 && reg_readers[r] == 0 && !reg_kept[r] && !(load_planned && load_planned_dest == r) &&
             !planned_writes(r) && !planned_reads(r);
    endfunction

    // filter: 0 any, 1 valid, 2 valid and not zero, 3 valid and below bound
    static function bit passes(input int r, input int filter, input word_t bound);
      word_t value;
      value = current_value(r);
      if (filter == 0) return 1'b1;
      if (!decimal::operand_valid(value)) return 1'b0;
      if (filter == 2) return value[127:4] != 0;
      if (filter == 3) return value[127:4] < bound[127:4];
      return 1'b1;
    endfunction

    static function int pick_readable(input bit for_store, input int filter, input word_t bound);
      int start;
      int r;
      if (chance(recent_percent)) begin
        for (int attempt = 0; attempt < 3; attempt++) begin
          r = recent_register[random_below(8)];
          if (r >= 0 && readable(r, for_store) && passes(r, filter, bound)) return r;
        end
      end
      start = random_below(128);
      for (int i = 0; i < 128; i++) begin
        r = (start + i) % 128;
        if (readable(r, for_store) && passes(r, filter, bound)) return r;
      end
      return -1;
    endfunction

    static function int pick_writable(input int a, input int b, input int c);
      int start;
      int r;
      start = random_below(128);
      for (int i = 0; i < 128; i++) begin
        r = (start + i) % 128;
        if (writable(r) && r != a && r != b && r != c) return r;
      end
      return -1;
    endfunction

    static function int pick_tag();
      int start;
      start = random_below(64);
      for (int i = 0; i < 64; i++) if (!pend_busy[(start + i) % 64]) return (start + i) % 64;
      return -1;
    endfunction

    static function int pick_opcode();
      int total;
      int pick;
      total = 0;
      for (int op = 0; op < 16; op++) total += weight[op];
      pick = random_below(total);
      for (int op = 0; op < 16; op++) begin
        if (pick < weight[op]) return op;
        pick -= weight[op];
      end
      return 0;
    endfunction

    static function void plan_load(input int r, input word_t value);
      load_valid = 1'b1;
      load_dest = 7'(r);
      load_data = value;
      load_planned = 1'b1;
      load_planned_dest = r;
      load_planned_data = value;
    endfunction

    static function void plan_issue(input request_t request);
      issue_valid = 1'b1;
      issue_planned = 1'b1;
      planned_request = request;
      {issue_opcode, issue_src_a, issue_src_b, issue_src_c, issue_use_c, issue_dest, issue_tag, issue_shift,
       issue_round} = request;
    endfunction

    // a legal operation for the coming edge, or none
    static function bit build_request(input int opcode, output request_t request);
      int a;
      int b;
      int c;
      int tag;
      int dest;
      request = request_t'(random_bits());
      request.opcode = 4'(opcode);
      a = -1;
      b = -1;
      c = -1;
      tag = pick_tag();
      if (tag < 0) return 1'b0;
      request.tag = 6'(tag);
      if (opcode > OP_STORE) return 1'b1;
      if (opcode == OP_STORE) begin
        a = pick_readable(1'b1, 0, '0);
        if (a < 0) return 1'b0;
        request.src_a = 7'(a);
        return 1'b1;
      end
      a = pick_readable(1'b0, 0, '0);
      if (a < 0) return 1'b0;
      request.src_a = 7'(a);
      if (decimal::reads_b(4'(opcode))) begin
        b = pick_readable(1'b0, (opcode == OP_DIV || opcode == OP_REM) && chance(90) ? 2 : 0, '0);
        if (b < 0) return 1'b0;
        request.src_b = 7'(b);
      end
      if (opcode == OP_DIV || opcode == OP_REM) begin
        request.use_c = chance(50);
        if (request.use_c) begin
          c = pick_readable(1'b0, chance(85) ? 3 : 0, current_value(b));
          if (c < 0) return 1'b0;
          request.src_c = 7'(c);
        end
      end
      request.shift = random_shift();
      request.round = random_round();
      if (opcode <= OP_SRP) begin
        dest = pick_writable(a, b, c);
        if (dest < 0) return 1'b0;
        request.dest = 7'(dest);
      end
      return 1'b1;
    endfunction

    static function void random_decision(input bit must_issue);
      request_t request;
      int r;
      if (chance(load_percent)) begin
        r = pick_writable(-1, -1, -1);
        if (r >= 0) plan_load(r, random_number(chance(invalid_percent)));
      end
      if (must_issue || (chance(issue_percent) && (issue_ready || chance(stalled_valid_percent)))) begin
        if (build_request(pick_opcode(), request)) plan_issue(request);
        else if (must_issue) fail("bench found no legal operation for a back-to-back slot");
      end
    endfunction

    static task traffic(input int edges);
      for (int i = 0; i < edges && !traffic_stop; i++) begin
        next_edge();
        random_decision(1'b0);
      end
    endtask

    static function void set_weights(input int add, input int sub, input int mul, input int mulh, input int div,
                                     input int remainder, input int srp, input int compare, input int store,
                                     input int reserved);
      weight[OP_ADD] = add;
      weight[OP_SUB] = sub;
      weight[OP_MUL] = mul;
      weight[OP_MULH] = mulh;
      weight[OP_DIV] = div;
      weight[OP_REM] = remainder;
      weight[OP_SRP] = srp;
      weight[OP_CMP] = compare;
      weight[OP_STORE] = store;
      for (int op = 9; op < 16; op++) weight[op] = reserved;
    endfunction

    static function void single_cycle_weights();
      set_weights(300, 200, 0, 0, 0, 0, 150, 100, 100, 0);
    endfunction

    static function void mixed_weights();
      set_weights(300, 200, 30, 10, 6, 4, 150, 100, 120, 1);
    endfunction

    static task drain();
      int waited;
      waited = 0;
      while (outstanding_count > 0) begin
        next_edge();
        waited++;
        if (waited > 2000) fail("operations still outstanding at the end of the run");
      end
      idle_edges(12);
    endtask

    static task wait_long_quiet();
      int waited;
      waited = 0;
      while (long_outstanding > 0 || outstanding_count > 0) begin
        next_edge();
        waited++;
        if (waited > 2000) fail("long operations still outstanding");
      end
      idle_edges(3);
    endtask

    // directed helpers
    static function void expect_ready();
      if (!issue_ready) fail("issue_ready low where the core expects a free issue slot");
    endfunction

    static function int fresh_register();
      int r;
      for (int i = 0; i < 128; i++) begin
        r = next_register;
        next_register = (next_register + 1) % 128;
        if (writable(r)) return r;
      end
      fail("no free register");
      return 0;
    endfunction

    static function int put_op(input logic [3:0] opcode, input int a, input int b, input int c, input bit use_c,
                               input int dest, input logic [5:0] shift, input logic [3:0] round);
      request_t request;
      int tag;
      expect_ready();
      tag = pick_tag();
      if (tag < 0) fail("no free tag");
      request.opcode = opcode;
      request.src_a = 7'(a);
      request.src_b = 7'(b);
      request.src_c = 7'(c);
      request.use_c = use_c;
      request.dest = 7'(dest);
      request.tag = 6'(tag);
      request.shift = shift;
      request.round = round;
      plan_issue(request);
      return tag;
    endfunction

    static function int put_store(input int r);
      return put_op(OP_STORE, r, 0, 0, 1'b0, 0, 6'd0, 4'd0);
    endfunction

    // a long operation on registers that hold valid operands, at an edge with issue_ready high
    static function int put_picked(input logic [3:0] opcode, input int b_filter);
      int a;
      int b;
      int dest;
      a = pick_readable(1'b0, 1, '0);
      b = pick_readable(1'b0, b_filter, '0);
      dest = pick_writable(a, b, -1);
      if (a < 0 || b < 0 || dest < 0) fail("no operands for a long operation");
      return put_op(opcode, a, b, 0, 1'b0, dest, 6'(random_below(5) - 2), 4'd5);
    endfunction

    static function void put_single(input logic [3:0] opcode);
      int a;
      int b;
      int dest;
      a = pick_readable(1'b0, 0, '0);
      b = pick_readable(1'b0, 0, '0);
      dest = pick_writable(a, b, -1);
      if (a < 0 || b < 0 || dest < 0) fail("no operands for a single-cycle operation");
      void'(put_op(opcode, a, b, 0, 1'b0, dest, 6'(random_below(5) - 2), 4'd5));
    endfunction

    static task loaded_register(input word_t value, output int r);
      next_edge();
      r = fresh_register();
      plan_load(r, value);
    endtask

    // loads the operands on three edges, then issues the operation
    static task quick_op(input logic [3:0] opcode, input word_t a_value, input word_t b_value, input word_t c_value,
                         input bit use_c, input logic [5:0] shift, input logic [3:0] round, output int dest);
      int registers [3];
      word_t values [3];
      values[0] = a_value;
      values[1] = b_value;
      values[2] = c_value;
      for (int k = 0; k < 3; k++) begin
        next_edge();
        registers[k] = fresh_register();
        plan_load(registers[k], values[k]);
      end
      dest = fresh_register();
      wait_ready();
      void'(put_op(opcode, registers[0], registers[1], registers[2], use_c, dest, shift, round));
    endtask

    static task store_of(input int r);
      wait_ready();
      void'(put_store(r));
    endtask

    static task wait_done(input int tag, input int issued);
      int waited;
      waited = 0;
      while (pend_busy[tag] && pend_issue[tag] == issued) begin
        next_edge();
        waited++;
        if (waited > LONG_LIMIT) fail($sformatf("tag %0d never completed", tag));
      end
    endtask

    // register port master
    static function void csr_start(input bit write, input logic [3:0] address, input logic [31:0] data);
      csr_write = write;
      csr_addr = address;
      csr_wdata = data;
      csr_req = 1'b1;
      csr_phase = 1;
      if (write && address == CSR_CONTROL) begin
        if (data[0]) hold_may_be_set = 1'b1;
        else hold_is_set = 1'b0;
      end
    endfunction

    static task csr_wait_ack(output logic [31:0] read_data);
      int waited;
      waited = 0;
      do begin
        @(posedge service_clk);
        waited++;
        if (waited > 80) fail("csr_ack never rose");
      end while (!csr_ack);
      read_data = csr_rdata;
      csr_edges = waited;
      csr_phase = 2;
      if (csr_write && csr_addr == CSR_CONTROL) begin
        if (csr_wdata[0]) hold_is_set = 1'b1;
        else hold_may_be_set = 1'b0;
      end
    endtask

    static task csr_release();
      int waited;
      logic [31:0] junk;
      @(negedge service_clk);
      csr_req = 1'b0;
      csr_phase = 3;
      waited = 0;
      do begin
        @(posedge service_clk);
        waited++;
        if (waited > 80) fail("csr_ack never fell");
      end while (csr_ack);
      csr_edges = waited;
      csr_phase = 0;
      @(negedge service_clk);
      junk = random_word();
      csr_write = junk[0];
      csr_addr = junk[7:4];
      csr_wdata = random_word();
    endtask

    static task csr_transfer(input bit write, input logic [3:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
      csr_job_write = write;
      csr_job_address = address;
      csr_job_data = data;
      csr_job_pending = 1'b1;
      wait (!csr_job_pending);
      read_data = csr_job_result;
    endtask

    static task csr_set(input logic [3:0] address, input logic [31:0] data);
      logic [31:0] ignored;
      csr_transfer(1'b1, address, data, ignored);
    endtask

    static task csr_expect(input logic [3:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
      logic [31:0] value;
      csr_transfer(1'b0, address, '0, value);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("%s: register %0h read %h, expected %h (mask %h)", what, address, value, expected, mask));
    endtask

    // resets and clocks
    static task start_clocks();
      real high_ns;
      real low_ns;
      high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
      low_ns = period_ns - high_ns;
      fork
        forever begin
          #(low_ns * 1ns) clk = 1'b1;
          #(high_ns * 1ns) clk = 1'b0;
        end
        begin
          #(1.37ns);
          forever begin
            service_clk = 1'b1;
            #(2.5ns) service_clk = 1'b0;
            #(2.5ns);
          end
        end
      join_none
    endtask

    static task wait_running();
      int waited;
      waited = 0;
      while (reset_phase != 0) begin
        next_edge();
        waited++;
        if (waited > 40) fail("the core did not leave reset");
      end
    endtask

    static task power_on_reset();
      rst_n = 1'b0;
      service_rst_n = 1'b0;
      purge();
      idle_edges(8);
      repeat (3) @(negedge service_clk);
      service_rst_n = 1'b1;
      service_quiet_until = service_cycle + 2;
      service_checking = 1'b1;
      next_edge();
      rst_n = 1'b1;
      wait_running();
    endtask

    static task fill_registers(input int count, input bit allow_invalid);
      for (int i = 0; i < count; i++) begin
        next_edge();
        plan_load(fresh_register(), random_number(allow_invalid && chance(invalid_percent)));
      end
    endtask

    // sustained workload and throughput figures
    static task run_workload();
      int start_accepted;
      int start_cycle;
      int spacing;
      int mul_spacing;
      int div_spacing;
      int per_kcycle;

      mixed_weights();
      issue_percent = 85;
      load_percent = 35;
      invalid_percent = 2;
      fill_registers(96, 1'b0);
      traffic(3000);

      mul_spacing = 0;
      div_spacing = 0;
      for (int round = 0; round < 4; round++) begin
        back_to_back_pair(round % 2 == 1 ? OP_DIV : OP_MUL, spacing);
        if (round % 2 == 1 && spacing > div_spacing) div_spacing = spacing;
        if (round % 2 == 0 && spacing > mul_spacing) mul_spacing = spacing;
      end

      // back-to-back single-cycle operations
      wait_long_quiet();
      set_weights(350, 250, 0, 0, 0, 0, 250, 150, 0, 0);
      start_accepted = 0;
      start_cycle = 0;
      for (int i = 0; i < 2000; i++) begin
        next_edge();
        if (i == 0) begin
          start_accepted = single_accepted;
          start_cycle = cycle;
        end
        random_decision(1'b1);
      end
      next_edge();
      per_kcycle = (single_accepted - start_accepted) * 1000 / (cycle - start_cycle);

      mixed_weights();
      traffic(1500);
      drain();
      $display("FIGURE alu_ops_per_kcycle %0d", per_kcycle);
      $display("FIGURE add_latency_cycles %0d", add_latency_max);
      $display("FIGURE mul_cycles %0d", mul_spacing);
      $display("FIGURE div_cycles %0d", div_spacing);
    endtask

    // two long operations issued on consecutive edges, with single-cycle traffic around them
    static task back_to_back_pair(input logic [3:0] opcode, output int spacing);
      int first;
      int second;
      int first_issue;
      int second_issue;
      int first_done;
      int second_done;
      int waited;
      wait_long_quiet();
      wait_ready();
      first = put_picked(opcode, 2);
      first_issue = cycle + 1;
      next_edge();
      second = put_picked(opcode, 2);
      second_issue = cycle + 1;
      single_cycle_weights();
      waited = 0;
      first_done = -1;
      second_done = -1;
      while (first_done < 0 || second_done < 0) begin
        next_edge();
        if (first_done < 0 && !(pend_busy[first] && pend_issue[first] == first_issue))
          first_done = done_edge[first];
        if (second_done < 0 && !(pend_busy[second] && pend_issue[second] == second_issue))
          second_done = done_edge[second];
        random_decision(1'b0);
        waited++;
        if (waited > LONG_LIMIT) fail("back-to-back pair never completed");
      end
      spacing = second_done > first_done ? second_done - first_done : first_done - second_done;
      mixed_weights();
    endtask

    // the occupancies are measured first, so that the transfer rules follow every long operation of the run
    static task run_random();
      single_cycle_weights();
      fill_registers(48, 1'b0);
      measure_long_units();
      for (int segment = 0; segment < 16; segment++) begin
        issue_percent = 30 + random_below(71);
        load_percent = 10 + random_below(60);
        invalid_percent = random_below(6);
        recent_percent = random_below(90);
        stalled_valid_percent = random_below(60);
        set_weights(20 + random_below(300), random_below(200), random_below(80), random_below(40), random_below(25),
                    random_below(20), random_below(200), random_below(100), random_below(120), random_below(6));
        if (segment == 0) fill_registers(64, 1'b1);
        traffic(400 + random_below(200));
      end
      drain();
    endtask

    // directed review cases
    static task run_directed();
      single_cycle_weights();
      fill_registers(24, 1'b0);
      directed_queued_source();
      directed_load_bypass();
      directed_result_bypass();
      directed_long_bypass();
      directed_store_raw();
      directed_special_values();
      directed_write_conflict();
      directed_outside_rules();
      directed_store_bypass();
      directed_product_signs();
      drain();
    endtask

    // a queued DIV or REM whose divisor is rewritten at the edge that samples its completion, at the next edge,
    // or by an ADD issued at that edge. The reference takes the operands at acceptance. +break_source_rule
    // rewrites the divisor while the DIV waits, which the source rule must stop.
    static task directed_queued_source();
      int a;
      int b;
      int dividend;
      int divisor;
      int high;
      int waiting;
      int waited;
      for (int variant = 0; variant < 3; variant++) begin
        drain();
        wait_long_quiet();
        loaded_register(random_number(1'b0), a);
        loaded_register(number_of_length(1 + random_below(30), random_sign()), b);
        loaded_register(random_number(1'b0), dividend);
        loaded_register(number_of_length(8 + random_below(20), random_sign()), divisor);
        loaded_register(number_of_length(random_below(6), 4'hc), high);

        // a reader of the divisor still outstanding at the completion, or a write to a or b, would make the
        // rewrite or the ADD below break the source or visibility rule
        reg_kept[a] = 1'b1;
        reg_kept[b] = 1'b1;
        reg_kept[divisor] = 1'b1;
        wait_ready();
        void'(put_op(OP_DIV, a, b, 0, 1'b0, fresh_register(), 6'd0, 4'd0));
        next_edge();
        waiting = put_op(variant == 1 ? OP_REM : OP_DIV, dividend, divisor, high, 1'b1, fresh_register(), 6'd0,
                         4'd0);

        // traffic until the completion of the waiting operation is sampled at the coming edge
        waited = 0;
        do begin
          next_edge();
          if (complete_valid && complete_tag == waiting && pend_busy[waiting]) break;
          if (break_source_rule && waited == 12) plan_load(divisor, random_number(1'b0));
          else random_decision(1'b0);
          waited++;
          if (waited > LONG_LIMIT) fail("queued DIV never completed");
        end while (1'b1);
        if (waited < 100)
          fail($sformatf("the second DIV completed %0d edges after issue, so it did not wait", waited + 1));
        reg_kept[a] = 1'b0;
        reg_kept[b] = 1'b0;
        reg_kept[divisor] = 1'b0;

        case (variant)
          0: plan_load(divisor, number_of_length(1 + random_below(30), random_sign()));
          1: begin
            if (issue_ready) void'(put_op(OP_ADD, a, b, 0, 1'b0, divisor, 6'd0, 4'd0));
            else plan_load(divisor, number_of_length(1 + random_below(30), random_sign()));
          end
          default: begin
            next_edge();
            plan_load(divisor, number_of_length(1 + random_below(30), random_sign()));
          end
        endcase
        drain();
        store_of(divisor);
        next_edge();
        void'(put_op(OP_DIV, dividend, divisor, 0, 1'b0, fresh_register(), 6'd0, 4'd0));
        drain();
      end
    endtask

    // STOREs at distances 3, 4 and 5 from ADD, SRP and the write-back slot of MUL and DIV, with unrelated
    // results in between in every other case. Distance 3 sends the previous value.
    static task directed_store_bypass();
      int a;
      int b;
      int produced;
      int tag;
      int issued;
      int slot;
      int distance;
      logic [3:0] opcode;
      word_t previous;
      word_t result;
      for (int kind = 0; kind < 4; kind++) begin
        for (int mixed = 0; mixed < 2; mixed++) begin
          drain();
          wait_long_quiet();
          opcode = kind == 0 ? OP_ADD : kind == 1 ? OP_SRP : kind == 2 ? OP_MUL : OP_DIV;
          loaded_register(random_number(1'b0), a);
          loaded_register(number_of_length(1 + random_below(kind == 3 ? 12 : 31), random_sign()), b);
          loaded_register(random_number(1'b0), produced);
          idle_edges(2);
          previous = reg_value[produced];
          wait_ready();
          tag = put_op(opcode, a, b, 0, 1'b0, produced, 6'(random_below(7) - 3), 4'd5);
          issued = cycle + 1;
          slot = issued + (kind == 2 ? 18 : kind == 3 ? 63 : 0);
          next_edge();
          result = reg_value[produced];
          while (cycle + 1 <= slot + 5) begin
            distance = cycle + 1 - slot;
            if (distance >= 3) begin
              if (distance == 3 || kind >= 2) begin
                override_operands = 1'b1;
                override_value[0] = distance == 3 ? previous : result;
              end
              void'(put_store(produced));
            end else if (mixed == 1 && issue_ready && distance != 0) begin
              void'(put_op(OP_ADD, a, b, 0, 1'b0, fresh_register(), 6'd0, 4'd0));
            end
            next_edge();
          end
          wait_done(tag, issued);
          if (kind >= 2 && done_edge[tag] != slot + 7)
            fail($sformatf("opcode %0d issued at %0d completed at %0d, not at %0d as its STOREs assumed", opcode,
                           issued, done_edge[tag], slot + 7));
          store_of(produced);
        end
      end
    endtask

    // products divided back. The stated outcomes are typed in and the reference must agree with them.
    static task directed_product_signs();
      word_t a_values [2];
      word_t b_values [2];
      word_t divisors [2];
      outcome_t low [2];
      outcome_t high [2];
      outcome_t quotient [2];
      outcome_t remainder [2];
      int registers [3];
      int low_register;
      int high_register;
      a_values[0] = shifted_one(30, 1, 1'b0);
      b_values[0] = small_number(10, 1'b1);
      divisors[0] = small_number(10, 1'b0);
      low[0] = {{124'h0, 4'hd}, 2'd3, ST_OVERFLOW, 2'b10};
      high[0] = {{120'h0, 4'h1, 4'hd}, 2'd1, ST_NONE, 2'b10};
      quotient[0] = {shifted_one(30, 1, 1'b1), 2'd1, ST_NONE, 2'b10};
      remainder[0] = {{124'h0, 4'hd}, 2'd0, ST_NONE, 2'b10};

      a_values[1] = small_number(2, 1'b1);
      b_values[1] = small_number(3, 1'b1);
      divisors[1] = small_number(3, 1'b0);
      low[1] = {{120'h0, 4'h6, 4'hc}, 2'd2, ST_NONE, 2'b10};
      high[1] = {{124'h0, 4'hd}, 2'd0, ST_NONE, 2'b10};
      quotient[1] = {{120'h0, 4'h2, 4'hc}, 2'd2, ST_NONE, 2'b10};
      remainder[1] = {{124'h0, 4'hc}, 2'd0, ST_NONE, 2'b10};
      for (int pair = 0; pair < 2; pair++) begin
        same_outcome(decimal::reference(OP_MUL, 1'b0, '0, '0, a_values[pair], b_values[pair], '0), low[pair], "MUL");
        same_outcome(decimal::reference(OP_MULH, 1'b0, '0, '0, a_values[pair], b_values[pair], '0), high[pair],
                     "MULH");
        same_outcome(decimal::reference(OP_DIV, 1'b1, '0, '0, low[pair].data, divisors[pair], high[pair].data),
                     quotient[pair], "DIV");
        same_outcome(decimal::reference(OP_REM, 1'b1, '0, '0, low[pair].data, divisors[pair], high[pair].data),
                     remainder[pair], "REM");

        drain();
        wait_long_quiet();
        loaded_register(a_values[pair], registers[0]);
        loaded_register(b_values[pair], registers[1]);
        loaded_register(divisors[pair], registers[2]);
        low_register = fresh_register();
        wait_ready();
        void'(put_op(OP_MUL, registers[0], registers[1], 0, 1'b0, low_register, 6'd0, 4'd0));
        high_register = fresh_register();
        wait_ready();
        void'(put_op(OP_MULH, registers[0], registers[1], 0, 1'b0, high_register, 6'd0, 4'd0));
        wait_long_quiet();
        wait_ready();
        void'(put_op(OP_DIV, low_register, registers[2], high_register, 1'b1, fresh_register(), 6'd0, 4'd0));
        wait_ready();
        void'(put_op(OP_REM, low_register, registers[2], high_register, 1'b1, fresh_register(), 6'd0, 4'd0));
        store_of(low_register);
        store_of(high_register);
        wait_long_quiet();
      end
    endtask

    static function void same_outcome(input outcome_t computed, input outcome_t stated, input string what);
      if (computed.data !== stated.data || computed.cc !== stated.cc || computed.status !== stated.status ||
          computed.write !== stated.write)
        fail({$sformatf("bench reference disagrees with the specification for %s: data %h cc %0d status %0d,", what,
                        computed.data, computed.cc, computed.status),
              $sformatf(" stated %h %0d %0d", stated.data, stated.cc, stated.status)});
    endfunction

    // loads on three edges in a row, with a reader or a STORE at the first, second or third
    static task directed_load_bypass();
      int loaded [3];
      int older;
      int dest;
      for (int distance = 0; distance <= 2; distance++) begin
        for (int kind = 0; kind < 3; kind++) begin
          drain();
          loaded_register(random_number(1'b0), older);
          idle_edges(2);
          for (int k = 0; k < 3; k++) loaded[k] = fresh_register();
          dest = fresh_register();
          for (int k = 0; k < 4; k++) begin
            next_edge();
            if (k < 3) plan_load(loaded[k], random_number(1'b0));
            if (k == distance) begin
              case (kind)
                0: void'(put_op(OP_ADD, loaded[0], distance == 0 ? older : loaded[distance], 0, 1'b0, dest, 6'd0,
                                4'd0));
                1: void'(put_store(loaded[0]));
                default: void'(put_store(loaded[distance]));
              endcase
            end
          end
          idle_edges(2);
        end
      end
    endtask

    // readers of a result 4 to 8 edges after it, with unrelated results in between
    static task directed_result_bypass();
      int first;
      int second;
      int produced;
      int other;
      int divisor;
      int dividend;
      for (int spoiled = 0; spoiled < 2; spoiled++) begin
        for (int distance = 4; distance <= 8; distance++) begin
          for (int role = 0; role < 5; role++) begin
            drain();
            loaded_register(spoiled == 1 ? spoil(random_number(1'b0)) : random_number(1'b0), first);
            loaded_register(random_number(1'b0), second);
            loaded_register(number_of_length(31, 4'hc), divisor);
            loaded_register(number_of_length(12, 4'hd), dividend);
            loaded_register(random_number(1'b0), produced);
            idle_edges(2);
            next_edge();
            void'(put_op(OP_ADD, first, second, 0, 1'b0, produced, 6'd0, 4'd0));
            for (int k = 1; k < distance; k++) begin
              next_edge();
              if (chance(70)) void'(put_op(OP_SUB, second, dividend, 0, 1'b0, fresh_register(), 6'd0, 4'd0));
            end
            next_edge();
            other = fresh_register();
            case (role)
              0: void'(put_op(OP_ADD, produced, second, 0, 1'b0, other, 6'd0, 4'd0));
              1: void'(put_op(OP_SUB, second, produced, 0, 1'b0, other, 6'd0, 4'd0));
              2: void'(put_op(OP_DIV, dividend, divisor, produced, 1'b1, other, 6'd0, 4'd0));
              3: void'(put_op(OP_SRP, produced, second, 0, 1'b0, other, 6'(random_below(7) - 3), 4'd5));
              default: void'(put_store(produced));
            endcase
            idle_edges(2);
          end
        end
      end
    endtask

    // readers issued at the edge that samples a long completion, and one edge later
    static task directed_long_bypass();
      int a;
      int b;
      int produced;
      int tag;
      int waited;
      for (int variant = 0; variant < 6; variant++) begin
        drain();
        loaded_register(random_number(1'b0), a);
        loaded_register(number_of_length(1 + random_below(8), random_sign()), b);
        produced = fresh_register();
        wait_ready();
        tag = put_op(variant < 3 ? OP_MUL : OP_REM, a, b, 0, 1'b0, produced, 6'd0, 4'd0);
        next_edge();
        waited = 0;
        while (!(complete_valid && complete_tag == tag)) begin
          next_edge();
          waited++;
          if (waited > LONG_LIMIT) fail("long producer never completed");
        end
        if (variant % 3 == 2) next_edge();
        if (variant % 3 == 1) void'(put_store(produced));
        else void'(put_op(OP_ADD, produced, a, 0, 1'b0, fresh_register(), 6'd0, 4'd0));
        next_edge();
        if (variant % 3 == 0) void'(put_store(produced));
        idle_edges(2);
      end
    endtask

    // stores move any bits, at the same edge as the load and later
    static task directed_store_raw();
      word_t raw;
      int r;
      for (int i = 0; i < 6; i++) begin
        raw = i == 0 ? '1 : i == 1 ? 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210 : spoil(random_bits());
        next_edge();
        r = fresh_register();
        plan_load(r, raw);
        if (i % 2 == 0) void'(put_store(r));
        idle_edges(i % 3);
        store_of(r);
      end
      drain();
    endtask

    // overflows that truncate to zero, zero signs and rounding corners
    static function bit special_case(input int index, output logic [3:0] opcode, output word_t a, output word_t b,
                                     output logic [5:0] shift, output logic [3:0] round);
      word_t half_plus;
      word_t half_minus;
      half_plus = shifted_one(30, 5, 1'b0);
      half_minus = shifted_one(30, 5, 1'b1);
      opcode = OP_ADD;
      a = '0;
      b = '0;
      shift = '0;
      round = '0;
      case (index)
        0: {a, b} = {half_plus, half_plus};
        1: {a, b} = {half_minus, half_minus};
        2: {opcode, a, b} = {OP_SUB, half_plus, half_minus};
        3: {opcode, a, b} = {OP_SUB, half_minus, half_plus};
        4: {opcode, a, b} = {OP_MUL, shifted_one(16, 1, 1'b0), shifted_one(15, 1, 1'b1)};
        5: {opcode, a, b} = {OP_MUL, shifted_one(30, 2, 1'b1), small_number(5, 1'b0)};
        6: {opcode, a, shift} = {OP_SRP, shifted_one(30, 1, 1'b1), 6'd1};
        7: {a, b} = {shifted_one(30, 9, 1'b0) | 128'h10, shifted_one(30, 1, 1'b0)};
        8: {a, b} = {small_number(5, 1'b0), small_number(5, 1'b1)};
        9: {a, b} = {small_number(5, 1'b1), small_number(5, 1'b0)};
        10: {opcode, a, b} = {OP_SUB, small_number(7, 1'b1), small_number(7, 1'b1)};
        11: {opcode, a, b} = {OP_SUB, small_number(7, 1'b0), small_number(7, 1'b0)};
        12: {a, b} = {{124'h0, 4'hb}, {124'h0, 4'hd}};
        13: {a, b} = {{124'h0, 4'ha}, {124'h0, 4'hb}};
        14: {opcode, a, b} = {OP_SUB, {124'h0, 4'hd}, {124'h0, 4'hf}};
        15: {opcode, a, b} = {OP_MUL, small_number(7, 1'b1), {124'h0, 4'hc}};
        16: {opcode, a, b} = {OP_MUL, {124'h0, 4'he}, small_number(3, 1'b1)};
        17: {opcode, a, b} = {OP_MULH, small_number(9, 1'b1), small_number(9, 1'b0)};
        18: {opcode, a, b} = {OP_DIV, {124'h0, 4'hc}, small_number(5, 1'b1)};
        19: {opcode, a, b} = {OP_DIV, small_number(3, 1'b1), small_number(5, 1'b0)};
        20: {opcode, a, b} = {OP_REM, small_number(10, 1'b1), small_number(5, 1'b0)};
        21: {opcode, a, b} = {OP_REM, small_number(3, 1'b1), small_number(5, 1'b1)};
        22: {opcode, a, shift, round} = {OP_SRP, small_number(4, 1'b1), -6'sd1, 4'd5};
        23: {opcode, a, shift, round} = {OP_SRP, small_number(4, 1'b1), -6'sd1, 4'd6};
        24: {opcode, a} = {OP_SRP, {124'h0, 4'hb}};
        25: {opcode, a} = {OP_SRP, {124'h5, 4'ha}};
        26: {opcode, a, shift, round} = {OP_SRP, number_of_length(31, 4'hd), -6'sd32, 4'd9};
        27: {opcode, a, shift, round} = {OP_SRP, number_of_length(31, 4'hd), -6'sd32, 4'd10};
        28: {opcode, a, shift, round} = {OP_SRP, {4'h7, 120'h0, 4'hc}, -6'sd31, 4'd3};
        29: {opcode, a, shift} = {OP_SRP, number_of_length(30, 4'hf), 6'd1};
        30: {opcode, a, shift} = {OP_SRP, number_of_length(31, 4'ha), 6'd31};
        31: {opcode, a, b} = {OP_CMP, {124'h0, 4'hc}, {124'h0, 4'hd}};
        32: {opcode, a, b} = {OP_CMP, small_number(1, 1'b1), {124'h0, 4'hd}};
        33: {opcode, a, b} = {OP_CMP, small_number(2, 1'b1), small_number(3, 1'b1)};
        34: {opcode, a, b} = {OP_CMP, small_number(2, 1'b0), small_number(3, 1'b1)};
        default: return 1'b0;
      endcase
      return 1'b1;
    endfunction

    static task directed_special_values();
      int written [40];
      int count;
      logic [3:0] opcode;
      word_t a;
      word_t b;
      logic [5:0] shift;
      logic [3:0] round;
      drain();
      count = 0;
      while (special_case(count, opcode, a, b, shift, round)) begin
        quick_op(opcode, a, b, '0, 1'b0, shift, round, written[count]);
        count++;
      end
      drain();
      for (int i = 0; i < count; i++) store_of(written[i]);
      drain();
    endtask

    // a load written at the edge of a result write, one edge before it and one edge after it, and at the edge of
    // the result write with a STORE of the register one edge before the load
    static task conflict_case(input int variant);
      int a;
      int b;
      int dest;
      drain();
      loaded_register(random_number(1'b0), a);
      loaded_register(random_number(1'b0), b);
      dest = fresh_register();
      idle_edges(2);
      next_edge();
      void'(put_op(variant == 1 ? OP_SRP : OP_ADD, a, b, 0, 1'b0, dest, 6'd2, 4'd0));
      if (variant == 4) begin
        idle_edges(3);
        next_edge();
        void'(put_store(dest));
      end else begin
        idle_edges(variant == 2 ? 3 : variant == 3 ? 5 : 4);
      end
      next_edge();
      conflict_register = dest;
      conflict_load_wins = variant != 2;

      // the load rewrites the register of the STORE one edge after it, which the core never does
      relaxed_load = variant == 4;
      plan_load(dest, random_number(1'b0));
      idle_edges(8);
      store_of(dest);
      next_edge();
      void'(put_op(OP_SUB, dest, a, 0, 1'b0, fresh_register(), 6'd0, 4'd0));
      drain();
    endtask

    static task directed_write_conflict();
      drain();
      csr_expect(CSR_STATUS, 32'h0, 32'h1, "write_conflict before the conflict");
      for (int variant = 0; variant < 5; variant++) begin
        conflict_case(variant);
        if (variant != 2 && variant != 3) begin
          csr_expect(CSR_STATUS, 32'h1, 32'h1, "write_conflict after a same-edge load and result");
          csr_set(CSR_STATUS, 32'h0);
          csr_expect(CSR_STATUS, 32'h1, 32'h1, "write_conflict after writing 0");
          csr_set(CSR_STATUS, 32'h1);
        end
        csr_expect(CSR_STATUS, 32'h0, 32'h1, "write_conflict after clearing, or with no same-edge writes");
      end
    endtask

    // reads that the core never makes but whose outcome is specified
    static task directed_outside_rules();
      int source;
      int produced;
      word_t previous;
      for (int kind = 0; kind < 2; kind++) begin
        drain();
        loaded_register(random_number(1'b0), source);
        idle_edges(2);
        next_edge();
        if (kind == 0) void'(put_op(OP_ADD, source, source, 0, 1'b0, fresh_register(), 6'd0, 4'd0));
        else void'(put_store(source));
        next_edge();
        relaxed_load = 1'b1;
        plan_load(source, random_number(1'b0));
        idle_edges(2);
      end
      for (int distance = 1; distance <= 3; distance++) begin
        for (int kind = 0; kind < 2; kind++) begin
          drain();
          loaded_register(random_number(1'b0), source);
          loaded_register(random_number(1'b0), produced);
          idle_edges(2);
          previous = reg_value[produced];
          next_edge();
          void'(put_op(OP_ADD, source, source, 0, 1'b0, produced, 6'd0, 4'd0));
          idle_edges(distance - 1);
          next_edge();
          override_operands = 1'b1;
          override_value[0] = previous;
          override_value[1] = reg_value[source];
          override_value[2] = '0;
          if (kind == 0) void'(put_op(OP_ADD, produced, source, 0, 1'b0, fresh_register(), 6'd0, 4'd0));
          else void'(put_store(produced));
          idle_edges(2);
        end
      end
    endtask

    // long operations
    static task run_longops();
      int a;
      int b;
      int c;
      int accepts;
      int saw_low;
      int first_accept;
      int dest;
      int center;
      logic [3:0] sequences [7][4];
      single_cycle_weights();
      fill_registers(48, 1'b0);
      measure_long_units();

      sequences = '{'{OP_MUL, OP_MUL, OP_ADD, OP_ADD}, '{OP_MUL, OP_MUL, OP_MUL, OP_ADD},
                    '{OP_DIV, OP_DIV, OP_ADD, OP_SUB}, '{OP_MUL, OP_DIV, OP_ADD, OP_SRP},
                    '{OP_DIV, OP_MUL, OP_MULH, OP_ADD}, '{OP_REM, OP_DIV, OP_DIV, OP_SUB},
                    '{OP_MULH, OP_REM, OP_MUL, OP_DIV}};
      for (int s = 0; s < 7; s++) begin
        wait_long_quiet();
        for (int k = 0; k < 4; k++) begin
          wait_ready();
          if (decimal::long_opcode(sequences[s][k])) void'(put_picked(sequences[s][k], 2));
          else put_single(sequences[s][k]);
        end
        traffic_with_filler(60);
      end

      // a stream of multiplies fills the queue, which keeps both entries until the multiplier is free again
      wait_long_quiet();
      accepts = 0;
      saw_low = 0;
      first_accept = -1;
      for (int k = 0; k < mul_occupancy + 4; k++) begin
        next_edge();
        if (!issue_ready) begin
          saw_low++;
        end else begin
          void'(put_picked(OP_MUL, 1));
          if (first_accept < 0) first_accept = k;
          if (k < first_accept + mul_occupancy) accepts++;
        end
      end
      if (accepts > 3)
        fail($sformatf("%0d multiplies accepted before the first could finish, with a two-entry queue", accepts));
      if (saw_low == 0) fail("issue_ready never fell with both queue entries full");
      traffic_with_filler(300);

      // a multiply started at every offset across a divide's finish
      center = div_latency - mul_latency;
      for (int offset = center - 8; offset <= center + 8; offset++) begin
        wait_long_quiet();
        wait_ready();
        void'(put_picked(OP_DIV, 2));
        for (int k = 1; k < offset; k++) begin
          next_edge();
          random_decision(1'b0);
        end
        wait_ready();
        void'(put_picked(offset % 2 == 1 ? OP_MUL : OP_MULH, 1));
        traffic_with_filler(30);
      end
      wait_long_quiet();
      early_against_writeback();
      multiply_after_queued_divide();

      // zero divisors, quotient overflow at and above the limit, and the largest quotient
      for (int k = 0; k < 2; k++) begin
        quick_op(k == 1 ? OP_REM : OP_DIV, random_number(1'b0), {124'h0, k == 1 ? 4'hd : 4'hc}, random_number(1'b0),
                 k == 1, 6'd0, 4'd0, dest);
        wait_long_quiet();
      end
      for (int k = 0; k < 4; k++) begin
        loaded_register(number_of_length(10 + k, random_sign()), b);
        loaded_register(k == 0 ? current_value(b) : number_of_length(20, 4'hc), c);
        loaded_register(random_number(1'b0), a);
        dest = fresh_register();
        wait_ready();
        void'(put_op(k % 2 == 1 ? OP_REM : OP_DIV, a, b, k == 3 ? b : c, 1'b1, dest, 6'd0, 4'd0));
        wait_long_quiet();
      end
      loaded_register(shifted_one(12, 1, 1'b0), b);
      loaded_register(number_of_length(12, 4'hc), c);
      loaded_register(number_of_length(31, 4'hd), a);
      dest = fresh_register();
      wait_ready();
      void'(put_op(OP_DIV, a, b, c, 1'b1, dest, 6'd0, 4'd0));
      traffic_with_filler(20);
      quick_op(OP_DIV, random_number(1'b0), {124'h0, 4'hc}, '0, 1'b0, 6'd0, 4'd0, dest);
      traffic_with_filler(40);

      // a negative last remainder whose restoring carry runs into a position sum of eight
      quick_op(OP_REM, {124'h61353686148814980, 4'hc}, {124'h30809121679583971, 4'hc}, '0, 1'b0, 6'd0, 4'd0, dest);
      wait_long_quiet();

      // high dividend parts written as results, so that c is read from the result bank
      for (int k = 0; k < 2; k++) begin
        quick_op(OP_ADD, {{31{k == 0 ? 4'd7 : 4'd8}}, 4'hc}, small_number(0, 1'b0), '0, 1'b0, 6'd0, 4'd0, c);
        drain();
        loaded_register({{31{4'd9}}, 4'hc}, b);
        loaded_register(number_of_length(31, 4'hc), a);
        dest = fresh_register();
        wait_ready();
        void'(put_op(OP_DIV, a, b, c, 1'b1, dest, 6'd0, 4'd0));
        wait_long_quiet();
      end
      drain();
      run_overlap();
    endtask

    // lone latency and back-to-back spacing of each long unit, from which the targets of the queue, sweep and
    // overlap cases follow
    static task measure_long_units();
      measure_latency(OP_MUL, mul_latency);
      measure_latency(OP_DIV, div_latency);
      $display("long latencies: MUL %0d DIV %0d edges from issue to completion", mul_latency, div_latency);
      if (mul_latency != 25 || div_latency != 70)
        fail($sformatf("a lone MUL completed after %0d edges and a lone DIV after %0d, expected 25 and 70", mul_latency,
                       div_latency));

      back_to_back_pair(OP_MUL, mul_occupancy);
      back_to_back_pair(OP_DIV, div_occupancy);
      single_cycle_weights();
      $display("long occupancies: MUL %0d DIV %0d edges between back-to-back starts", mul_occupancy, div_occupancy);

      // a unit takes a new start at the latest once it holds its result, and a multiply keeps the multiplier for
      // at least 16 edges
      if (mul_occupancy < 16 || mul_occupancy > mul_latency - 6)
        fail($sformatf("back-to-back multiplies started %0d edges apart, expected 16 to %0d", mul_occupancy,
                       mul_latency - 6));
      if (div_occupancy > div_latency - 6)
        fail($sformatf("back-to-back divides started %0d edges apart, expected at most %0d", div_occupancy,
                       div_latency - 6));
      transfer_live = new(mul_occupancy, div_occupancy);
      transfer_armed = 1'b1;
    endtask

    // queued early completions against a long write-back. Sweep 0 runs a MUL beside a DIV or REM that waits
    // for the divider, sweep 1 a DIV beside a MUL or MULH that waits for the multiplier.
    static task early_against_writeback();
      bit reached [2][41];
      string offsets;
      int offset;
      int saved;

      saved = issue_percent;
      issue_percent = 100;
      set_weights(500, 500, 0, 0, 0, 0, 0, 0, 0, 0);
      for (int sweep = 0; sweep < 2; sweep++) begin
        for (int k = 0; k < 41; k++) reached[sweep][k] = 1'b0;
        for (int variant = 0; variant < (sweep == 1 ? 4 : 3); variant++) begin
          for (int delta = -8; delta <= 8; delta++) begin

            // variant 3 would accept the early operation in the divide's write-back slot
            if (variant == 3 && delta == 3) continue;
            early_case(sweep, variant, delta, offset);
            if (offset >= -20 && offset <= 20) reached[sweep][offset + 20] = 1'b1;
          end
        end
        offsets = "";
        for (int k = 0; k < 41; k++) if (reached[sweep][k]) offsets = {offsets, $sformatf(" %0d", k - 20)};
        $display("early completions against the %s write-back, start slot offsets reached:%s",
                 sweep == 0 ? "MUL" : "DIV", offsets);
        for (int k = -6; k <= 6; k++)
          if (k != 0 && !reached[sweep][k + 20])
            fail($sformatf("no queued early completion started %0d edges from the %s write-back", k,
                           sweep == 0 ? "MUL" : "DIV"));
      end
      issue_percent = saved;
      single_cycle_weights();
    endtask

    // variants 0 and 1 queue the early operation behind a running unit, one or two edges after the operation
    // that holds it, and variant 2 behind a valid operation that waits for the same unit. Variant 3, in sweep 1
    // alone, accepts it two edges before the running multiply frees the multiplier, so that it starts one edge
    // after the free edge. At an occupancy of 16 the other variants put the multiply's write-back on the divide's
    // slot when the early start slot lies two edges before it, and the divide's write-back moves, so only
    // variant 3 reaches offset -2 there.
    static task early_case(input int sweep, input int variant, input int delta, output int offset);
      logic [3:0] codes [4];
      int targets [4];
      int tags [4];
      int issued [4];
      int finished [4];
      int count;
      int early;
      int running;
      int first;
      int placed;
      int waited;
      int operands [3];
      word_t values [3];
      int kind;
      logic [3:0] early_code;
      bit use_c;
      bit all_done;

      wait_long_quiet();
      kind = (delta + 8 + variant) % 4;
      values[0] = random_number(1'b0);
      values[1] = number_of_length(1 + random_below(12), random_sign());
      values[2] = number_of_length(random_below(3), random_sign());
      use_c = 1'b0;
      if (sweep == 0) begin
        early_code = kind % 2 == 1 ? OP_REM : OP_DIV;
        use_c = kind != 0;
        case (kind)
          0, 1: values[1][127:4] = '0;
          2: values[2] = spoil(values[2]);
          default: begin
            values[0] = spoil(values[0]);
            values[1][127:4] = '0;
          end
        endcase
      end else begin
        early_code = kind % 2 == 1 ? OP_MULH : OP_MUL;
        values[kind % 2] = spoil(values[kind % 2]);
      end
      for (int k = 0; k < 3; k++) begin
        next_edge();
        operands[k] = fresh_register();
        plan_load(operands[k], values[k]);
      end
      next_edge();

      // traffic keeps off the early operation's registers until it is issued
      for (int k = 0; k < 3; k++) reg_readers[operands[k]]++;

      // targets in edges after the first operation, so that the early start slot lands delta edges after the
      // running unit's write-back slot when nothing slips
      codes[0] = OP_DIV;
      targets[0] = 0;
      if (sweep == 0) begin
        codes[1] = OP_DIV;
        targets[1] = 1;
        early = variant == 2 ? 2 : 1;
        codes[early] = early_code;
        targets[early] = variant == 0 ? 1 : 2;
        running = early + 1;
        codes[running] = OP_MUL;
        targets[running] = (variant == 2 ? 2 : 1) * div_occupancy - (MUL_DUE - 7) - delta;
      end else begin
        running = 0;
        first = DIV_DUE - 7 + delta - (variant == 2 ? 2 : 1) * mul_occupancy - (variant == 3 ? 1 : 0);
        codes[1] = OP_MUL;
        targets[1] = first;
        codes[2] = OP_MUL;
        targets[2] = first + 1;
        early = variant == 2 ? 3 : 2;
        codes[early] = early_code;
        targets[early] = first + (variant == 0 ? 1 : variant == 3 ? mul_occupancy - 2 : 2);
      end
      count = sweep == 0 ? running + 1 : early + 1;

      placed = 0;
      first = cycle + 1;
      waited = 0;
      for (int k = 0; k < 4; k++) finished[k] = -1;
      forever begin
        all_done = placed == count;
        for (int k = 0; k < placed; k++) begin
          if (finished[k] < 0 && !(pend_busy[tags[k]] && pend_issue[tags[k]] == issued[k]))
            finished[k] = done_edge[tags[k]];
          if (finished[k] < 0) all_done = 1'b0;
        end
        if (all_done) break;
        if (placed < count && cycle + 1 >= first + targets[placed] && issue_ready) begin
          if (placed == early) begin
            for (int k = 0; k < 3; k++) reg_readers[operands[k]]--;
            tags[placed] = put_op(codes[placed], operands[0], operands[1], operands[2], use_c, fresh_register(), 6'd0,
                                  4'd0);
          end else begin
            tags[placed] = put_picked(codes[placed], codes[placed] == OP_DIV ? 2 : 1);
          end
          issued[placed] = cycle + 1;
          placed++;
        end else begin
          random_decision(1'b0);
        end
        next_edge();
        waited++;
        if (waited > 1000) fail("early completion case never finished");
      end

      if (finished[early] - issued[early] == 7)
        fail($sformatf("opcode %0d issued at %0d completed after 7 edges, so it never waited in the queue",
                       codes[early], issued[early]));
      offset = finished[early] - finished[running];
    endtask

    // a divide accepted one to three edges before the write-back slot of the divide ahead of it, so that it
    // waits, then a multiply at the first or second ready edge after it, while the waiting divide starts. The
    // last round has a multiply whose result is ready at the same edge as the first divide's, and a divide
    // waiting behind both.
    static task multiply_after_queued_divide();
      int first;
      int second;
      int multiply;
      for (int round = 0; round < 7; round++) begin
        wait_long_quiet();
        wait_ready();
        void'(put_picked(OP_DIV, 2));
        first = cycle + 1;
        if (round == 6) begin
          filler_until(first + DIV_DUE - MUL_DUE);
          void'(put_picked(OP_MUL, 1));
          multiply = cycle + 1;
          wait_ready();
          void'(put_picked(OP_DIV, 2));
          second = cycle + 1;
        end else begin
          filler_until(first + 61 + round / 2);
          while (!issue_ready) next_edge();
          void'(put_picked(OP_DIV, 2));
          second = cycle + 1;
          for (int k = 0; k <= round % 2; k++) wait_ready();
          void'(put_picked(OP_MUL, 1));
          multiply = cycle + 1;
        end
        $display("divides accepted at %0d and %0d, multiply at %0d", first, second, multiply);
        traffic_with_filler(40);
      end
      wait_long_quiet();
    endtask

    static task filler_until(input int target);
      while (cycle + 1 < target) begin
        next_edge();
        if (cycle + 1 < target) random_decision(1'b0);
      end
    endtask

    static task measure_latency(input logic [3:0] opcode, output int latency);
      int tag;
      int issued;
      wait_long_quiet();
      wait_ready();
      tag = put_picked(opcode, 2);
      issued = cycle + 1;
      next_edge();
      wait_done(tag, issued);
      latency = done_edge[tag] - issued;
    endtask

    static task traffic_with_filler(input int edges);
      int saved;
      saved = issue_percent;
      issue_percent = 70;
      traffic(edges);
      issue_percent = saved;
    endtask

    // overlapping multiplies
    static task run_overlap();
      string gaps;
      single_cycle_weights();
      if (mul_occupancy == 0) begin
        fill_registers(48, 1'b0);
        measure_long_units();
      end
      for (int k = 0; k < 64; k++) start_gaps[k] = 0;
      own_slot_overlaps = 0;
      queued_overlaps = 0;
      moved_starts = 0;
      divides_after_multiply = 0;

      worked_cases();
      overlap_pairs();
      overlap_chains();
      overlap_streams();

      gaps = "";
      for (int k = 0; k < 64; k++) if (start_gaps[k] > 0) gaps = {gaps, $sformatf(" %0d (%0d)", k, start_gaps[k])};
      $display("overlapping multiplies, start gaps reached and their counts:%s", gaps);
      $display("overlapping multiplies started at the free edge: %0d in their own slot, %0d from the queue",
               own_slot_overlaps, queued_overlaps);
      $display("queued multiplies moved by a write-back: %0d, divides written back behind a multiply: %0d",
               moved_starts, divides_after_multiply);
      if (own_slot_overlaps == 0 || queued_overlaps == 0)
        fail("no multiply started at the free edge of the one before it, in its own slot and from the queue");
      if (moved_starts == 0) fail("no queued multiply found a write-back in the slot of its free edge");
      if (divides_after_multiply == 0) fail("no divide was written back one edge late behind a multiply");
      drain();
    endtask

    // the worked cases of the transfer rules: the operations in acceptance order, their edges counted from the
    // first acceptance, and their statuses
    static function bit worked_case(input int index, output string name, output int count,
                                    output logic [3:0] codes [4], output int edges [4],
                                    output logic [2:0] statuses [4]);
      count = 2;
      codes = '{OP_MUL, OP_MUL, OP_MUL, OP_MUL};
      edges = '{0, 1, 2, 3};
      statuses = '{ST_NONE, ST_NONE, ST_NONE, ST_NONE};
      case (index)
        0: begin
          name = "MUL 0, MUL 1, MUL 2";
          count = 3;
        end
        1: begin
          name = "MUL 0, MUL with invalid a 1, MUL 2";
          count = 3;
          statuses[1] = ST_DATA;
        end
        2, 3, 4: begin
          name = $sformatf("MUL with invalid a 0, MUL %0d", index - 1);
          edges[1] = index - 1;
          statuses[0] = ST_DATA;
        end
        5: begin
          name = "MUL 0, MUL 15";
          edges[1] = 15;
        end
        6: begin
          name = "DIV 0, DIV 1, MUL 48, MUL 50";
          count = 4;
          codes = '{OP_DIV, OP_DIV, OP_MUL, OP_MUL};
          edges = '{0, 1, 48, 50};
        end
        7: begin
          name = "DIV 0, MUL 48, MUL 50, DIV 53";
          count = 4;
          codes = '{OP_DIV, OP_MUL, OP_MUL, OP_DIV};
          edges = '{0, 48, 50, 53};
        end
        8: begin
          name = "DIV with a zero divisor 0, DIV 1";
          codes = '{OP_DIV, OP_DIV, OP_DIV, OP_DIV};
          statuses[0] = ST_DIVIDE;
        end
        default: return 1'b0;
      endcase
      return 1'b1;
    endfunction

    // each worked case accepted at its own edges from an edge with issue_ready high, with single-cycle traffic
    // between. The completion edges come from the transfer rules for the measured occupancies, and each edge and
    // status is checked exactly.
    static task worked_cases();
      string name;
      int count;
      logic [3:0] codes [4];
      int edges [4];
      logic [2:0] statuses [4];
      int registers [4][2];
      word_t values [2];
      transfer_rule plan;
      int placed;
      int base;
      string slots;
      string completions;
      for (int index = 0; worked_case(index, name, count, codes, edges, statuses); index++) begin
        plan = new(mul_occupancy, div_occupancy);
        placed = 0;
        for (int at = 0; at < 400; at++) begin
          plan.step(at);
          if (placed < count && edges[placed] == at) begin
            plan.accept(at, placed, codes[placed] <= OP_MULH ? 0 : 1, statuses[placed] != ST_NONE);
            placed++;
          end
        end
        for (int k = 0; k < count; k++)
          if (plan.done[k] < 0) fail($sformatf("the transfer rules give no completion for worked case %s", name));

        drain();
        wait_long_quiet();
        for (int k = 0; k < count; k++) begin
          values[0] = codes[k] <= OP_MULH ? number_of_length(1 + random_below(15), random_sign()) : random_number(1'b0);
          values[1] = number_of_length(1 + random_below(codes[k] <= OP_MULH ? 15 : 12), random_sign());
          if (statuses[k] == ST_DATA) values[0] = spoil(values[0]);
          if (statuses[k] == ST_DIVIDE) values[1][127:4] = '0;
          for (int j = 0; j < 2; j++) loaded_register(values[j], registers[k][j]);
        end
        next_edge();

        // traffic keeps off the operands until they are read
        for (int k = 0; k < count; k++) for (int j = 0; j < 2; j++) reg_readers[registers[k][j]]++;
        wait_ready();
        base = cycle + 1;
        stated_case = {"worked case ", name};
        for (int k = 0; k < count; k++) begin
          filler_until(base + edges[k]);
          for (int j = 0; j < 2; j++) reg_readers[registers[k][j]]--;
          stated_tag[k] = put_op(codes[k], registers[k][0], registers[k][1], 0, 1'b0, fresh_register(), 6'd0, 4'd0);
          stated_issue[k] = cycle + 1;
          stated_edge[k] = base + plan.done[k];
          stated_status[k] = statuses[k];
          stated_count = k + 1;
        end
        next_edge();
        traffic_with_filler(10);
        wait_long_quiet();
        stated_count = 0;

        slots = "";
        completions = "";
        for (int k = 0; k < count; k++) begin
          slots = {slots, $sformatf(" %0d", plan.slot[k])};
          completions = {completions, $sformatf(" %0d", plan.done[k])};
          if (statuses[k] != ST_NONE) completions = {completions, $sformatf(" (status %0d)", statuses[k])};
        end
        $display("worked case %s: start slots%s, completions%s", name, slots, completions);
      end
    endtask

    static function word_t signed_as(input word_t value, input bit minus);
      word_t result;
      result = value;
      do result[3:0] = random_sign(); while (decimal::operand_minus(result) != minus);
      return result;
    endfunction

    // MUL and MULH pairs with opposite high flags and opposite product signs, the second accepted 1 to 20 edges
    // after the first, alone or beside a divide that is written back in the slot where the second would start
    static task overlap_pairs();
      int distances [10];
      word_t values [4];
      logic [3:0] first_opcode;
      bit minus_a;
      bit minus_b;
      outcome_t stated [2];

      // the review case, with the MUL waiting for the free edge and in its own slot at that edge
      stated[0] = {{120'h0, 4'h1, 4'hc}, 2'd2, ST_NONE, 2'b10};
      stated[1] = {{120'h0, 4'h6, 4'hd}, 2'd1, ST_NONE, 2'b10};
      overlap_pair(OP_MULH, shifted_one(30, 1, 1'b0), small_number(10, 1'b0), OP_MUL, small_number(2, 1'b1),
                   small_number(3, 1'b0), 1, 1'b0, 1'b1, stated[0], stated[1]);
      overlap_pair(OP_MULH, shifted_one(30, 1, 1'b0), small_number(10, 1'b0), OP_MUL, small_number(2, 1'b1),
                   small_number(3, 1'b0), mul_occupancy, 1'b0, 1'b1, stated[0], stated[1]);

      // the second product takes the other sign from a in even cases and from b in odd ones
      distances = '{1, 2, mul_occupancy - 2, mul_occupancy - 1, mul_occupancy, 16, 17, 18, 19, 20};
      for (int i = 0; i < 10; i++) begin
        for (int divide = 0; divide < 2; divide++) begin
          first_opcode = (i + divide) % 2 == 0 ? OP_MUL : OP_MULH;
          minus_a = chance(50);
          minus_b = chance(50);
          values[0] = signed_as(random_number(1'b0), minus_a);
          values[1] = signed_as(random_number(1'b0), minus_b);
          values[2] = signed_as(random_number(1'b0), i % 2 == 0 ? !minus_a : minus_a);
          values[3] = signed_as(random_number(1'b0), i % 2 == 0 ? minus_b : !minus_b);
          overlap_pair(first_opcode, values[0], values[1], first_opcode == OP_MUL ? OP_MULH : OP_MUL, values[2],
                       values[3], distances[i], divide == 1, 1'b0, stated[0], stated[1]);
        end
      end
    endtask

    // two multiplies accepted distance edges apart. With a divide, its write-back slot is placed where the second
    // would start: at the free edge if it waits, else in its own slot.
    static task overlap_pair(input logic [3:0] first_opcode, input word_t first_a, input word_t first_b,
                             input logic [3:0] second_opcode, input word_t second_a, input word_t second_b,
                             input int distance, input bit divide, input bit check_stated, input outcome_t first_stated,
                             input outcome_t second_stated);
      int registers [4];
      word_t values [4];
      int tags [2];
      int dest;
      int start;
      int first;
      values = '{first_a, first_b, second_a, second_b};
      drain();
      wait_long_quiet();
      for (int k = 0; k < 4; k++) loaded_register(values[k], registers[k]);
      next_edge();

      // traffic keeps off the operands until they are read
      for (int k = 0; k < 4; k++) reg_readers[registers[k]]++;
      watch_start();
      if (divide) begin
        start = distance >= mul_occupancy ? distance : distance + 2 > mul_occupancy ? distance + 2 : mul_occupancy;
        wait_ready();
        watch(put_picked(OP_DIV, 2));
        filler_until(cycle + 1 + DIV_DUE - 7 - start);
        while (!issue_ready) next_edge();
      end else begin
        wait_ready();
      end
      dest = fresh_register();
      for (int k = 0; k < 2; k++) reg_readers[registers[k]]--;
      tags[0] = put_op(first_opcode, registers[0], registers[1], 0, 1'b0, dest, 6'd0, 4'd0);
      watch(tags[0]);
      first = cycle + 1;
      filler_until(first + distance);
      while (!issue_ready) next_edge();
      dest = fresh_register();
      for (int k = 2; k < 4; k++) reg_readers[registers[k]]--;
      tags[1] = put_op(second_opcode, registers[2], registers[3], 0, 1'b0, dest, 6'd0, 4'd0);
      watch(tags[1]);
      next_edge();
      if (check_stated) begin
        same_outcome(pend_expect[tags[0]], first_stated, "the MULH of the review case");
        same_outcome(pend_expect[tags[1]], second_stated, "the MUL of the review case");
      end
      traffic_with_filler(20);
      wait_long_quiet();
      check_watched();
    endtask

    // chains of sixteen multiplies on fresh random operands: one at every ready edge, so that each waits for the
    // free edge, one in its own slot at the free edge, and two at random distances
    static task overlap_chains();
      int operands [2];
      int count;
      int target;
      int dest;
      int loading;
      int waited;
      request_t request;
      for (int chain = 0; chain < 4; chain++) begin
        drain();
        wait_long_quiet();
        watch_start();
        count = 0;
        target = 0;
        waited = 0;
        operands = '{-1, -1};
        loading = -1;
        while (count < 16) begin
          next_edge();
          waited++;
          if (waited > 1000) fail("a chain of multiplies never finished");

          // operands are loaded at every edge and kept from other writers until they leave the pair
          if (loading >= 0) begin
            if (operands[0] >= 0) reg_readers[operands[0]]--;
            operands[0] = operands[1];
            operands[1] = loading;
            reg_readers[loading]++;
          end

          if (operands[0] >= 0 && issue_ready && cycle + 1 >= target) begin
            dest = pick_writable(operands[0], operands[1], -1);
            if (dest < 0) fail("no destination for a multiply of the chain");
            watch(put_op(chance(50) ? OP_MUL : OP_MULH, operands[0], operands[1], 0, 1'b0, dest, 6'd0, 4'd0));
            count++;
            target = chain == 0 ? 0 : chain == 1 ? cycle + 1 + mul_occupancy :
                     cycle + 1 + random_below(mul_occupancy + 4);
          end else if (issue_ready && chance(50) && build_request(pick_opcode(), request)) begin
            plan_issue(request);
          end
          loading = fresh_register();
          plan_load(loading, random_number(1'b0));
        end
        next_edge();
        for (int k = 0; k < 2; k++) reg_readers[operands[k]]--;
        traffic_with_filler(20);
        wait_long_quiet();
        check_watched();
      end
    endtask

    // a divide, then a chain of multiplies from a phase that steps across the multiplier's occupancy, so that the
    // divide's write-back meets every part of the chain. Every fourth stream queues a second divide.
    static task overlap_streams();
      int first;
      int length;
      int count;
      for (int phase = 1; phase <= mul_occupancy + 3; phase++) begin
        drain();
        wait_long_quiet();
        watch_start();
        wait_ready();
        watch(put_picked(phase % 2 == 1 ? OP_REM : OP_DIV, 2));
        first = cycle + 1;
        length = (DIV_DUE + 20 - phase) / mul_occupancy + 2;
        if (phase % 4 == 0) begin
          wait_ready();
          watch(put_picked(OP_DIV, 2));
          length += div_occupancy / mul_occupancy;
        end
        filler_until(first + phase);
        count = 0;
        while (count < length) begin
          if (issue_ready) begin
            watch(put_picked(chance(50) ? OP_MUL : OP_MULH, 1));
            count++;
          end else begin
            random_decision(1'b0);
          end
          next_edge();
        end
        traffic_with_filler(30);
        wait_long_quiet();
        check_watched();
      end
    endtask

    static function void watch_start();
      watch_count = 0;
    endfunction

    // the operation planned for the coming edge
    static function void watch(input int tag);
      if (watch_count == WATCH_LIMIT) fail("more than 256 long operations followed at once");
      watch_tag[watch_count] = tag;
      watch_issue[watch_count] = cycle + 1;
      watch_opcode[watch_count] = planned_request.opcode;
      watch_done[watch_count] = -1;
      watch_count++;
    endfunction

    static function bit multiply_done_at(input int edge_number);
      for (int k = 0; k < watch_count; k++)
        if (watch_opcode[k] <= OP_MULH && watch_done[k] == edge_number) return 1'b1;
      return 1'b0;
    endfunction

    // a write-back slot, or the start slot of a queued divide
    static function bit slot_taken(input int slot);
      for (int k = 0; k < watch_count; k++) begin
        if (watch_done[k] - 7 == slot) return 1'b1;
        if (watch_opcode[k] > OP_MULH && watch_issue[k] != slot &&
            (watch_done[k] - DIV_DUE == slot || watch_done[k] - DIV_DUE - 1 == slot))
          return 1'b1;
      end
      return 1'b0;
    endfunction

    static function bit ready_at(input int edge_number);
      if (cycle - edge_number >= 1024) fail("bench rule: a followed start slot is too old for the issue_ready history");
      return ready_history[edge_number % 1024];
    endfunction

    // completion edges of the followed operations, in acceptance order. A long operation whose unit is free at its
    // E1 starts in its own slot. One that waits starts in the slot of the unit's free edge (previous start slot
    // plus occupancy). Only the bound is fixed when that slot is taken by a write-back or a queued divide, or
    // when it comes less than three edges after the acceptance, since issue_ready is decided before the
    // operation is decoded. A multiply completes 25 edges after its start slot, since the multiplier's
    // write-back is never delayed, and a divide 70 edges after it, or 71 when a multiply's result took the
    // write-back slot first.
    static function void check_watched();
      int mul_slot;
      int div_slot;
      int free_slot;
      int earliest;
      int slot;
      int issued;
      int done;
      int gap;
      bit own;
      bit started;
      string how;
      logic [3:0] opcode;
      started = 1'b0;
      mul_slot = -NEVER;
      div_slot = -NEVER;
      for (int k = 0; k < watch_count; k++) begin
        opcode = watch_opcode[k];
        issued = watch_issue[k];
        done = watch_done[k];
        if (done < 0) fail($sformatf("tag %0d opcode %0d accepted at %0d never completed", watch_tag[k], opcode, issued));
        if (opcode <= OP_MULH) begin
          free_slot = mul_slot + mul_occupancy;
          own = issued >= free_slot;
          earliest = own ? issued : free_slot > issued + 2 ? free_slot : issued + 2;
          slot = done - MUL_DUE;
          if (own || (free_slot >= issued + 3 && !slot_taken(free_slot))) begin
            if (slot != earliest) begin
              how = own ? "with the multiplier free at its E1" : "to wait for the multiplier";
              fail($sformatf("multiply tag %0d accepted at %0d %s completed at %0d, expected %0d", watch_tag[k],
                             issued, how, done, earliest + MUL_DUE));
            end
          end else begin
            if (slot < earliest)
              fail($sformatf("multiply tag %0d accepted at %0d completed at %0d, before its start slot %0d could come",
                             watch_tag[k], issued, done, earliest));
            if (slot > earliest && free_slot >= issued + 3) moved_starts++;
          end
          if (!own && ready_at(slot))
            fail($sformatf("multiply tag %0d accepted at %0d started from the queue in slot %0d, where issue_ready was high",
                           watch_tag[k], issued, slot));
          gap = slot - mul_slot;
          if (started && gap < 64) begin
            start_gaps[gap]++;
            if (gap == mul_occupancy && own) own_slot_overlaps++;
            if (gap == mul_occupancy && !own) queued_overlaps++;
          end
          started = 1'b1;
          mul_slot = slot;
        end else begin
          free_slot = div_slot + div_occupancy;
          if (issued >= free_slot) begin
            if (done != issued + DIV_DUE && !(done == issued + DIV_DUE + 1 && multiply_done_at(done - 1)))
              fail({$sformatf("divide tag %0d accepted at %0d with the divider free completed at %0d, expected %0d,",
                              watch_tag[k], issued, done, issued + DIV_DUE), " or one edge later behind a multiply"});
            if (done != issued + DIV_DUE) divides_after_multiply++;
            div_slot = issued;
          end else begin
            earliest = free_slot > issued + 2 ? free_slot : issued + 2;
            if (done < earliest + DIV_DUE)
              fail($sformatf("divide tag %0d accepted at %0d completed at %0d, before its start slot %0d could come",
                             watch_tag[k], issued, done, earliest));
            div_slot = multiply_done_at(done - 1) ? done - DIV_DUE - 1 : done - DIV_DUE;
          end
        end
      end
    endfunction

    // data exceptions and reserved opcodes
    static task run_exceptions();
      word_t values [3];
      int dest;
      single_cycle_weights();
      fill_registers(16, 1'b0);
      for (int opcode = 0; opcode < 16; opcode++) begin
        if (opcode == OP_STORE) continue;
        for (int operand = 0; operand < 3; operand++) begin
          for (int kind = 0; kind < 4; kind++) begin
            values[0] = opcode > OP_STORE ? random_bits() : random_number(1'b0);
            values[1] = number_of_length(3 + random_below(20), random_sign());
            values[2] = number_of_length(random_below(3), random_sign());
            values[operand] = spoil(values[operand]);
            if (kind == 1) values[1][127:4] = '0;
            quick_op(4'(opcode), values[0], values[1], values[2], kind != 2, random_shift(), random_round(), dest);
            if (kind == 3) traffic_with_filler(3);
          end
        end
        wait_long_quiet();
      end
      for (int k = 0; k < 16; k++) begin
        next_edge();
        void'(put_op(4'(9 + k % 7), random_below(128), random_below(128), random_below(128), k % 2 == 1,
                     random_below(128), random_shift(), random_round()));
      end
      traffic_with_filler(200);
      set_weights(200, 100, 20, 10, 5, 5, 100, 60, 60, 10);
      invalid_percent = 25;
      traffic(600);
      drain();
    endtask

    static function bit divider_vector(input int index);
      return vectors[index][563:560] == OP_DIV || vectors[index][563:560] == OP_REM;
    endfunction

    static function int divider_outstanding();
      int count;
      count = 0;
      for (int tag = 0; tag < 64; tag++)
        if (pend_busy[tag] && (pend_opcode[tag] == OP_DIV || pend_opcode[tag] == OP_REM)) count++;
      return count;
    endfunction

    static function void check_vector(input int index);
      logic [567:0] line;
      outcome_t filed;
      outcome_t computed;
      line = vectors[index];
      filed.data = line[151:24];
      filed.cc = line[17:16];
      filed.status = line[10:8];
      filed.write = line[0];
      if (line[567:564] != 0 || line[559:553] != 0 || line[551:550] != 0 || line[543:540] != 0 || line[23:18] != 0 ||
          line[15:11] != 0 || line[7:1] != 0 || (!filed.write && filed.data != 0))
        fail($sformatf("vector %0d has bits set outside its fields", index));
      computed = decimal::reference(line[563:560], line[552], line[549:544], line[539:536], line[535:408],
                                    line[407:280], line[279:152]);
      if (line[563:560] == OP_STORE ? filed.write :
          (computed.write != filed.write || computed.cc != filed.cc || computed.status != filed.status ||
           (filed.write && computed.data != filed.data)))
        fail({$sformatf("vector %0d opcode %0d: file gives data %h cc %0d status %0d write %0d,", index,
                        line[563:560], filed.data, filed.cc, filed.status, filed.write),
              $sformatf(" bench reference %h %0d %0d %0d", computed.data, computed.cc, computed.status,
                        computed.write)});
    endfunction

    static task run_vectors();
      int count;
      int next_divider;
      int next_other;
      int index;
      int registers [3];
      int used;
      logic [567:0] line;

      for (int i = 0; i < VECTOR_LIMIT; i++) vectors[i] = '1;
      $readmemh("tests/cases/ops.hex", vectors);
      count = 0;
      while (count < VECTOR_LIMIT && vectors[count][567:560] != 8'hff) count++;
      if (count == 0) fail("tests/cases/ops.hex holds no vectors");
      $display("replaying %0d vectors", count);
      for (int i = 0; i < count; i++) check_vector(i);
      single_cycle_weights();

      // divides are spread over the run so that the divider and the rest work side by side
      next_divider = 0;
      next_other = 0;
      for (int done = 0; done < count; done++) begin
        while (next_divider < count && !divider_vector(next_divider)) next_divider++;
        while (next_other < count && divider_vector(next_other)) next_other++;
        if (next_divider < count && (next_other >= count || divider_outstanding() < 2)) index = next_divider++;
        else index = next_other++;
        line = vectors[index];
        used = line[563:560] > OP_STORE ? 0 : decimal::reads_c(line[563:560], line[552]) ? 3 :
               decimal::reads_b(line[563:560]) ? 2 : 1;
        for (int k = 0; k < 3; k++) registers[k] = fresh_register();
        for (int k = 0; k < used; k++) begin
          next_edge();
          plan_load(registers[k], k == 0 ? line[535:408] : k == 1 ? line[407:280] : line[279:152]);
        end
        if (used == 0) next_edge();
        while (!issue_ready) next_edge();
        if (line[563:560] == OP_STORE) void'(put_store(registers[0]));
        else void'(put_op(line[563:560], registers[0], registers[1], registers[2], line[552], fresh_register(),
                          line[549:544], line[539:536]));
      end
      drain();
    endtask

    // core reset in mid-traffic
    static task run_reset_core();
      mixed_weights();
      fill_registers(64, 1'b0);
      for (int round = 0; round < 5; round++) begin
        traffic(150 + random_below(250));
        if (round == 1) begin
          next_edge();
          csr_set(CSR_CONTROL, 32'h1);
          traffic(20);
        end
        if (round == 2) conflict_case(0);
        if (round == 3) long_burst();
        core_reset(round);
        fill_registers(24, 1'b0);
      end
      traffic(300);
      drain();
    endtask

    static task long_burst();
      request_t request;
      int count;
      count = 0;
      while (count < 4) begin
        next_edge();
        if (issue_ready && build_request(count % 2 == 1 ? OP_DIV : OP_MUL, request)) begin
          plan_issue(request);
          count++;
        end
      end
      idle_edges(3);
    endtask

    // register port during the reset: 1 held off, 2 acknowledged before it, 3 raised just before it
    static task core_reset(input int round);
      int probes [40];
      word_t probe_values [40];
      int probe_count;
      int first;
      int dest;
      int mode;
      int junk_edges;
      request_t junk;
      logic [31:0] control;

      mode = round == 2 ? 2 : round == 3 ? 3 : round % 2 == 0 ? 1 : 0;
      next_edge();
      if (mode == 2) begin
        @(negedge service_clk);
        csr_start(1'b1, CSR_CONTROL, 32'h1);
        csr_wait_ack(control);
      end
      if (mode == 3) begin
        csr_set(CSR_CONTROL, 32'h1);
        @(negedge service_clk);
        csr_start(1'b0, CSR_CONTROL, '0);
      end
      next_edge();
      rst_n = 1'b0;
      idle_edges(RESET_TAKES - 1);
      probe_count = 0;
      junk_edges = mode == 1 ? 30 : 12 + random_below(20);
      csr_holdoff_check = mode == 1;
      fork
        begin
          if (mode == 1) begin
            @(negedge service_clk);
            csr_start(1'b0, CSR_CONTROL, '0);
            csr_wait_ack(control);
            if (control !== 32'h0) fail($sformatf("CONTROL read %h after the core reset", control));
            csr_release();
          end else if (mode == 2) begin
            csr_release();
          end else if (mode == 3) begin
            csr_wait_ack(control);
            if (control !== 32'h0 && control !== 32'h1) fail($sformatf("CONTROL read %h across a core reset", control));
            csr_release();
          end
        end
        begin
          // issue attempts and loads that the core must ignore
          for (int k = 0; k < junk_edges + 24; k++) begin
            next_edge();
            if (k == junk_edges) begin
              csr_holdoff_check = 1'b0;
              rst_n = 1'b1;
            end
            if (k > junk_edges && issue_ready) break;
            if (k > junk_edges + 20) fail("issue_ready did not rise after the core reset");
            junk = request_t'(random_bits());
            plan_issue(junk);
            if (probe_count < 40) begin
              probes[probe_count] = fresh_register();
              probe_values[probe_count] = random_bits();
              plan_load(probes[probe_count], probe_values[probe_count]);
              load_planned = 1'b0;
              probe_count++;
            end
          end

          // a load and an operation that reads it, at the first edge with issue_ready high
          first = fresh_register();
          dest = fresh_register();
          plan_load(first, random_number(1'b0));
          void'(put_op(round % 2 == 1 ? OP_SRP : OP_ADD, first, first, 0, 1'b0, dest, 6'd1, 4'd0));
          next_edge();
          void'(put_store(first));
          for (int k = 0; k < probe_count; k++) begin
            next_edge();
            probe_store = 1'b1;
            probe_value = probe_values[k];
            void'(put_store(probes[k]));
          end
          drain();
        end
      join
      if (mode == 2 || round == 1) csr_expect(CSR_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after the core reset");
      if (round == 2) csr_expect(CSR_STATUS, 32'h2, 32'hffff_ffff, "STATUS after the core reset");
    endtask

    // service reset at each handshake phase, with core traffic running
    static task run_reset_service();
      mixed_weights();
      fill_registers(48, 1'b0);
      traffic_stop = 1'b0;
      fork
        traffic(100000);
        begin
          service_sequences();
          traffic_stop = 1'b1;
        end
      join
      traffic_stop = 1'b0;
      drain();
      both_resets();
      fill_registers(16, 1'b0);
      traffic(200);
      drain();
    endtask

    static task service_sequences();
      logic [31:0] value;
      repeat (4) @(negedge service_clk);

      // request up, before ack
      for (int delay = 1; delay <= 3; delay++) begin
        csr_set(CSR_CONTROL, 32'h1);
        @(negedge service_clk);
        csr_start(1'b0, CSR_STATUS, '0);
        repeat (delay) @(negedge service_clk);
        service_reset(1'b0, CSR_CONTROL, '0);
        csr_wait_ack(value);
        if (value !== 32'h1) fail($sformatf("first read after a service reset with the request up gave %h", value));
        csr_release();
        csr_set(CSR_CONTROL, 32'h0);
        csr_expect(CSR_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after clearing hold_issue");
      end

      // ack up, request still high
      @(negedge service_clk);
      csr_start(1'b1, CSR_CONTROL, 32'h1);
      csr_wait_ack(value);
      @(negedge service_clk);
      service_reset(1'b0, CSR_CONTROL, '0);
      csr_wait_ack(value);
      if (value !== 32'h1) fail($sformatf("CONTROL read %h after a service reset with ack up", value));
      csr_release();
      csr_set(CSR_CONTROL, 32'h0);

      // request down, ack still high
      for (int delay = 0; delay < 2; delay++) begin
        @(negedge service_clk);
        csr_start(1'b0, CSR_CONTROL, '0);
        csr_wait_ack(value);
        @(negedge service_clk);
        csr_req = 1'b0;
        csr_phase = 3;
        repeat (delay) @(negedge service_clk);
        service_reset(1'b1, CSR_CONTROL, 32'h1);
        csr_wait_ack(value);
        csr_release();
        csr_expect(CSR_CONTROL, 32'h1, 32'hffff_ffff, "CONTROL written by the first access after a service reset");
        csr_set(CSR_CONTROL, 32'h0);
      end

      // a write in flight may be kept or lost, and the port must work afterwards
      @(negedge service_clk);
      csr_start(1'b1, CSR_CONTROL, 32'h1);
      repeat (2) @(negedge service_clk);
      service_reset(1'b1, CSR_CONTROL, 32'h0);
      csr_wait_ack(value);
      csr_release();
      csr_expect(CSR_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after a service reset during a write");
    endtask

    // asserts the service reset at a negedge, drops the request, and raises a new one with the release
    static task service_reset(input bit write, input logic [3:0] address, input logic [31:0] data);
      service_rst_n = 1'b0;
      csr_req = 1'b0;
      csr_phase = 0;
      service_quiet_until = service_cycle + 5;
      repeat (8) @(negedge service_clk);
      service_rst_n = 1'b1;
      csr_start(write, address, data);
    endtask

    // both resets together clear the registers, and a request raised with the release is done once
    static task both_resets();
      logic [31:0] value;
      conflict_case(0);
      csr_set(CSR_CONTROL, 32'h1);
      next_edge();
      rst_n = 1'b0;
      @(negedge service_clk);
      service_rst_n = 1'b0;
      csr_req = 1'b0;
      service_quiet_until = service_cycle + 5;
      repeat (8) @(negedge service_clk);
      service_rst_n = 1'b1;
      csr_start(1'b0, CSR_STATUS, '0);
      next_edge();
      rst_n = 1'b1;
      csr_wait_ack(value);
      if (value !== 32'h2) fail($sformatf("STATUS read %h after both resets", value));
      csr_release();
      wait_running();
      csr_expect(CSR_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after both resets");
    endtask

    // register port across core resets, with service resets and moving pins
    static task run_reset_port();
      int before_ack;
      bit reset_first;
      single_cycle_weights();
      fill_registers(16, 1'b0);
      before_ack = 0;
      for (int edges = 10; edges <= 24; edges++) begin
        for (int status = 0; status < 2; status++) begin
          read_across_reset(status == 1, edges, reset_first);
          if (reset_first) before_ack++;
        end
      end
      $display("reads across a core reset: %0d of 30 with the reset asserted before csr_ack rose", before_ack);
      if (before_ack < 16) fail("too few core resets fell between the read access and csr_ack");
      for (int offset = 0; offset < 48; offset++) moving_pins_reset(offset);
      traffic(200);
      drain();
    endtask

    // a read of CONTROL or STATUS, each holding a nonzero value, with a core reset asserted a few clk edges
    // after the service edge that registers the request. The clk side has done the read by then, so csr_rdata
    // must give the value before the reset.
    static task read_across_reset(input bit status, input int edges, output bit reset_first);
      logic [3:0] address;
      logic [31:0] expected;
      logic [31:0] value;
      drain();
      if (status) begin
        conflict_case(0);
        address = CSR_STATUS;
        expected = 32'h3;
      end else begin
        csr_set(CSR_CONTROL, 32'h1);
        address = CSR_CONTROL;
        expected = 32'h1;
      end
      csr_expect(address, expected, 32'hffff_ffff, "register before a read across a core reset");
      @(negedge service_clk);
      csr_start(1'b0, address, '0);
      @(posedge service_clk);
      fork
        begin
          idle_edges(edges);
          reset_first = !csr_ack;
          rst_n = 1'b0;
          idle_edges(8);
          rst_n = 1'b1;
          wait_running();
        end
        begin
          csr_wait_ack(value);
          csr_release();
        end
      join
      if (value !== expected)
        fail($sformatf("read of register %0h gave %h with a core reset %0d clk edges after its request, expected %h",
                       address, value, edges, expected));
      csr_expect(CSR_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after a core reset during a read");
      csr_expect(CSR_STATUS, 32'h2, 32'hffff_ffff, "STATUS after a core reset during a read");
    endtask

    // a request raised during a core reset and dropped by a service reset, during which the other pins move
    // at every service_clk cycle with csr_req low. Nothing may be written and csr_ack must stay low.
    static task moving_pins_reset(input int offset);
      int kind;
      drain();
      kind = offset % 3;
      next_edge();
      rst_n = 1'b0;
      idle_edges(RESET_TAKES + 2);
      csr_holdoff_check = 1'b1;
      @(negedge service_clk);
      csr_start(kind == 1, kind == 2 ? CSR_STATUS : CSR_CONTROL, 32'h0);
      repeat (2) @(negedge service_clk);
      csr_holdoff_check = 1'b0;
      moving_pins_offset = offset;
      fork
        begin
          service_rst_n = 1'b0;
          csr_req = 1'b0;
          csr_phase = 0;
          service_quiet_until = service_cycle + 5;
          for (int cycle_count = 0; cycle_count < 16; cycle_count++) begin
            csr_write = cycle_count % 4 != 3;
            csr_addr = cycle_count % 3 == 2 ? CSR_STATUS : CSR_CONTROL;
            csr_wdata = random_word() | 32'h1;
            if (cycle_count == 5) service_rst_n = 1'b1;
            @(negedge service_clk);
          end
          csr_write = 1'b0;
          csr_addr = CSR_STATUS;
          csr_wdata = '0;
        end
        begin
          idle_edges(offset);
          rst_n = 1'b1;
          wait_running();
        end
      join
      idle_edges(40);
      csr_expect(CSR_CONTROL, 32'h0, 32'hffff_ffff,
                 $sformatf("CONTROL after a core reset ended %0d clk edges into a service reset", offset));
      csr_expect(CSR_STATUS, 32'h2, 32'hffff_ffff,
                 $sformatf("STATUS after a core reset ended %0d clk edges into a service reset", offset));
      moving_pins_offset = -1;
    endtask

    // register port
    static task run_csr();
      int tag;
      int issued;
      int accepted_before;
      mixed_weights();
      fill_registers(32, 1'b0);
      idle_edges(4);

      csr_expect(CSR_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after reset");
      csr_expect(CSR_STATUS, 32'h2, 32'hffff_ffff, "STATUS when idle");

      // reserved bits and unmapped addresses
      csr_set(CSR_CONTROL, 32'hffff_fffe);
      csr_expect(CSR_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after writing reserved bits");
      csr_set(CSR_STATUS, 32'hffff_fffe);
      csr_expect(CSR_STATUS, 32'h2, 32'hffff_ffff, "STATUS after writing its read-only bits");
      for (int address = 2; address < 16; address++) begin
        csr_set(4'(address), random_word() | 32'h1);
        csr_expect(4'(address), 32'h0, 32'hffff_ffff, "unmapped address");
      end
      csr_expect(CSR_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after unmapped writes");
      csr_expect(CSR_STATUS, 32'h2, 32'hffff_ffff, "STATUS after unmapped writes");

      // hold_issue stops issue while traffic waits
      csr_set(CSR_CONTROL, 32'hffff_ffff);
      csr_expect(CSR_CONTROL, 32'h1, 32'hffff_ffff, "CONTROL with hold_issue");
      accepted_before = accepted_count;
      issue_percent = 100;
      traffic(60);
      next_edge();
      if (accepted_count != accepted_before) fail("operations accepted while hold_issue was set");
      csr_set(CSR_CONTROL, 32'h2);
      csr_expect(CSR_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after clearing hold_issue");
      traffic(40);
      if (accepted_count == accepted_before) fail("no operation accepted after hold_issue was cleared");
      drain();

      // idle while a divide runs, and hold_issue set while it finishes
      for (int k = 0; k < 2; k++) begin
        wait_ready();
        tag = put_picked(OP_DIV, 2);
        issued = cycle + 1;
        next_edge();
        if (k == 0) csr_expect(CSR_STATUS, 32'h0, 32'h2, "STATUS.idle while a divide is in flight");
        else csr_set(CSR_CONTROL, 32'h1);
        wait_done(tag, issued);
        idle_edges(4);
        csr_expect(CSR_STATUS, 32'h2, 32'h2, "STATUS.idle after the divide");
        csr_set(CSR_CONTROL, 32'h0);
      end

      // accesses during traffic
      traffic_stop = 1'b0;
      fork
        traffic(100000);
        begin
          for (int k = 0; k < 12; k++) begin
            csr_set(CSR_CONTROL, 32'(k % 2));
            csr_expect(CSR_CONTROL, 32'(k % 2), 32'hffff_ffff, "CONTROL during traffic");
            csr_expect(CSR_STATUS, 32'h0, 32'h1, "STATUS.write_conflict during traffic");
            csr_expect(4'(2 + k), 32'h0, 32'hffff_ffff, "unmapped address during traffic");
          end
          csr_set(CSR_CONTROL, 32'h0);
          traffic_stop = 1'b1;
        end
      join
      traffic_stop = 1'b0;
      drain();
      directed_write_conflict();
    endtask

    // end of run
    static task finish_run();
      csr_expect(CSR_STATUS, 32'h2, 32'hffff_ffff, "STATUS at the end of the run");
      idle_edges(4);
      for (int tag = 0; tag < 64; tag++) if (pend_busy[tag]) fail($sformatf("tag %0d still outstanding", tag));
      $display("run %s: %0d operations (%0d long), %0d completions, %0d exceptions, %0d stores", test_name,
               accepted_count, long_count, completed_count, exception_count, stored_count);
      $display("run %s: %0d loads, %0d loads ignored in reset, issue_ready low on %0d edges", test_name, loaded_count,
               ignored_loads, ready_low_edges);
      if (transfer_armed)
        $display("run %s: %0d long operations completed as the transfer rules give, %0d from the queue, %0d early",
                 test_name, transfer_counts[0], transfer_counts[1], transfer_counts[2]);
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
      $finish;
    endtask

  endclass

  // every plain access goes through this one process, so that its handshake code is generated once
  initial begin
    forever begin
      @(negedge service_clk);
      if (csr_job_pending) begin
        driver::csr_start(csr_job_write, csr_job_address, csr_job_data);
        driver::csr_wait_ack(csr_job_result);
        if (csr_edges < 6 || csr_edges > 7)
          fail($sformatf("csr_ack rose %0d service_clk edges after the request", csr_edges));
        driver::csr_release();
        if (csr_edges < 6 || csr_edges > 7)
          fail($sformatf("csr_ack fell %0d service_clk edges after the request", csr_edges));
        csr_job_pending = 1'b0;
      end
    end
  end

  initial begin
    for (int r = 0; r < 128; r++) begin
      reg_value[r] = '0;
      reg_defined[r] = 1'b0;
      reg_vis_operand[r] = 0;
      reg_vis_store[r] = 0;
      reg_writers[r] = 0;
      reg_readers[r] = 0;
      reg_kept[r] = 1'b0;
    end
    for (int tag = 0; tag < 64; tag++) begin
      pend_busy[tag] = 1'b0;
      pend_store[tag] = 1'b0;
      pend_probe[tag] = 1'b0;
      pend_exact[tag] = 1'b0;
      pend_long_unit[tag] = 1'b0;
      pend_reserves_dest[tag] = 1'b0;
      pend_issue[tag] = 0;
      pend_opcode[tag] = '0;
      pend_dest[tag] = '0;
      pend_expect[tag] = '0;
      pend_store_data[tag] = '0;
      done_edge[tag] = 0;
      pend_due[tag] = -1;
      rule_busy[tag] = 1'b0;
      rule_accept[tag] = 0;
      rule_opcode[tag] = '0;
      for (int k = 0; k < 3; k++) begin
        pend_source[tag][k] = '0;
        pend_reads[tag][k] = 1'b0;
        rule_source[tag][k] = '0;
        rule_reads[tag][k] = 1'b0;
      end
    end
    for (int k = 0; k < 1024; k++) ready_history[k] = 1'b0;
    last_writeback[0] = -1;
    last_writeback[1] = -1;
    for (int k = 0; k < 8; k++) recent_register[k] = -1;
    for (int k = 0; k < 3; k++) override_value[k] = '0;
    for (int op = 0; op < 16; op++) weight[op] = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0667;
    break_source_rule = $test$plusargs("break_source_rule");
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    for (int i = 0; i < test_name.len(); i++) random_state = random_state * 64'd31 + 64'(test_name[i]);
    if (random_state == 0) random_state = 64'h1;
    cycle_limit = test_name == "vectors" ? 40000 : test_name == "workload" ? 14000 :
                  test_name inside {"longops", "reset_port", "overlap"} ? 40000 : 12000;

    driver::start_clocks();
    driver::power_on_reset();
    case (test_name)
      "workload": driver::run_workload();
      "directed": driver::run_directed();
      "longops": driver::run_longops();
      "vectors": driver::run_vectors();
      "random": driver::run_random();
      "reset_core": driver::run_reset_core();
      "reset_service": driver::run_reset_service();
      "csr": driver::run_csr();
      "reset_port": driver::run_reset_port();
      "exceptions": driver::run_exceptions();
      "overlap": driver::run_overlap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    driver::finish_run();
  end

  initial begin
    #(200us);
    fail("simulated time limit");
  end

endmodule
