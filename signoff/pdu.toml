include = "signoff/pdu.limits.toml"
design = "design.json"
patience = 4

# a run on another flow folder gives -D results=FOLDER
[vars]
results = "build/flow/results/asap7/pdu/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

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

[[allow]]
what = "constant_output"
names = ["complete_data[1]", "csr_rdata[2]", "csr_rdata[3]", "csr_rdata[4]", "csr_rdata[5]", "csr_rdata[6]", "csr_rdata[7]", "csr_rdata[8]", "csr_rdata[9]", "csr_rdata[10]", "csr_rdata[11]", "csr_rdata[12]", "csr_rdata[13]", "csr_rdata[14]", "csr_rdata[15]", "csr_rdata[16]", "csr_rdata[17]", "csr_rdata[18]", "csr_rdata[19]", "csr_rdata[20]", "csr_rdata[21]", "csr_rdata[22]", "csr_rdata[23]", "csr_rdata[24]", "csr_rdata[25]", "csr_rdata[26]", "csr_rdata[27]", "csr_rdata[28]", "csr_rdata[29]", "csr_rdata[30]", "csr_rdata[31]"]
reason = "results carry sign C or D, whose bit 1 is zero; CONTROL and STATUS have two bits and the rest read zero"

[[allow]]
what = "unread_input"
names = ["csr_wdata[1]", "csr_wdata[2]", "csr_wdata[3]", "csr_wdata[4]", "csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "CONTROL and STATUS take writes to bit 0 only; bit 1 is captured for the next revision's CONTROL bit and read by nothing in this one, and the other bits are reserved"

[power]
workload = "test=workload"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "service_rst_n"]
reason = "port resets are asynchronous and enter two-stage synchronizers, service_rst_n into both domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request"]
reason = "register port request, service_clk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.acknowledge"]
gated_by = ["u_csr.service_rst"]
reason = "register port acknowledge, clk into service_clk; its stages clear with the stretched service reset"

[[crossing]]
scheme = "qualified"
from = ["u_csr.access_write", "u_csr.access_address", "u_csr.access_data"]
reason = "held by the service side while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_csr.read_hold"]
reason = "held by the clk side while the synchronized acknowledge loads csr_rdata"
