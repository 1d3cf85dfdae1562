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

foreach corner {slow fast} {
  set register_sum 0.0
  set register_count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set register_sum [expr {$register_sum + [dict get $corners $corner]}]
    incr register_count
  }
  set register_mean [expr {$register_sum / $register_count}]
  utl::info FLW 713 "$corner register mean latency [format %.1f [expr {$register_mean * 1e12}]] ps"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin_name {wclk rclk} {
        set arrival [pdu_arrival [$inst getName]/$pin_name $corner]
        if {$arrival ne ""} {
          utl::info FLW 712 "$corner [$inst getName]/$pin_name\
            [format %.1f [expr {($arrival - $register_mean) * 1e12}]] ps from the register mean"
        }
      }
    }
  }
}

# constraints with the built tree
# the port budgets now refer to the register nearest the mean arrival
set ::clock_tree_built 1
read_sdc $::env(PDU_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair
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
