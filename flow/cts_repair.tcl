set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source /opt/signoff/sdc.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# macro clock offset
# the tree builder gives the macros a branch of their own; their arrival is
# reported against the registers' mean at each corner
proc pdu_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk $corner]} {
    return ""
  }
  return [dict get $times clk $corner]
}

# mean offset of the macro clock pins from the register mean, in ps
proc pdu_macro_offset {corner verbose} {
  set block [ord::get_db_block]
  set register_sum 0.0
  set register_count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set register_sum [expr {$register_sum + [dict get $corners $corner]}]
    incr register_count
  }
  set register_mean [expr {$register_sum / $register_count}]
  if {$verbose} {
    utl::info FLW 713 "$corner register mean latency [format %.1f [expr {$register_mean * 1e12}]] ps"
  }
  set offset_sum 0.0
  set offset_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin_name {wclk rclk} {
        set arrival [pdu_arrival [$inst getName]/$pin_name $corner]
        if {$arrival ne ""} {
          set offset [expr {($arrival - $register_mean) * 1e12}]
          set offset_sum [expr {$offset_sum + $offset}]
          incr offset_count
          if {$verbose} {
            utl::info FLW 712 "$corner [$inst getName]/$pin_name [format %.1f $offset] ps from the register mean"
          }
        }
      }
    }
  }
  return [expr {$offset_sum / $offset_count}]
}

# macro early branch
# the tree builder balances the macro tree to the registers with a chain of
# delay buffers at its root. buffers come off that chain, one at a time, until
# the macro pins lead the register mean by at least 40 ps at the slow corner,
# so that the macros' 50 ps hold is met at the fast corner without delay cells.
set offset [pdu_macro_offset slow 0]
utl::info FLW 714 "macro clock offset [format %.1f $offset] ps at the slow corner as built"
set chain_index 0
while {$offset > -40.0} {
  set buffer [$block findInst delaybuf_${chain_index}_clk]
  if {$buffer eq "NULL"} {
    break
  }
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  estimate_parasitics -placement
  set offset [pdu_macro_offset slow 0]
  utl::info FLW 715 "delaybuf_${chain_index}_clk removed, macro clock offset [format %.1f $offset] ps"
  incr chain_index
}
foreach corner {slow fast} {
  set offset [pdu_macro_offset $corner 1]
  utl::info FLW 716 "$corner macro clock offset [format %.1f $offset] ps"
}

# constraints with the built tree
# the port budgets now refer to the register nearest the mean arrival
set ::clock_tree_built 1
read_sdc $::env(PDU_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair
set ::env(SETUP_SLACK_MARGIN) $::env(PDU_SETUP_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# reports
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
