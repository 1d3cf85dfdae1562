# electrical and setup repair on the routed database, from its own extraction
# the repair at global route judges wires by the global route. a net with many
# loads can come out of detailed routing slower than that estimate: in release
# 1.1's first routed layout the 107 loads of one buffer of the divider's
# release select saw 0.36 ns at SS (the limit is 0.32), with 111 ps of wire
# delay. in the layout of the repaired core reset (run r23) no pin was over the
# slew limit, but two were over the capacitance limit and the divider's
# remainder update missed setup by 6.5 ps at SS. this stage repairs slew and
# capacitance with buffers and setup with threshold voltage swaps on the
# extracted wires, places only the new cells, routes the changed nets, the
# nets of the swapped cells and the small nets around the new cells again, and fails on any routing violation
# and unless a new extraction meets the slew, capacitance, setup and hold
# limits. it reads detailed routing's 5_2_detail.odb and writes
# 5_2_route.odb.
# it runs in three sessions (PDU_ECO_STEP): extract, repair, and check with
# an extraction of the result. in a first version that extracted and repaired
# in one session, the detailed router then found the kept nets' wires broken
# (2.7 million violations in its first pass) and crashed, so the repair reads
# the extraction from a file.
source $::env(SCRIPTS_DIR)/load.tcl
# the check reads the repair's result, the other steps detailed routing's
load_design [expr {$::env(PDU_ECO_STEP) eq "check" ? "5_2_route.odb" : "5_2_detail.odb"}] 5_1_grt.sdc
set_propagated_clock [all_clocks]
# the repair may use only the cells that the flow's own stages use. in the
# stage's first whole run (on r20's routed database, runs/r21_release11.rst)
# it lacked this line, buffered long wires with HB1xp67 hold cells and left
# 57 pins over the limit
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set ::dbu_per_um [$block getDbUnitsPerMicron]
set spef $::env(OBJECTS_DIR)/5_2_eco.spef

# pins over the slew or capacitance limit, and the worst setup and hold slack
# in ps over both corners
proc limits_report {label} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  utl::info FLW 901 "$label: $slew pins over the slew limit, $capacitance over the capacitance limit,\
    worst setup slack [format %.2f $setup] ps, worst hold slack [format %.2f $hold] ps"
  return [list $slew $capacitance $setup $hold]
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
    extract $::env(OBJECTS_DIR)/5_2_eco_check.spef
    read_extraction $::env(OBJECTS_DIR)/5_2_eco_check.spef
    lassign [limits_report "repaired"] slew capacitance setup hold
    if {$slew > 0 || $capacitance > 0} {
      report_check_types -max_slew -max_capacitance -violators
      error "pins over the slew or capacitance limit after the repair"
    }
    if {$setup < 0 || $hold < 0} {
      report_checks -path_delay min_max -format full_clock_expanded
      error "setup or hold missed after the repair"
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
read_extraction $spef
lassign [limits_report "routed"] slew capacitance setup hold
if {$slew == 0 && $capacitance == 0 && $setup >= $::env(PDU_ECO_SETUP_MARGIN)} {
  utl::info FLW 902 "no repair needed"
  exit
}
report_check_types -max_slew -max_capacitance -violators

# a master without its threshold voltage. the kit's voltage variants of a
# cell have one outline and the same pins, and differ in their implant
# layers only
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {}
}

# pins, masters and places of every signal net, to find the wires that the
# repair invalidates. a net on a cell whose threshold voltage was swapped is
# routed again as well: the detailed router takes the wires off such a net
# and routes it only from guides (in the stage's first run on r26's layout,
# 21 kept nets of the 5 swapped cells were left without wires)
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
  dict set masters_before [$inst getName] [footprint [$inst getMaster]]
}

global_route -start_incremental
repair_design -slew_margin $::env(PDU_ECO_SLEW_MARGIN) -cap_margin $::env(PDU_ECO_CAP_MARGIN) -verbose
if {[sta::worst_slack -max] < $::env(PDU_ECO_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(PDU_ECO_SETUP_MARGIN) -sequence vt_swap -verbose
}

# only the new and resized cells are placed; every other cell stays where it is
set locked {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [footprint [$inst getMaster]]} {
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

set rerouted 0
foreach net [$block getNets] {
  if {[routed_net $net] && !([dict exists $pins_before [$net getName]]
      && [dict get $pins_before [$net getName]] eq [net_pins $net])} {
    incr rerouted
  }
}
utl::info FLW 904 "$rerouted nets are new or have changed pins or masters"
global_route -end_incremental

# routing
# the changed nets and the nets of swapped cells are routed again, and with them the nets of at most
# PDU_ECO_OPEN_PINS pins that reach a cell within PDU_ECO_OPEN_UM of a new
# cell, which the router may have to move to reach the new pins. every other
# net keeps its wires. a whole route again of every net but those of more
# than 32 pins (runs r21 and r23) reached no router violation on r21's
# layout, but on r23's it stopped on DRT-1231 at a kept scan enable pin, and
# its second attempt from the stage's input still had 20 violations after 40
# passes. with every net routed again, a buffer's 101 loads of r21's layout
# went from 0.27 to 0.33 ns, since its tree took another shape. a net on which
# an earlier run of this step stopped with DRT-1231 is routed in whole
# (flow/eco_route.tcl).
source [file dirname [info script]]/eco_route.tcl
set reopen_file $::env(OBJECTS_DIR)/5_2_eco_reopened.txt
set reopened {}
if {[file exists $reopen_file]} {
  set handle [open $reopen_file]
  set reopened [split [string trim [read $handle]] \n]
  close $handle
}

set new_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [footprint [$inst getMaster]]} {
    lappend new_boxes [$inst getBBox]
  }
}
set reach [expr {round($::env(PDU_ECO_OPEN_UM) * $::dbu_per_um)}]
set opened [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach new $new_boxes {
    if {[$box xMin] <= [$new xMax] + $reach && [$box xMax] >= [$new xMin] - $reach
        && [$box yMin] <= [$new yMax] + $reach && [$box yMax] >= [$new yMin] - $reach} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getITermCount] <= $::env(PDU_ECO_OPEN_PINS)} {
          dict set opened [$net getName] 1
        }
      }
      break
    }
  }
}

set kept {}
set open_count 0
foreach net [$block getNets] {
  if {![routed_net $net]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]
      && $name ni $reopened && ![dict exists $opened $name]} {
    lappend kept $net
    continue
  }
  incr open_count
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 905 "$open_count nets are routed again ([dict size $opened] near new cells,\
  [llength $reopened] after a stop on DRT-1231), [llength $kept] keep their wires"
eco_detailed_route_or_reopen $kept $::env(LOG_DIR)/5_2_eco_repair.log $::env(REPORTS_DIR)/5_2_eco_drc.rpt $reopen_file
if {[report_unrouted_nets] || ![design_is_routed]} {
  error "design has unrouted nets after the repair"
}
# the router leaves its last violations in its report and still returns.
# it counts them itself; the report, where the router wrote one, must agree
set drc_count [drt::detailed_route_num_drvs]
if {[file exists $::env(REPORTS_DIR)/5_2_eco_drc.rpt]} {
  set handle [open $::env(REPORTS_DIR)/5_2_eco_drc.rpt]
  set drc_count [expr {max($drc_count, [regexp -all {violation type:} [read $handle]])}]
  close $handle
}
utl::info FLW 906 "$drc_count routing violations after the repair's route"
if {$drc_count > 0} {
  error "$drc_count routing violations after the repair"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
