module pdu_issue
  import pdu_pkg::*;
#(
  parameter int MULTIPLY_LATENCY = 19,
  parameter int MULTIPLY_OCCUPANCY = 16,
  parameter int DIVIDE_LATENCY = 64
) (
  input  logic clk,
  input  logic rst,
  input  logic hold_issue,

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

  output logic active,

  output logic read_a_enable,
  output logic [6:0] read_a_address,
  output logic read_b_enable,
  output logic [6:0] read_b_address,
  output logic read_c_enable,
  output logic [6:0] read_c_address,
  output logic read_s_enable,
  output logic [6:0] read_s_address,

  output logic r1_valid,
  output logic r1_use_c,
  input  logic invalid_a,
  input  logic invalid_b,
  input  logic invalid_c,
  input  logic zero_b,

  output logic store_issue,
  output logic [5:0] store_issue_tag,

  output logic add_subtract,
  output logic add_compare,
  output logic [5:0] shift_count,
  output logic [3:0] shift_round,

  output logic mul_start,
  output logic mul_high,
  output logic mul_release,
  output logic div_start,
  output logic div_remainder,
  output logic div_release,

  output logic e2_valid,
  output logic e2_write,
  output logic e2_add,
  output logic e2_srp,
  output logic e2_wb_mul,
  output logic e2_wb_div,
  output logic [2:0] e2_status,
  output logic [6:0] e2_dest,
  output logic [5:0] e2_tag,

  input  logic output_busy,
  output logic idle
);

  localparam int QUEUE_DEPTH = 2;
  localparam int LONGEST = (MULTIPLY_LATENCY > DIVIDE_LATENCY) ? MULTIPLY_LATENCY : DIVIDE_LATENCY;
  localparam int COUNT_BITS = $clog2(LONGEST + 1);

  typedef struct packed {
    logic divide;
    logic alternate;
    logic use_c;
    logic [6:0] src_a;
    logic [6:0] src_b;
    logic [6:0] src_c;
    logic [6:0] dest;
    logic [5:0] tag;
  } long_op_t;

  // issue register
  logic port_valid;
  logic [3:0] port_opcode;
  logic [6:0] port_src_a;
  logic [6:0] port_src_b;
  logic [6:0] port_src_c;
  logic port_use_c;
  logic [6:0] port_dest;
  logic [5:0] port_tag;
  logic [5:0] port_shift;
  logic [3:0] port_round;

  always_ff @(posedge clk) begin
    port_valid <= issue_valid;
    port_opcode <= issue_opcode;
    port_src_a <= issue_src_a;
    port_src_b <= issue_src_b;
    port_src_c <= issue_src_c;
    port_use_c <= issue_use_c;
    port_dest <= issue_dest;
    port_tag <= issue_tag;
    port_shift <= issue_shift;
    port_round <= issue_round;
  end

  // ready and its copy for the accepting edge
  logic ready_next;
  logic ready_register;
  logic ready_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      ready_register <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      active <= 1'b1;
      ready_register <= ready_next;
      ready_seen <= ready_register;
    end
  end

  // the register was loaded before the reset reached it, so the reset also
  // takes the port low. an operation offered at the first edge of a reset
  // then stays with the core.
  assign issue_ready = ready_register && !rst;

  // decode
  logic accepted;
  logic port_add;
  logic port_srp;
  logic port_mul;
  logic port_div;
  logic port_store;
  logic port_reserved;
  logic port_alternate;

  assign accepted = port_valid && ready_seen;
  assign port_add = port_opcode == OP_ADD || port_opcode == OP_SUB || port_opcode == OP_CMP;
  assign port_srp = port_opcode == OP_SRP;
  assign port_mul = port_opcode == OP_MUL || port_opcode == OP_MULH;
  assign port_div = port_opcode == OP_DIV || port_opcode == OP_REM;
  assign port_store = port_opcode == OP_STORE;
  assign port_reserved = port_opcode > OP_STORE;
  assign port_alternate = port_opcode == OP_MULH || port_opcode == OP_REM;

  // sequencer state
  logic [COUNT_BITS-1:0] mul_busy;
  logic [COUNT_BITS-1:0] mul_start_wait;
  logic [COUNT_BITS-1:0] div_busy;
  logic mul_wb_pending;
  logic div_wb_pending;
  logic [6:0] mul_dest;
  logic [5:0] mul_tag;
  logic [6:0] div_dest;
  logic [5:0] div_tag;
  long_op_t [QUEUE_DEPTH-1:0] queue;
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_DEPTH-1:0] queue_divide;
  logic plan_inject;
  logic plan_divide;
  logic [1:0] plan_index;
  logic plan_wb_mul;
  logic plan_wb_div;
  logic inject_valid;
  long_op_t inject_op;
  logic wb_slot_mul;
  logic wb_slot_div;

  // R1 and R2 stage registers
  logic r1_wb_mul;
  logic r1_wb_div;
  logic r1_add;
  logic r1_srp;
  logic r1_mul;
  logic r1_div;
  logic r1_store;
  logic r1_reserved;
  logic r1_alternate;
  logic r1_subtract;
  logic r1_compare;
  logic r1_reads_a;
  logic r1_reads_b;
  logic r1_reads_c;
  logic [6:0] r1_src_a;
  logic [6:0] r1_dest;
  logic [5:0] r1_tag;
  logic [5:0] r1_shift;
  logic [3:0] r1_round;
  logic r2_valid;
  logic r2_wb_mul;
  logic r2_wb_div;
  logic r2_add;
  logic r2_srp;
  logic r2_mul;
  logic r2_div;
  logic r2_store;
  logic r2_reserved;
  logic r2_alternate;
  logic r2_subtract;
  logic r2_compare;
  logic r2_reads_a;
  logic r2_reads_b;
  logic r2_reads_c;
  logic [6:0] r2_dest;
  logic [5:0] r2_tag;
  logic [5:0] r2_shift;
  logic [3:0] r2_round;

  // I stage slot from the issue register or the queue
  logic slot_mul;
  logic slot_div;
  logic slot_alternate;
  logic slot_use_c;
  logic slot_reads_a;
  logic slot_reads_b;
  logic slot_reads_c;
  logic [6:0] slot_src_a;
  logic [6:0] slot_src_b;
  logic [6:0] slot_src_c;
  logic [6:0] slot_dest;
  logic [5:0] slot_tag;

  assign slot_mul = inject_valid ? !inject_op.divide : accepted && port_mul;
  assign slot_div = inject_valid ? inject_op.divide : accepted && port_div;
  assign slot_alternate = inject_valid ? inject_op.alternate : port_alternate;
  assign slot_use_c = inject_valid ? inject_op.use_c : port_use_c;
  assign slot_src_a = inject_valid ? inject_op.src_a : port_src_a;
  assign slot_src_b = inject_valid ? inject_op.src_b : port_src_b;
  assign slot_src_c = inject_valid ? inject_op.src_c : port_src_c;
  assign slot_reads_a = slot_mul || slot_div || (accepted && (port_add || port_srp));
  assign slot_reads_b = slot_mul || slot_div || (accepted && port_add);
  assign slot_reads_c = slot_div && slot_use_c;

  always_comb begin
    if (wb_slot_mul) begin
      slot_dest = mul_dest;
      slot_tag = mul_tag;
    end else if (wb_slot_div) begin
      slot_dest = div_dest;
      slot_tag = div_tag;
    end else if (inject_valid) begin
      slot_dest = inject_op.dest;
      slot_tag = inject_op.tag;
    end else begin
      slot_dest = port_dest;
      slot_tag = port_tag;
    end
  end

  assign read_a_enable = slot_reads_a;
  assign read_a_address = slot_src_a;
  assign read_b_enable = slot_reads_b;
  assign read_b_address = slot_src_b;
  assign read_c_enable = slot_reads_c;
  assign read_c_address = slot_src_c;

  // sequencer
  //
  // every decision is made in the cycle after edge x and applies to the slot
  // captured at edge x + 2, because issue_ready for that slot is loaded at x + 1
  //
  //   state               meaning
  //   mul_start_wait      edges until the multiplier may sample its next start
  //   mul_busy            edges until the multiplier holds its result
  //   div_busy            both of the above, for the divider
  //   *_committed         a start of the unit planned or in the I, R1 or R2 stage
  //   *_wb_pending        started and not yet given a write-back slot
  //   queue               accepted long operations waiting, oldest in entry 0
  //
  //   decision            taken when
  //   own-slot start      unit not committed, start wait <= 3, none of its kind queued
  //   write-back slot     pending and busy <= 6, multiplier first
  //   queued start        oldest entry whose unit is not committed and has start
  //                       wait <= 5, no write-back and no queued start planned for
  //                       slot x + 1
  //   issue_ready low     write-back or queued start planned, hold_issue, or the
  //                       queue after edge x + 1 lacks an entry for each operation
  //                       that edges x + 1 and x + 2 can still accept
  //
  // a blanked slot never carries both a queued start and a write-back, because a
  // queued operation with a data exception completes through its own slot
  //
  // issue_ready at x + 1 tells whether edge x + 1 can accept an operation that is
  // not decoded yet, so two entries suffice without reading issue_valid early
  logic mul_committed;
  logic div_committed;
  logic queued_mul;
  logic queued_div;
  logic own_start;
  logic push;
  logic request_mul;
  logic request_div;
  logic grant_mul;
  logic grant_div;
  logic mul_free_later;
  logic div_free_later;
  logic [QUEUE_DEPTH-1:0] candidate;
  logic inject_now;
  logic [1:0] inject_index;

  assign mul_committed = (plan_inject && !plan_divide) || (inject_valid && !inject_op.divide) || (r1_valid && r1_mul) || (r2_valid && r2_mul);
  assign div_committed = (plan_inject && plan_divide) || (inject_valid && inject_op.divide) || (r1_valid && r1_div) || (r2_valid && r2_div);

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry_unit
    assign queue_divide[entry] = queue[entry].divide;
  end

  assign queued_mul = |(queue_valid & ~queue_divide);
  assign queued_div = |(queue_valid & queue_divide);

  always_comb begin
    own_start = 1'b0;
    if (accepted && port_mul) begin
      own_start = !mul_committed && mul_start_wait <= COUNT_BITS'(3) && !queued_mul;
    end
    if (accepted && port_div) begin
      own_start = !div_committed && div_busy <= COUNT_BITS'(3) && !queued_div;
    end
  end

  assign push = accepted && (port_mul || port_div) && !own_start;

  assign request_mul = mul_wb_pending && mul_busy <= COUNT_BITS'(6);
  assign request_div = div_wb_pending && div_busy <= COUNT_BITS'(6);
  assign grant_mul = request_mul;
  assign grant_div = request_div && !request_mul;

  assign mul_free_later = !mul_committed && mul_start_wait <= COUNT_BITS'(5);
  assign div_free_later = !div_committed && div_busy <= COUNT_BITS'(5);
  assign candidate = queue_valid & ((queue_divide & {QUEUE_DEPTH{div_free_later}}) | (~queue_divide & {QUEUE_DEPTH{mul_free_later}}));
  assign inject_now = !plan_inject && !request_mul && !request_div && candidate != '0;

  always_comb begin
    inject_index = 2'd0;
    for (int entry = QUEUE_DEPTH - 1; entry >= 0; entry--) begin
      if (candidate[entry]) begin
        inject_index = 2'(entry);
      end
    end
  end

  // queue update, removal of the injected entry before the append
  long_op_t pushed_op;
  long_op_t [QUEUE_DEPTH-1:0] kept;
  logic [QUEUE_DEPTH-1:0] kept_valid;
  logic [QUEUE_DEPTH-1:0] push_target;
  logic [2:0] entries_next;

  assign pushed_op.divide = port_div;
  assign pushed_op.alternate = port_alternate;
  assign pushed_op.use_c = port_use_c;
  assign pushed_op.src_a = port_src_a;
  assign pushed_op.src_b = port_src_b;
  assign pushed_op.src_c = port_src_c;
  assign pushed_op.dest = port_dest;
  assign pushed_op.tag = port_tag;

  always_comb begin
    kept_valid = queue_valid;
    kept = queue;
    if (plan_inject) begin
      for (int entry = 0; entry < QUEUE_DEPTH - 1; entry++) begin
        if (entry >= int'(plan_index)) begin
          kept[entry] = queue[entry+1];
          kept_valid[entry] = queue_valid[entry+1];
        end
      end
      kept_valid[QUEUE_DEPTH-1] = 1'b0;
    end
  end

  assign push_target = {QUEUE_DEPTH{push}} & ~kept_valid & {kept_valid[QUEUE_DEPTH-2:0], 1'b1};
  assign entries_next = 3'(kept_valid[0]) + 3'(kept_valid[1]) + 3'(push);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= kept_valid | push_target;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      queue[entry] <= push_target[entry] ? pushed_op : kept[entry];
    end
  end

  assign ready_next = !hold_issue && entries_next + 3'(ready_register) < 3'd2 && !inject_now && !grant_mul && !grant_div;

  // plans for slot x + 2, then the slot itself
  always_ff @(posedge clk) begin
    if (rst) begin
      plan_inject <= 1'b0;
      plan_wb_mul <= 1'b0;
      plan_wb_div <= 1'b0;
      inject_valid <= 1'b0;
      wb_slot_mul <= 1'b0;
      wb_slot_div <= 1'b0;
    end else begin
      plan_inject <= inject_now;
      plan_wb_mul <= grant_mul;
      plan_wb_div <= grant_div;
      inject_valid <= plan_inject;
      wb_slot_mul <= plan_wb_mul;
      wb_slot_div <= plan_wb_div;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_now) begin
      plan_index <= inject_index;
      plan_divide <= queue_divide[inject_index];
    end
    if (plan_inject) begin
      inject_op <= queue[plan_index];
    end
  end

  // unit countdowns and write-back requests
  // the multiplier takes its next start three edges before it holds its result, so its two counts differ
  always_ff @(posedge clk) begin
    if (rst) begin
      mul_busy <= '0;
      mul_start_wait <= '0;
      mul_wb_pending <= 1'b0;
    end else if (mul_start) begin
      mul_busy <= COUNT_BITS'(MULTIPLY_LATENCY);
      mul_start_wait <= COUNT_BITS'(MULTIPLY_OCCUPANCY);
      mul_wb_pending <= 1'b1;
    end else begin
      if (mul_busy != '0) begin
        mul_busy <= mul_busy - 1'b1;
      end
      if (mul_start_wait != '0) begin
        mul_start_wait <= mul_start_wait - 1'b1;
      end
      if (grant_mul) begin
        mul_wb_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      div_busy <= '0;
      div_wb_pending <= 1'b0;
    end else if (div_start) begin
      div_busy <= COUNT_BITS'(DIVIDE_LATENCY);
      div_wb_pending <= 1'b1;
    end else begin
      if (div_busy != '0) begin
        div_busy <= div_busy - 1'b1;
      end
      if (grant_div) begin
        div_wb_pending <= 1'b0;
      end
    end
  end

  // a multiply that starts while the previous one waits for its result loads these at e + 16 at the
  // earliest, the edge at which the previous one's write-back slot takes them into R1
  always_ff @(posedge clk) begin
    if (mul_start) begin
      mul_dest <= r2_dest;
      mul_tag <= r2_tag;
    end
    if (div_start) begin
      div_dest <= r2_dest;
      div_tag <= r2_tag;
    end
  end

  // R1 stage
  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
      r1_wb_mul <= 1'b0;
      r1_wb_div <= 1'b0;
    end else begin
      r1_valid <= inject_valid || (accepted && !push);
      r1_wb_mul <= wb_slot_mul;
      r1_wb_div <= wb_slot_div;
    end
  end

  always_ff @(posedge clk) begin
    r1_add <= accepted && port_add;
    r1_srp <= accepted && port_srp;
    r1_mul <= slot_mul;
    r1_div <= slot_div;
    r1_store <= accepted && port_store;
    r1_reserved <= accepted && port_reserved;
    r1_alternate <= slot_alternate;
    r1_subtract <= port_opcode != OP_ADD;
    r1_compare <= port_opcode == OP_CMP;
    r1_use_c <= slot_use_c;
    r1_reads_a <= slot_reads_a;
    r1_reads_b <= slot_reads_b;
    r1_reads_c <= slot_reads_c;
    r1_src_a <= slot_src_a;
    r1_dest <= slot_dest;
    r1_tag <= slot_tag;
    r1_shift <= port_shift;
    r1_round <= port_round;
  end

  assign read_s_enable = r1_valid && r1_store;
  assign read_s_address = r1_src_a;

  // R2 stage
  always_ff @(posedge clk) begin
    if (rst) begin
      r2_valid <= 1'b0;
      r2_wb_mul <= 1'b0;
      r2_wb_div <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
      r2_wb_mul <= r1_wb_mul;
      r2_wb_div <= r1_wb_div;
    end
  end

  always_ff @(posedge clk) begin
    r2_add <= r1_add;
    r2_srp <= r1_srp;
    r2_mul <= r1_mul;
    r2_div <= r1_div;
    r2_store <= r1_store;
    r2_reserved <= r1_reserved;
    r2_alternate <= r1_alternate;
    r2_subtract <= r1_subtract;
    r2_compare <= r1_compare;
    r2_reads_a <= r1_reads_a;
    r2_reads_b <= r1_reads_b;
    r2_reads_c <= r1_reads_c;
    r2_dest <= r1_dest;
    r2_tag <= r1_tag;
    r2_shift <= r1_shift;
    r2_round <= r1_round;
  end

  assign store_issue = r2_valid && r2_store;
  assign store_issue_tag = r2_tag;
  assign add_subtract = r2_subtract;
  assign add_compare = r2_compare;
  assign shift_count = r2_shift;
  assign shift_round = r2_round;

  // exceptions and long starts in the E1 input cycle
  logic data_exception;
  logic short_complete;
  logic [2:0] short_status;

  assign data_exception = (r2_reads_a && invalid_a) || (r2_reads_b && invalid_b) || (r2_reads_c && invalid_c);
  assign mul_start = r2_valid && r2_mul && !data_exception;
  assign div_start = r2_valid && r2_div && !data_exception && !zero_b;
  assign mul_high = r2_alternate;
  assign div_remainder = r2_alternate;
  assign short_complete = r2_valid && !r2_store && !mul_start && !div_start;

  always_comb begin
    if (r2_reserved) begin
      short_status = ST_OPERATION;
    end else if (data_exception) begin
      short_status = ST_DATA;
    end else if (r2_div) begin
      short_status = ST_DIVIDE;
    end else begin
      short_status = ST_NONE;
    end
  end

  // E1 and E2 stages
  logic e1_valid;
  logic e1_write;
  logic e1_add;
  logic e1_srp;
  logic e1_wb_mul;
  logic e1_wb_div;
  logic [2:0] e1_status;
  logic [6:0] e1_dest;
  logic [5:0] e1_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_valid <= 1'b0;
      e1_wb_mul <= 1'b0;
      e1_wb_div <= 1'b0;
      e2_valid <= 1'b0;
      e2_wb_mul <= 1'b0;
      e2_wb_div <= 1'b0;
    end else begin
      e1_valid <= short_complete;
      e1_wb_mul <= r2_wb_mul;
      e1_wb_div <= r2_wb_div;
      e2_valid <= e1_valid;
      e2_wb_mul <= e1_wb_mul;
      e2_wb_div <= e1_wb_div;
    end
  end

  always_ff @(posedge clk) begin
    e1_write <= ((r2_add && !r2_compare) || r2_srp) && !data_exception;
    e1_add <= r2_valid && r2_add && !data_exception;
    e1_srp <= r2_valid && r2_srp && !data_exception;
    e1_status <= short_status;
    e1_dest <= r2_dest;
    e1_tag <= r2_tag;
    e2_write <= e1_write;
    e2_add <= e1_add;
    e2_srp <= e1_srp;
    e2_status <= e1_status;
    e2_dest <= e1_dest;
    e2_tag <= e1_tag;
  end

  assign mul_release = e2_wb_mul;
  assign div_release = e2_wb_div;

  // status register idle bit
  logic pipeline_busy;
  logic sequencer_busy;

  assign pipeline_busy = accepted || inject_valid || r1_valid || r2_valid || e1_valid || e2_valid || output_busy;
  assign sequencer_busy = queue_valid != '0 || plan_inject || mul_busy != '0 || div_busy != '0 || mul_wb_pending || div_wb_pending;
  assign idle = !pipeline_busy && !sequencer_busy && !plan_wb_mul && !plan_wb_div && !wb_slot_mul && !wb_slot_div && !r1_wb_mul && !r1_wb_div && !r2_wb_mul && !r2_wb_div && !e1_wb_mul && !e1_wb_div && !e2_wb_mul && !e2_wb_div;

endmodule
