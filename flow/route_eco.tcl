source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]

# parasitics of the routed wires, extracted in a session of their own
# (flow/route_extract.tcl), because extraction drops the router's patches from
# the database. the extraction is read for each corner, because one read
# without a corner leaves the fast corner's hold a few ps off.
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_4_eco_before.spef
}

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# pin positions of every net, to find the wires that the repair invalidates
proc pdu_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient]
  }
  return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" || [$net getSigType] eq "CLOCK"} {
    dict set pins_before [$net getName] [pdu_net_pins $net]
  }
}

# repair on the extracted parasitics
# routing turned the global route's estimate of the long select nets of the
# divider and multiplier into up to 60 ps more delay and a few slews over the
# library's 320 ps, so the last slew, setup and hold misses are repaired here,
# where the wires are known
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# wires of nets whose pins changed or moved are routed again
set kept {}
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name]} {
    incr rerouted
    continue
  }
  if {[dict get $pins_before $name] ne [pdu_net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  } else {
    lappend kept $net
  }
}
utl::info FLW 720 "$rerouted nets are new or have changed pins and are routed again"
global_route -end_incremental

source flow/eco_route.tcl
eco_detailed_route $kept $::env(LOG_DIR)/5_4_route_eco.log $::env(REPORTS_DIR)/5_4_eco_drc.rpt
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

if {![design_is_routed]} {
  error "design has unrouted nets after the ECO"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
