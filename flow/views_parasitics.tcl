source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# via resistance
# the technology LEF gives the cut layers none, so the platform's values go
# on the database before extraction, as sign-off sets them. the libraries
# are read only for the units of setRC.tcl.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach layer {V1 V2 V3 V4 V5 V6 V7 V8} {
  set ohms [[[ord::get_db_tech] findLayer $layer] getResistance]
  if {$ohms <= 0} {
    error "$layer has no resistance after setRC.tcl"
  }
  puts "via resistance $layer $ohms ohm"
}

# extraction
# the kit's rules hold one process corner, so one extraction serves the slow
# (max RC), typical and fast (min RC) corners alike
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set views $::env(PDU_VIEWS)
write_spef $views/pdu_slow.spef
file copy -force $views/pdu_slow.spef $views/pdu_typical.spef
file copy -force $views/pdu_slow.spef $views/pdu_fast.spef
