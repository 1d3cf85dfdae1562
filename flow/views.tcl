source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# timing model of one corner
# the session loads one corner only, because with several loaded the fast
# model takes the slow corner's clock-to-output. the ports' driving cell is
# left out, because the model would count it into every arc.
set corner $::env(CORNERS)
set handle [open flow/pdu_func.sdc]
set constraints [read $handle]
close $handle
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set view_sdc $::env(OBJECTS_DIR)/views_$corner.sdc
set handle [open $view_sdc w]
puts $handle $constraints
close $handle
read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# the model gives arcs from the clock port, so the source latency stays out
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(PDU_VIEWS)/pdu_$corner.lib

# abstract and netlist, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(PDU_VIEWS)/pdu.lef
  write_verilog $::env(PDU_VIEWS)/pdu.v
}
