source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set corner $::env(CORNERS)
set mode $::env(PDU_MODE)
set views $::env(PDU_VIEWS)
set spef $views/pdu_$corner.spef
read_spef $spef

# the mode's own constraints on the final tree
# the extraction is read again afterwards, as sign-off does, so that no net
# keeps a model reduced before the constraints set the port loads
set clock_tree_built 1
source flow/pdu_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# constraints as the timer holds them
set_cmd_units -time ps -capacitance fF
set session_sdc $::env(OBJECTS_DIR)/views_${mode}_$corner.session.sdc
write_sdc -no_timestamp -digits 6 $session_sdc

# the written file is read back in a safe interpreter, where every command is
# recorded and every object query gives back the names it was written with
set reader [interp create -safe]
foreach kind {ports pins cells clocks lib_cells nets} {
  $reader alias get_$kind tag_objects $kind
}
$reader alias unknown record_command
set commands {}
proc tag_objects {kind names args} {
  lmap name $names { string cat $kind: $name }
}
proc record_command {args} {
  lappend ::commands $args
}
set handle [open $session_sdc]
$reader eval [read $handle]
close $handle
interp delete $reader

proc option {words name} {
  set at [lsearch -exact $words $name]
  if {$at < 0} {
    return ""
  }
  lindex $words $at+1
}

proc names {objects} {
  set found {}
  foreach object [concat {*}$objects] {
    lappend found [string range $object [string first : $object]+1 end]
  }
  return $found
}

proc number {value} {
  set text [format %.3f $value]
  if {[string first . $text] >= 0} {
    set text [string trimright [string trimright $text 0] .]
  }
  if {$text eq "-0"} {
    set text 0
  }
  return $text
}

# ports as patterns
# a bus whose every bit is in the set is written as name[*]
set bus_width {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> base]} {
    dict incr bus_width $base
  }
}
proc port_patterns {ports} {
  set bits {}
  set patterns {}
  foreach port $ports {
    if {[regexp {^(.*)\[\d+\]$} $port -> base]} {
      dict lappend bits $base $port
    } else {
      lappend patterns $port
    }
  }
  dict for {base members} $bits {
    if {[llength $members] == [dict get $::bus_width $base]} {
      lappend patterns "$base\[*\]"
    } else {
      lappend patterns {*}[lsort -dictionary $members]
    }
  }
  set matched [lsort [lmap port [get_ports $patterns] { get_full_name $port }]]
  if {$matched ne [lsort $ports]} {
    error "port patterns {$patterns} match other ports than given"
  }
  return $patterns
}
proc port_object {ports} {
  set inputs [lsort [lmap port [all_inputs] { get_full_name $port }]]
  set outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]
  if {[lsort $ports] eq $inputs} {
    return {[all_inputs]}
  }
  if {[lsort $ports] eq $outputs} {
    return {[all_outputs]}
  }
  set patterns [port_patterns $ports]
  if {[llength $patterns] == 1 && [string first \[ $patterns] < 0} {
    return "\[get_ports $patterns\]"
  }
  return "\[get_ports {[join $patterns]}\]"
}

# sort what the timer holds
# a port delay with a reference pin counts from that pin's clock arrival,
# late for -max and early for -min, so it resolves to a plain number here
set exception_commands {set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups set_disable_timing}
set clocks {}
set environment {}
set drivers {}
set loads {}
set delays {}
set exceptions 0
foreach words $commands {
  set command [lindex $words 0]
  switch -- $command {
    current_design {}
    create_clock - set_clock_uncertainty - set_propagated_clock {
      lappend clocks $words
    }
    set_case_analysis - set_timing_derate {
      lappend environment $words
    }
    set_driving_cell {
      set key [list [option $words -lib_cell] [option $words -pin] \
        [option $words -input_transition_rise] [option $words -input_transition_fall]]
      dict lappend drivers $key {*}[names [lindex $words end]]
    }
    set_load {
      if {[lindex $words 1] ne "-pin_load"} {
        error "unexpected load: $words"
      }
      dict lappend loads [lindex $words 2] {*}[names [lindex $words end]]
    }
    set_input_delay - set_output_delay {
      foreach flag {-rise -fall -clock_fall -network_latency_included -source_latency_included} {
        if {[lsearch -exact $words $flag] >= 0} {
          error "port delay with $flag is not resolved: $words"
        }
      }
      set value [lindex $words 1]
      set clock [names [option $words -clock]]
      set reference [names [option $words -reference_pin]]
      set sides [lmap side {min max} { if {[lsearch -exact $words -$side] < 0} continue; set side }]
      if {![llength $sides]} {
        set sides {min max}
      }
      foreach side $sides {
        set resolved $value
        if {$reference ne ""} {
          set arrival [get_property [get_pins $reference] arrival_${side}_rise]
          set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
          set resolved [expr {$value + $sign * $arrival}]
          puts "views $command $side [names [lindex $words end]]: $value from $reference at [number $arrival] gives [number $resolved]"
        }
        foreach port [names [lindex $words end]] {
          set interface [lindex [split $port _] 0]
          dict lappend delays $interface [list $command $clock $side [number $resolved]] $port
        }
      }
    }
    default {
      if {$command in $exception_commands} {
        incr exceptions
      } else {
        error "no rule for $command in the mode's constraints"
      }
    }
  }
}

