source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the database keeps bus brackets escaped, and patterns are matched without
proc inst_of {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 801 "'$pattern' matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  regexp {^BUFx} [[$inst getMaster] getName]
}

# a flop's output net and every copy of it behind buffers
proc copies {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

# the copy whose driver lies nearest to a point
proc nearest_copy {net point} {
  set best ""
  set best_distance 1e9
  foreach copy [copies $net] {
    set driver [driver_of $copy]
    if {$driver eq "NULL"} {
      continue
    }
    set d [distance [centre [$driver getInst]] $point]
    if {$d < $best_distance} {
      set best $copy
      set best_distance $d
    }
  }
  return $best
}

# the input pins behind a net's buffers
proc leaf_loads {net} {
  set loads {}
  foreach copy [copies $net] {
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc output_of {inst} {
  [driver_of_inst $inst] getNet
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# spare gates
# a gate is taken from the nearest cluster that still has one of its master
# and drives nothing, its inputs leave the tie net and its output gets a net
# of its own.
set gate_count 0
proc spare {master point} {
  set best ""
  set best_distance 1e9
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [[driver_of_inst $inst] getNet] ne "NULL"} {
      continue
    }
    if {[[$inst getMaster] getName] ne "${master}_ASAP7_75t_L"} {
      continue
    }
    set d [distance [centre $inst] $point]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    utl::error FLW 802 "no spare $master left"
  }
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK}} {
      set tie [$iterm getNet]
      $tie setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch 1
    }
  }
  return $best
}

proc gate {master point inputs} {
  set inst [spare $master $point]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  if {[llength $pins] != [llength $inputs]} {
    utl::error FLW 803 "$master has pins $pins, [llength $inputs] inputs given"
  }
  foreach pin [lsort $pins] net $inputs {
    [$inst findITerm $pin] connect $net
  }
  incr ::gate_count
  set net [odb::dbNet_create $::block "revb_net_$::gate_count"]
  [driver_of_inst $inst] connect $net
  utl::info FLW 804 "[$inst getName] ($master) at [centre $inst] drives [$net getName]"
  return $net
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# pins of every signal net, to find the wires that the change invalidates
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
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

global_route -start_incremental

# preferred sign of a zero sum
# the adder's sign select reads the sign of a (inverted, from the flop's QN)
# beside the E2 zero flag. that input now takes (not a) or zero, so an exact
# zero selects the plus sign. the sign flop is shared with the shifter, so
# only the select's own pin moves.
set zero_flop [inst_of {u_adder.zero_e2*}]
set sign_flop [inst_of {*.minus_a_e2*}]
set zero_n [[$zero_flop findITerm QN] getNet]
set sign_n [[$sign_flop findITerm QN] getNet]
set zero_copies [copies $zero_n]
set zero_related $zero_copies
foreach iterm [leaf_loads $zero_n] {
  set inst [$iterm getInst]
  if {[regexp {^INVx} [[$inst getMaster] getName]]} {
    lappend zero_related [output_of $inst]
  }
}
set select_pins {}
foreach iterm [leaf_loads $sign_n] {
  foreach other [[$iterm getInst] getITerms] {
    if {[$other isInputSignal] && [$other getNet] in $zero_related} {
      lappend select_pins $iterm
      break
    }
  }
}
if {[llength $select_pins] != 1} {
  utl::error FLW 805 "the sign select is not one pin: [lmap p $select_pins {$p getName}]"
}
set select_pin [lindex $select_pins 0]
set select_point [centre [$select_pin getInst]]
utl::info FLW 806 "sign select [[$select_pin getInst] getName]/[[$select_pin getMTerm] getName] at $select_point"

set sign_true [gate INVx1 $select_point [list [$select_pin getNet]]]
set sign_gated_n [gate NAND2x1 $select_point [list $sign_true [nearest_copy $zero_n $select_point]]]
move_pin $select_pin $sign_gated_n

# divide to millicode
# QN outputs carry the inverted register value. the layout of revision A has
# no flop for bit 1 of the access data, because the flow removed the unread
# bit as dead logic, so the port side is rebuilt from spare flops as well.
set status_flops [lmap bit {0 1 2} {inst_of "u_issue.e1_status\\\[$bit\\\]*"}]
set zero_b_flop [inst_of {u_operand.zero_b*}]
set hold_flop [inst_of {u_csr.read_hold\[1\]*}]
set port_flop [inst_of {u_csr.data_port\[0\]*}]
set access_flop [inst_of {u_csr.access_data\[0\]*}]
set service_request_flop [inst_of {u_csr.request$*}]
set write_flop [inst_of {u_csr.access_write*}]
set request_flop [inst_of {u_csr.u_request_sync.sync_out*}]
set acknowledge_flop [inst_of {u_csr.acknowledge*}]
set reset_flop [inst_of {u_core_reset_sync.second_stage*}]
set address_flops [lmap bit {0 1 2 3} {inst_of "u_csr.access_address\\\[$bit\\\]*"}]

proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
  return ""
}

