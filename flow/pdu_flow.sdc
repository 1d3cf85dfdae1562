source flow/pdu_func.sdc

# the flow leaves scan enable free, so that shift paths get hold repair
unset_case_analysis [get_ports scan_enable]

# scan enable is static while service_clk runs, so its tree to chain 7 is
# bounded like a crossing
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_enable] -to [get_clocks service_clk]
# scan enable is static while service_clk runs, so it has no hold relation to it
set_false_path -hold -from [get_ports scan_enable] -to [get_clocks service_clk]
