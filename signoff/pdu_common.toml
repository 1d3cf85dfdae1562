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
