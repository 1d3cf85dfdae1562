# times in ps, loads in fF

# clocks
# both clock ports carry the 100 MHz tester clock while the chains shift
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name service_clk -period 10000 [get_ports service_clk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan enable is held high, which leaves only shift paths and the macros
set_case_analysis 1 [get_ports scan_enable]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the register file macro has a typical view only, so its delays carry 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set service_arrival [at_mean_arrival service_clk]

# ports, each with 40% of the tester period
set service_inputs [get_ports -filter "direction == input" {csr_* scan_in[7]}]
set service_outputs [get_ports -filter "direction == output" {csr_* scan_out[7]}]
set clk_chains {0 1 2 3 4 5 6}
set clk_scan_ports [concat scan_enable [lmap chain $clk_chains { list "scan_in\[$chain\]" "scan_out\[$chain\]" }]]
set clk_inputs [get_ports -filter "direction == input" [concat issue_* load_* {*}$clk_scan_ports]]
set clk_outputs [get_ports -filter "direction == output" [concat issue_* store_* complete_* {*}$clk_scan_ports]]
set_input_delay {*}$clk_arrival -max 4000 $clk_inputs
set_input_delay {*}$clk_arrival -min 0 $clk_inputs
set_output_delay {*}$clk_arrival -max 4000 $clk_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_outputs
set_input_delay {*}$service_arrival -max 4000 $service_inputs
set_input_delay {*}$service_arrival -min 0 $service_inputs
set_output_delay {*}$service_arrival -max 4000 $service_outputs
set_output_delay {*}$service_arrival -min 0 $service_outputs

# resets
# the reset ports are asynchronous and timed by the crossings' maximum delay
# alone, as in functional mode
set_input_delay {*}$clk_arrival 0 [get_ports rst_n]
set_input_delay {*}$service_arrival 0 [get_ports service_rst_n]

# reset and register port crossings
# the crossings are timed as in functional mode, because the two clock ports
# carry one tester clock here but the paths still end on synchronizers and
# on registers that the synchronized request qualifies
source flow/pdu_crossings.sdc
