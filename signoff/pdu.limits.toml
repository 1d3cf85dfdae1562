kind = "block"
kit = "asap7"
# a ceiling at twice the planned 48,000 cells, not the plan itself
cells = 96000

[limits]
ir_drop_pct = 2

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "service_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.port]]
name = "issue_*"
modes = ["func"]
input_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "load_*"
modes = ["func"]
input_ns = [0.0, 0.535]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "store_*"
modes = ["func"]
output_ns = [0.0, 0.535]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "complete_*"
modes = ["func"]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.0

[[goal]]
figure = "bench_alu_ops_per_kcycle"
min = 1000

[[goal]]
figure = "bench_add_latency_cycles"
max = 7

# back-to-back multiplies start 16 cycles apart, the hold of a full multiply at
# MUL_DIGITS = 2 (32 would apply only at MUL_DIGITS = 1)
[[goal]]
figure = "bench_mul_cycles"
max = 16

[[goal]]
figure = "bench_div_cycles"
max = 66

# the outline fixed at RTL freeze: a 3:2 die of 194.4 x 129.6 um, which the
# frozen design's measured area fills to 51% of the core less the keep-out
[[goal]]
figure = "die_area_um2"
max = 25200