# a spare flop for a register, on the clock leaf of the nearest flop of its
# clock. it takes the register's name, which the constraints and the crossing
# checks select by.
proc new_flop {name clock point} {
  set flop [spare SDFHx1 $point]
  utl::info FLW 807 "[$flop getName] becomes $name"
  $flop rename $name
  set nearest ""
  set nearest_distance 1e9
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] || $inst eq $flop} {
      continue
    }
    set d [distance [centre $inst] [centre $flop]]
    if {$d < $nearest_distance && [clock_root [[$inst findITerm CLK] getNet]] eq $clock} {
      set nearest $inst
      set nearest_distance $d
    }
  }
  move_pin [$flop findITerm CLK] [[$nearest findITerm CLK] getNet]
  set net [odb::dbNet_create $::block "[$flop getName]_n"]
  [$flop findITerm QN] connect $net
  utl::info FLW 815 "$name at [centre $flop] is on the $clock leaf of [$nearest getName]"
  return $flop
}

set status_point [centre [lindex $status_flops 1]]
set csr_point [centre $access_flop]
set control_point [list [expr {([lindex $status_point 0] + [lindex $csr_point 0]) / 2.0}] \
  [expr {([lindex $status_point 1] + [lindex $csr_point 1]) / 2.0}]]
set millicode_flop [new_flop {u_csr.divide_millicode} clk $control_point]
set new_port_flop [new_flop {u_csr.data_port\[1\]} service_clk [centre $port_flop]]
set new_access_flop [new_flop {u_csr.access_data\[1\]} service_clk $csr_point]
set millicode_n [[$millicode_flop findITerm QN] getNet]
set port_n [[$new_port_flop findITerm QN] getNet]
set access_n [[$new_access_flop findITerm QN] getNet]

# port side: csr_wdata[1] is registered, then held while a request is registered
set wdata [[$block findBTerm {csr_wdata[1]}] getNet]
if {$wdata eq "NULL"} {
  set wdata [odb::dbNet_create $block {csr_wdata[1]}]
  [$block findBTerm {csr_wdata[1]}] connect $wdata
}
# every input reaches its logic through a buffer, which the flow gave every
# port that had a load
set wdata_point [centre [$block findBTerm {csr_wdata[1]}]]
set wdata_in [gate BUFx2 $wdata_point [list $wdata]]
# two more buffers delay the input for hold at FF: with the input buffer
# alone, release 1.1's layout missed hold at the port register by 3.5 ps
# (run r19)
set wdata_late [gate BUFx2 [centre $new_port_flop] [list [gate BUFx2 $wdata_point [list $wdata_in]]]]
[$new_port_flop findITerm D] connect $wdata_late
set service_request_n [[$service_request_flop findITerm QN] getNet]
set service_request [gate INVx1 $csr_point [list $service_request_n]]
set access_next [gate OAI22x1 $csr_point [list $service_request_n $access_n $service_request $port_n]]
[$new_access_flop findITerm D] connect $access_next

