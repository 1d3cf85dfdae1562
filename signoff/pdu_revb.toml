include = ["signoff/pdu.limits.toml", "signoff/pdu_common.toml"]
name = "pdu-revb"
design = "build/revb/design.json"
patience = 4

[vars]
results = "build/flow/results/asap7/pdu/revb"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# revision B changes only wires, vias and the connections of spare cells
[frozen]
start = "build/flow/results/asap7/pdu/base/6_final.odb"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
except = ["spare_*_flop"]
reason = "a metal-only change of the revision A layout. The three spare flops that it uses take the names of their registers, so they are missing under their spare names."

# the multiplier's held result and the divider's write-back wait, checked inside the design. A bind may not
# stand in the main bench, and a netlist keeps no hierarchy, so this bench runs for coverage and mutants only.
[[extra_bench]]
top = "pdu_tb"
files = ["sim/fakeregfile_128x64.sv", "build/revb/tb/pdu_tb.sv", "build/revb/tb/pdu_mul_checks.sv",
         "build/revb/tb/pdu_issue_checks.sv", "build/revb/tb/pdu_checks_bind.sv"]
plusargs = ["+test=longops", "+test=workload"]
timescale = "1ns/1ps"

[[allow]]
what = "unread_input"
names = ["csr_wdata[2]", "csr_wdata[3]", "csr_wdata[4]", "csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "CONTROL and STATUS take writes to bits 0 and 1 only, and the other bits are reserved"