# the crossings are copied with their reasons. every exception that the timer
# holds must come from them.
set handle [open flow/pdu_crossings.sdc]
set crossings [string trimright [read $handle]]
close $handle
set copied [regexp -all -line "^\\s*([join $exception_commands |])\\M" $crossings]
if {$copied != $exceptions} {
  error "the timer holds $exceptions exceptions but pdu_crossings.sdc gives $copied"
}

# write the standalone file
set corner_names {slow {slow corner (SS, max RC)} typical {typical corner (TT)} fast {fast corner (FF, min RC)}}
set mode_names {func functional shift {scan shift}}
set revision [dict get {base A revb B} $::env(FLOW_VARIANT)]
set interface_names {
  issue {issue, west edge} load {load return, north edge} store {store data, north edge}
  complete {completion, east edge} csr {register port, south edge} scan {scan, south edge}
  rst resets service resets
}
set output [open $views/pdu_${mode}_$corner.sdc w]
puts $output "# written by views_sdc.tcl from the final layout of revision $revision, not to be edited"
puts $output "# [dict get $mode_names $mode] mode at the [dict get $corner_names $corner] only"
puts $output "# times in ps, loads in fF"

puts $output "\n# clocks"
foreach words $clocks {
  switch -- [lindex $words 0] {
    create_clock {
      set line "create_clock -name [option $words -name] -period [number [option $words -period]]"
      set waveform [option $words -waveform]
      if {$waveform ne "" && [number [lindex $waveform 0]] ne "0"} {
        append line " -waveform {[lmap edge $waveform { number $edge }]}"
      }
      puts $output "$line \[get_ports [names [lindex $words end]]\]"
    }
    set_clock_uncertainty {
      puts $output "set_clock_uncertainty [lindex $words 1] [number [lindex $words 2]] \[get_clocks [lindex $words end]\]"
    }
    set_propagated_clock {
      puts $output "set_propagated_clock \[get_clocks [names [lindex $words end]]\]"
    }
  }
}

foreach words $environment {
  if {[lindex $words 0] eq "set_case_analysis"} {
    puts $output "\n# scan_enable is held at [lindex $words 1] in this mode"
    puts $output "set_case_analysis [lindex $words 1] \[get_ports [names [lindex $words end]]\]"
  }
}

puts $output "\n# derates"
puts $output "set_operating_conditions -analysis_type on_chip_variation"
foreach words $environment {
  if {[lindex $words 0] ne "set_timing_derate"} {
    continue
  }
  set objects [lindex $words end]
  if {[string match lib_cells:* [lindex $objects 0]]} {
    set cells [lmap name [names $objects] { string cat */ [lindex [split $name /] end] }]
    if {[lsearch -exact $words -early] >= 0} {
      puts $output "# [lmap cell $cells { string range $cell 2 end }] has a typical view only, so its delays carry 10%"
    }
    puts $output "[lrange $words 0 end-2] [number [lindex $words end-1]] \[get_lib_cells {$cells}\]"
  } else {
    puts $output "[lrange $words 0 end-1] [number [lindex $words end]]"
  }
}

puts $output "\n# port drivers and loads"
dict for {key ports} $drivers {
  lassign $key cell pin rise fall
  set line "set_driving_cell -lib_cell $cell -pin $pin"
  if {$rise ne "" && [number $rise] ne "0"} {
    append line " -input_transition_rise [number $rise] -input_transition_fall [number $fall]"
  }
  puts $output "$line [port_object $ports]"
}
dict for {load ports} $loads {
  puts $output "set_load [number $load] [port_object $ports]"
}

puts $output "\n# port delays"
puts $output "# each is the budget from the mean clock arrival, resolved at the port register"
puts $output "# nearest that mean on this layout (late arrival for -max, early for -min), so"
puts $output "# the numbers hold at this corner only"
set labels {}
foreach {name label} $interface_names {
  if {$label ni $labels} {
    lappend labels $label
  }
}
foreach interface $labels {
  set members [lmap {name label} $interface_names { if {$label ne $interface} continue; set name }]
  set groups {}
  foreach name $members {
    if {[dict exists $delays $name]} {
      foreach {key port} [dict get $delays $name] {
        dict lappend groups $key $port
      }
      dict unset delays $name
    }
  }
  if {![dict size $groups]} {
    continue
  }
  puts $output "\n# $interface"
  foreach key [lsort -index 0 [lsort -index 2 [dict keys $groups]]] {
    lassign $key command clock side value
    puts $output "$command -clock $clock -$side $value [port_object [dict get $groups $key]]"
  }
}
if {[dict size $delays]} {
  error "ports of no known interface: [dict keys $delays]"
}

puts $output "\n$crossings"
close $output
puts "views wrote $views/pdu_${mode}_$corner.sdc"