# status: a divide without a data exception gives 5 in place of 2
set status_d [lmap flop $status_flops {[$flop findITerm D] getNet}]
lassign $status_d d0 d1 d2
set millicode [gate INVx2 $status_point [list $millicode_n]]
set new_d0 [gate INVx1 $status_point [list [gate AOI22x1 $status_point [list $d1 $millicode $d0 $d0]]]]
set new_d2 [gate INVx1 $status_point [list [gate AOI22x1 $status_point [list $d1 $millicode $d2 $d2]]]]
set new_d1 [gate INVx1 $status_point [list [gate NAND2x1 $status_point [list $d1 $millicode_n]]]]
foreach flop $status_flops net [list $new_d0 $new_d1 $new_d2] {
  move_pin [$flop findITerm D] $net
}

# the divider never starts: the zero divisor flag seen by the start logic
# becomes (zero divisor) or (millicode), the flop's own hold loop aside
set zero_b_n [[$zero_b_flop findITerm QN] getNet]
set own_cone {}
set front [list [[$zero_b_flop findITerm D] getNet]]
for {set level 0} {$level < 4} {incr level} {
  set next {}
  foreach net $front {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lappend own_cone [[$driver getInst] getName]
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next [$iterm getNet]
      }
    }
  }
  set front $next
}
# the start logic reads the flag in both polarities, through inverters, and
# the next chain member reads it as its scan input
proc polar_loads {net inverted skip} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)x} $master -> kind]} {
      set flip [expr {$kind eq "INV" ? !$inverted : $inverted}]
      lappend loads {*}[polar_loads [output_of $inst] $flip $skip]
    } elseif {[$inst getName] ni $skip} {
      lappend loads [list $iterm $inverted]
    }
  }
  return $loads
}

set start_pins [polar_loads $zero_b_n 1 $own_cone]
if {[llength $start_pins] < 1 || [llength $start_pins] > 4} {
  utl::error FLW 808 "the divide start reads the zero flag at [llength $start_pins] pins"
}
set start_point [centre [[lindex $start_pins 0 0] getInst]]
set flag [gate NAND2x1 $start_point [list [nearest_copy $zero_b_n $start_point] [nearest_copy $millicode_n $start_point]]]
set flag_n [gate INVx1 $start_point [list $flag]]
foreach entry $start_pins {
  lassign $entry iterm inverted
  utl::info FLW 809 "divide start [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reads the zero flag[expr {$inverted ? " inverted" : ""}]"
  move_pin $iterm [expr {$inverted ? $flag_n : $flag}]
}

# clk side: an access to CONTROL (address 0) outside the core reset
set address_n [lmap flop $address_flops {[$flop findITerm QN] getNet}]
set reset [nearest_copy [[$reset_flop findITerm QN] getNet] $csr_point]
set low_pair_n [gate NAND2x1 $csr_point [lrange $address_n 0 1]]
set high_pair_n [gate NAND2x1 $csr_point [lrange $address_n 2 3]]
set control_address [gate NOR2x1 $csr_point [list $low_pair_n $high_pair_n]]
set request_live [gate NOR2x1 $csr_point [list [[$request_flop findITerm QN] getNet] $reset]]
set access [gate INVx1 $csr_point [list [gate NAND2x1 $csr_point [list $request_live [[$acknowledge_flop findITerm QN] getNet]]]]]
set control_access_n [gate NAND2x1 $csr_point [list $control_address $access]]

