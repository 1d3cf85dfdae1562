{
  "top": "pdu",
  "files": [
    "rtl/pdu_pkg.sv",
    "rtl/pdu.sv",
    "rtl/pdu_adder.sv",
    "rtl/pdu_bcd_cpa.sv",
    "rtl/pdu_complete.sv",
    "rtl/pdu_csr.sv",
    "rtl/pdu_div_carries.sv",
    "rtl/pdu_div_correct.sv",
    "rtl/pdu_div_digit_sum.sv",
    "rtl/pdu_div_normalize.sv",
    "rtl/pdu_div_select.sv",
    "rtl/pdu_div_update.sv",
    "rtl/pdu_divider.sv",
    "rtl/pdu_issue.sv",
    "rtl/pdu_live_table.sv",
    "rtl/pdu_mul_accumulate.sv",
    "rtl/pdu_mul_double.sv",
    "rtl/pdu_mul_easy.sv",
    "rtl/pdu_mul_extract.sv",
    "rtl/pdu_mul_finish.sv",
    "rtl/pdu_mul_multiples.sv",
    "rtl/pdu_mul_select.sv",
    "rtl/pdu_multiplier.sv",
    "rtl/pdu_operand.sv",
    "rtl/pdu_regfile.sv",
    "rtl/pdu_reset_sync.sv",
    "rtl/pdu_shift_increment.sv",
    "rtl/pdu_shifter.sv",
    "rtl/pdu_sram_128x64.sv",
    "rtl/pdu_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "service_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "service_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pdu_tb",
    "files": [
      "sim/fakeregfile_128x64.sv",
      "tb/pdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/ops.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=longops",
      "+test=vectors",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_core",
      "+test=reset_service",
      "+test=csr",
      "+test=exceptions",
      "+test=reset_port"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pdu_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/pdu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_alu_ops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
