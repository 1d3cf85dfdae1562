# slew repair on the routed database, from its own extraction
# the repair at global route judges wires by the global route. a net with many
# loads can come out of detailed routing slower than that estimate: in release
# 1.1's first routed layout the 107 loads of one buffer of the divider's
# release select saw 0.36 ns at SS (the limit is 0.32), with 111 ps of wire
# delay. this stage repairs slew on the extracted wires, places only the new
# and resized cells, routes again the nets whose pins changed, and fails
# unless a new extraction is within the limit. it runs between detailed
# routing and fill, and rewrites 5_2_route.odb.
# it runs in three sessions (PDU_ECO_STEP): extract, repair, and check with
# an extraction of the result. in a first version that extracted and repaired
# in one session, the detailed router then found the kept nets' wires broken
# (2.7 million violations in its first pass) and crashed, so the repair reads
# the extraction from a file.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set ::dbu_per_um [$block getDbUnitsPerMicron]
set spef $::env(OBJECTS_DIR)/5_2_eco_slew.spef

proc slew_report {label} {
  set count [sta::max_slew_violation_count]
  utl::info FLW 901 "$label: $count pins over the slew limit,\
    [sta::max_capacitance_violation_count] over the capacitance limit"
  report_worst_slack -max
  report_worst_slack -min
  return $count
}

# the kit's rules hold one process corner, so one extraction serves both
proc read_extraction {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

switch $::env(PDU_ECO_STEP) {
  extract {
    extract $spef
    exit
  }
  check {
    extract $::env(OBJECTS_DIR)/5_2_eco_slew_check.spef
    read_extraction $::env(OBJECTS_DIR)/5_2_eco_slew_check.spef
    if {[slew_report "repaired"] != 0} {
      report_check_types -max_slew -violators
      error "pins over the slew limit after the repair"
    }
    exit
  }
  repair {
  }
  default {
    error "unknown PDU_ECO_STEP $::env(PDU_ECO_STEP)"
  }
}

# repair
source flow/eco_route.tcl
read_extraction $spef
if {[slew_report "routed"] == 0} {
  utl::info FLW 902 "no slew repair needed"
  exit
}
report_check_types -max_slew -violators

# pins, masters and places of every signal net, to find the wires that the
# repair invalidates
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
  }]
}

proc routed_net {net} {
  expr {[$net getSigType] in {SIGNAL CLOCK}}
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {[routed_net $net]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design -slew_margin $::env(PDU_ECO_SLEW_MARGIN) -verbose

# only the new and resized cells are placed; every other cell stays where it is
set locked {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr moved
  }
}
utl::info FLW 903 "$moved new or resized cells to place"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set kept {}
set rerouted 0
foreach net [$block getNets] {
  if {![routed_net $net]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    lappend kept $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 904 "$rerouted nets are new or have changed pins and are routed again"
global_route -end_incremental

# the kept nets' wires are fixed for the detailed router, and in a first
# version the new buffers' nets could not get past them (427 violations after
# 64 passes). every kept net whose guides touch a guide of a net that is routed
# again is therefore routed again on its own guides.
set bin [expr {2 * $::dbu_per_um}]
set kept_names [dict create]
foreach net $kept {
  dict set kept_names [$net getName] 1
}
set touched [dict create]
foreach net [$block getNets] {
  if {![routed_net $net] || [dict exists $kept_names [$net getName]]} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict set touched "$x,$y" 1
      }
    }
  }
}
set still_kept {}
set neighbours 0
foreach net $kept {
  # clock nets keep their wires, so that the tree's arrivals stay as they are
  if {[$net getSigType] eq "CLOCK"} {
    lappend still_kept $net
    continue
  }
  set near 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin && !$near} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        if {[dict exists $touched "$x,$y"]} {
          set near 1
          break
        }
      }
    }
    if {$near} {
      break
    }
  }
  if {$near} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr neighbours
  } else {
    lappend still_kept $net
  }
}
set kept $still_kept
utl::info FLW 905 "$neighbours nets beside them are routed again on their own guides"
eco_detailed_route $kept $::env(LOG_DIR)/5_2_eco_slew_repair.log $::env(REPORTS_DIR)/5_2_eco_slew_drc.rpt
if {![design_is_routed]} {
  error "design has unrouted nets after the slew repair"
}
# the router leaves its last violations in the report and still returns
set handle [open $::env(REPORTS_DIR)/5_2_eco_slew_drc.rpt]
set drc_count [regexp -all {violation type:} [read $handle]]
close $handle
if {$drc_count > 0} {
  error "$drc_count routing violations after the slew repair"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
