foreach name {VIEWS_LIBS VIEWS_NETLIST VIEWS_SDC VIEWS_SPEF VIEWS_REPORTS} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach file [concat $::env(VIEWS_LIBS) $::env(VIEWS_NETLIST) $::env(VIEWS_SDC) $::env(VIEWS_SPEF)] {
  if {![file readable $file]} {
    puts "FAIL missing $file"
    exit 1
  }
}

# libraries and netlist
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design pdu

set blind 0
foreach instance [get_cells *] {
  if {[get_property $instance liberty_cell] eq ""} {
    puts "no timing view: [get_full_name $instance] ([get_property $instance ref_name])"
    incr blind
  }
}
if {$blind} {
  puts "FAIL $blind instances have no timing view"
  exit 1
}

# constraints, then parasitics
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# every endpoint's worst path, and the worst of all
set reports $::env(VIEWS_REPORTS)
report_parasitic_annotation > $reports/annotation.rpt
foreach side {max min} {
  report_checks -path_delay $side -format end -group_path_count 10000000 -endpoint_path_count 1 \
    -digits 6 > $reports/ends_$side.rpt
  report_worst_slack -$side -digits 6 > $reports/worst_$side.rpt
}
puts "views timing done"
