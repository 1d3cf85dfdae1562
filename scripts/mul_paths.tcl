set odb_file $::env(PATHS_ODB)

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach release {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
    lassign [split $release _] group date
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${date}.lib*]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# placed wires
read_db $odb_file
read_sdc flow/pdu_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# groups
set registers {
  accumulate      {u_mul.sum* u_mul.carry*}
  partial         {u_mul.partial*}
  staging         {u_mul.staged_*}
  working         {u_mul.multiplicand* u_mul.multiplier* u_mul.pick* u_mul.times_*}
  working_flags   {u_mul.high* u_mul.sign_*}
  final_flags     {u_mul.final_*}
  low             {u_mul.low_*}
  enables         {u_mul.busy* u_mul.phase* u_mul.load_* u_mul.first_sum* u_mul.accumulate* u_mul.last_* u_mul.finish*}
  result          {u_mul.out_* u_mul.done*}
  counts          {u_issue.mul_start_wait* u_issue.mul_busy* u_issue.mul_wb_pending*}
}

proc flops {patterns} {
  set found {}
  foreach pattern $patterns {
    set found [concat $found [get_cells -quiet $pattern]]
  }
  return $found
}

proc worst {from to} {
  sta::redirect_string_begin
  report_checks -from $from -to $to -path_delay max -format end -digits 1
  set text [sta::redirect_string_end]
  if {[regexp {([-\d.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    return $slack
  }
  return "no path"
}

set pairs {
  accumulate accumulate
  partial accumulate
  accumulate low
  low low
  working partial
  working working
  staging working
  staging working_flags
  working_flags final_flags
  accumulate result
  low result
  final_flags result
  enables accumulate
  enables working
  enables partial
  enables low
  enables final_flags
  enables result
  enables enables
  counts counts
}

puts [format "%-14s %-14s %10s" from to "slack ps"]
foreach {from to} $pairs {
  set from_cells [flops [dict get $registers $from]]
  set to_cells [flops [dict get $registers $to]]
  if {![llength $from_cells] || ![llength $to_cells]} {
    puts [format "%-14s %-14s %10s" $from $to "no cells"]
    continue
  }
  puts [format "%-14s %-14s %10s" $from $to [worst $from_cells $to_cells]]
}
sta::redirect_string_begin
report_worst_slack -max -digits 1
puts "design: [string trim [sta::redirect_string_end]]"

# the accumulate loop, cell by cell
set loop [flops [dict get $registers accumulate]]
report_checks -from $loop -to $loop -path_delay max -digits 1
