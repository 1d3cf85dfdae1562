# port resets
# each reset port is asynchronous and feeds only its two-stage synchronizers
set core_reset_stage [get_pins {u_core_reset_sync.first_stage$*/D}]
set service_reset_stages [get_pins {u_service_reset_sync.first_stage$*/D u_service_reset_clk_sync.first_stage$*/D}]

# the core reset reaches its synchronizer within 1 ns, whatever the clock latency
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_stage
# an asynchronous reset into a synchronizer has no hold relation to the clock
set_false_path -hold -from [get_ports rst_n] -to $core_reset_stage
# the service reset reaches both of its synchronizers within 1 ns
set_max_delay 1000 -ignore_clock_latency -from [get_ports service_rst_n] -to $service_reset_stages
# an asynchronous reset into a synchronizer has no hold relation to the clock
set_false_path -hold -from [get_ports service_rst_n] -to $service_reset_stages

# register port crossings
set request [get_cells {u_csr.request$*}]
set request_stage [get_pins {u_csr.u_request_sync.first_stage$*/D}]
set access_fields [get_cells {u_csr.access_write$* u_csr.access_address* u_csr.access_data*}]
set acknowledge [get_cells {u_csr.acknowledge$*}]
set acknowledge_stage [get_pins {u_csr.u_acknowledge_sync.first_stage$*/D}]
set read_hold [get_cells u_csr.read_hold*]

# the request enters clk through a two-stage synchronizer within 1 ns
set_max_delay 1000 -ignore_clock_latency -from $request -to $request_stage
# the request is asynchronous to clk, so its synchronizer has no hold relation
set_false_path -hold -from $request -to $request_stage
# write, address and data settle within 1 ns, before the synchronized request can use them
set_max_delay 1000 -ignore_clock_latency -from $access_fields -to [get_clocks clk]
# write, address and data are held while the synchronized request is high
set_false_path -hold -from $access_fields -to [get_clocks clk]
# the acknowledge returns to service_clk through a two-stage synchronizer within 1 ns
set_max_delay 1000 -ignore_clock_latency -from $acknowledge -to $acknowledge_stage
# the acknowledge is asynchronous to service_clk, so its synchronizer has no hold relation
set_false_path -hold -from $acknowledge -to $acknowledge_stage
# read data settles within 1 ns, before the synchronized acknowledge loads csr_rdata
set_max_delay 1000 -ignore_clock_latency -from $read_hold -to [get_clocks service_clk]
# read data is held while the synchronized acknowledge loads csr_rdata
set_false_path -hold -from $read_hold -to [get_clocks service_clk]
