source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# timing model of one corner
# the session loads one corner only, because with several loaded the fast
# model takes the slow corner's clock-to-output. the ports' driving cell is
# left out, because the model would count it into every arc.
set corner $::env(CORNERS)
set views $::env(PDU_VIEWS)
set handle [open $views/pdu_func_$corner.sdc]
set constraints [read $handle]
close $handle
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set model_sdc $::env(OBJECTS_DIR)/views_model_$corner.sdc
set handle [open $model_sdc w]
puts $handle $constraints
close $handle
read_sdc $model_sdc
read_spef $views/pdu_$corner.spef

# the model gives arcs from the clock port, so the source latency stays out
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $views/pdu_$corner.lib

# abstract and netlist, from the slow session
# the netlist leaves out cells without a timing view (taps, fill), so that it
# links against Liberty alone
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/pdu.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/pdu.v
}