# CONTROL bit 1: written from the access data, cleared by the core reset
set control_write [gate NOR2x1 $csr_point [list $control_access_n [[$write_flop findITerm QN] getNet]]]
set control_write_n [gate INVx1 $csr_point [list $control_write]]
set millicode_kept [gate NOR2x1 $csr_point [list [nearest_copy $millicode_n $csr_point] $reset]]
set millicode_kept_n [gate INVx1 $csr_point [list $millicode_kept]]
[$millicode_flop findITerm D] connect [gate OAI22x1 $csr_point [list $control_write_n $access_n $control_write $millicode_kept_n]]

# read back: the read holding register's bit 1 also takes CONTROL bit 1
set hold_d [[$hold_flop findITerm D] getNet]
set read_millicode [gate NOR2x1 $csr_point [list $control_access_n [nearest_copy $millicode_n $csr_point]]]
set hold_next_n [gate NOR2x1 $csr_point [list $hold_d $read_millicode]]
move_pin [$hold_flop findITerm D] [gate INVx1 $csr_point [list $hold_next_n]]

# scan: each new flop goes ahead of the nearest chained flop of its clock
# whose scan input comes from another chain member
proc join_chain {flop clock} {
  set next_flop ""
  set next_distance 1e9
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set scan_in [[$inst findITerm SI] getNet]
    if {$inst eq $flop || $scan_in eq "NULL" || $scan_in eq [[$inst findITerm D] getNet] || [llength [$scan_in getBTerms]]} {
      continue
    }
    set source [driver_of $scan_in]
    if {$source eq "NULL" || [string match *sync* [[$source getInst] getName]] \
        || [string match spare_* [[$source getInst] getName]]} {
      continue
    }
    set d [distance [centre $inst] [centre $flop]]
    if {$d < $next_distance && [clock_root [[$inst findITerm CLK] getNet]] eq $clock} {
      set next_flop $inst
      set next_distance $d
    }
  }
  if {$next_flop eq ""} {
    utl::error FLW 811 "no chained $clock flop found for [$flop getName]"
  }
  utl::info FLW 812 "[$flop getName] joins the scan chain ahead of [$next_flop getName], [format %.1f $next_distance] um away"
  set scan_enable [nearest_copy [[$::block findBTerm scan_enable] getNet] [centre $flop]]
  move_pin [$flop findITerm SE] $scan_enable
  move_pin [$flop findITerm SI] [[$next_flop findITerm SI] getNet]
  move_pin [$next_flop findITerm SI] [[$flop findITerm QN] getNet]
}

join_chain $millicode_flop clk
join_chain $new_port_flop service_clk
join_chain $new_access_flop service_clk
utl::info FLW 813 "$gate_count spare gates and three spare flops used"

# wires of nets whose pins changed are routed again, and so is every net on
# which an earlier run of this script stopped with DRT-1231 (a pin without an
# access point; flow/eco_route.tcl)
set reopen_file $::env(OBJECTS_DIR)/6_0_revb_reopened.txt
set reopened {}
if {[file exists $reopen_file]} {
  set handle [open $reopen_file]
  set reopened [split [string trim [read $handle]] \n]
  close $handle
}
set kept {}
set rerouted 0
foreach net [$block getNets] {
  if {![routed_net $net]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net] && $name ni $reopened} {
    lappend kept $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 814 "$rerouted nets are new or have changed pins or stopped an earlier route, and are routed again\
  ([llength $reopened] of the latter)"
global_route -end_incremental

source flow/eco_route.tcl
eco_detailed_route_or_reopen $kept $::env(LOG_DIR)/6_0_revb.log $::env(REPORTS_DIR)/6_0_revb_drc.rpt $reopen_file
if {[report_unrouted_nets] || ![design_is_routed]} {
  error "design has unrouted nets after the change"
}
check_placement

# the constraints are read again, because the written copy of revision A
# lists its registers by name and so lacks the new ones. the port budgets
# follow the tree's mean arrival, estimated as after the tree was built.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(PDU_CONSTRAINTS)
set_propagated_clock [all_clocks]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
