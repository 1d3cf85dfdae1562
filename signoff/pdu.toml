include = "signoff/pdu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/pdu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pdu/base/6_final.odb"
gds = "build/flow/results/asap7/pdu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/pdu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pdu_shift.sdc"]

# The locked limits give no budget for these ports. The specification's are:
# scan ports 40% of their clock's period, issue_ready as the issue link.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "issue_ready"
modes = ["func"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"

[power]
workload = "test=workload"
