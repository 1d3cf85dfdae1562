# times in ps, loads in fF

# clocks
create_clock -name clk -period 1066.7 [get_ports clk]
create_clock -name service_clk -period 5000 [get_ports service_clk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan enable is held low in functional mode, which leaves only capture paths
set_case_analysis 0 [get_ports scan_enable]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the register file macro has a typical view only, so its delays carry 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set service_arrival [at_mean_arrival service_clk]

# issue, west edge
set issue_inputs [get_ports -filter "direction == input" issue_*]
set_input_delay {*}$clk_arrival -max 480 $issue_inputs
set_input_delay {*}$clk_arrival -min 0 $issue_inputs
set_output_delay {*}$clk_arrival -max 480 [get_ports issue_ready]
set_output_delay {*}$clk_arrival -min 0 [get_ports issue_ready]

# load return and store, north edge
set_input_delay {*}$clk_arrival -max 535 [get_ports load_*]
set_input_delay {*}$clk_arrival -min 0 [get_ports load_*]
set_output_delay {*}$clk_arrival -max 535 [get_ports store_*]
set_output_delay {*}$clk_arrival -min 0 [get_ports store_*]

# completion, east edge
set_output_delay {*}$clk_arrival -max 430 [get_ports complete_*]
set_output_delay {*}$clk_arrival -min 0 [get_ports complete_*]

# register port, south edge
set_input_delay {*}$service_arrival -max 2000 [get_ports -filter "direction == input" csr_*]
set_input_delay {*}$service_arrival -min 0 [get_ports -filter "direction == input" csr_*]
set_output_delay {*}$service_arrival -max 2000 [get_ports -filter "direction == output" csr_*]
set_output_delay {*}$service_arrival -min 0 [get_ports -filter "direction == output" csr_*]

# scan, south edge
# chains 0 to 6 shift on clk and chain 7 on service_clk, each port with 40%
# of its clock period
set clk_chains {0 1 2 3 4 5 6}
set clk_scan_inputs [get_ports [concat scan_enable [lmap chain $clk_chains { string cat "scan_in\[$chain\]" }]]]
set clk_scan_outputs [get_ports [lmap chain $clk_chains { string cat "scan_out\[$chain\]" }]]
set_input_delay {*}$clk_arrival -max 427 $clk_scan_inputs
set_input_delay {*}$clk_arrival -min 0 $clk_scan_inputs
set_output_delay {*}$clk_arrival -max 427 $clk_scan_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_scan_outputs
set_input_delay {*}$service_arrival -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$service_arrival -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$service_arrival -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$service_arrival -min 0 [get_ports {scan_out[7]}]

# resets
set_input_delay {*}$clk_arrival 0 [get_ports rst_n]
set_input_delay {*}$service_arrival 0 [get_ports service_rst_n]

# reset and register port crossings
source flow/pdu_crossings.sdc
