set odb_file $::env(CLOCK_ODB)
set spef_file $::env(CLOCK_SPEF)
set failures {}

# libraries
# the dates name the releases that the platform reads. the kit also holds a
# newer SIMPLE RVT FF file, which the flow does not use.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
  foreach vt {L R SL} {
    foreach release {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
      lassign [split $release _] group date
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${date}.lib*]
    }
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}

# layout, constraints and parasitics
read_db $odb_file
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc flow/pdu_func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef_file
}

# port registers
# a port register is the flop that an input port reaches through buffers and
# inverters only, or that drives an output port through them and at most
# four other gates (issue_ready is its flop and the core reset through one
# gate). the walk also returns the other cells that it meets, and the tie
# cells of constant outputs.
proc port_registers {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set found {registers {} logic {} gates {} ties {}}
  set seen {}
  set waiting [list [$bterm getNet]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL" || [$net getName] in $seen} {
      continue
    }
    lappend seen [$net getName]
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master findMTerm CLK] ne "NULL"} {
        dict lappend found registers [$inst getName]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
        foreach other [$inst getITerms] {
          if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend waiting [$other getNet]
          }
        }
      } elseif {[string match CORE_TIE* [$master getType]]} {
        dict lappend found ties [$inst getName]
      } elseif {!$input && [llength [dict get $found gates]] < 4} {
        dict lappend found gates "[$inst getName] ([$master getName])"
        foreach other [$inst getITerms] {
          if {[$other isInputSignal]} {
            lappend waiting [$other getNet]
          }
        }
      } else {
        dict lappend found logic "[$inst getName] ([$master getName])"
      }
    }
  }
  return $found
}

# arrivals
# the latencies come from ::clock_arrival::latencies in /opt/signoff/sdc.tcl,
# which the functional constraints source. each is the propagated arrival of
# a register's active clock edge at each corner, midway between the early and
# late arrival, with the macros left out. signoff's port budgets and its skew
# and port skew figures count from the same latencies.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set clock_pins {}
foreach clock {clk service_clk} {
  if {![dict exists $latencies $clock]} {
    lappend failures "$clock reaches no register"
    continue
  }
  dict for {pin corners} [dict get $latencies $clock] {
    dict set clock_pins [[sta::sta_to_db_inst [$pin instance]] getName] [list $clock $corners]
  }
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set register_mean {}
foreach corner {slow fast} {
  set times [lmap {name entry} $clock_pins {
    lassign $entry clock corners
    if {$clock ne "clk"} continue
    dict get $corners $corner
  }]
  if {![llength $times]} {
    lappend failures "no clk register has an arrival at the $corner corner"
    continue
  }
  dict set register_mean $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts "$corner clk register mean [ps [dict get $register_mean $corner]] ps over [llength $times] registers"
}

# interfaces
# skew limit in ps at the slow corner
set skew_limit 40.0
set interfaces {
  issue {issue_* clk}
  load {load_* clk}
  store {store_* clk}
  complete {complete_* clk}
  csr {csr_* service_clk}
}
foreach {interface settings} $interfaces {
  lassign $settings pattern clock
  set registers {}
  set logic {}
  set constant 0
  set unread 0
  set ports 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    incr ports
    set found [port_registers $bterm]
    if {[llength [dict get $found gates]]} {
      puts "$interface: [$bterm getName] reaches its registers through [join [dict get $found gates] {, }]"
    }
    if {[llength [dict get $found logic]]} {
      lappend logic "[$bterm getName] meets [lindex [dict get $found logic] 0]"
    } elseif {[llength [dict get $found ties]]} {
      incr constant
    } elseif {![llength [dict get $found registers]]} {
      incr unread
    }
    lappend registers {*}[dict get $found registers]
  }
  set registers [lsort -unique $registers]
  puts "$interface: $ports ports, [llength $registers] port registers, $constant tied outputs, $unread unread inputs"
  # a port that meets other logic first has no port register, which is
  # reported and not judged
  foreach item $logic {
    puts "$interface: $item before any register"
  }
  foreach register $registers {
    if {![dict exists $clock_pins $register] || [lindex [dict get $clock_pins $register] 0] ne $clock} {
      lappend failures "$interface: register $register has no $clock arrival"
      set registers [lsearch -all -inline -exact -not $registers $register]
    }
  }
  if {![llength $registers]} {
    lappend failures "$interface: no port registers"
    continue
  }

  foreach corner {slow fast} {
    set arrivals [lsort -real -index 0 [lmap register $registers {
      list [dict get [lindex [dict get $clock_pins $register] 1] $corner] $register
    }]]
    lassign [lindex $arrivals 0] earliest earliest_register
    lassign [lindex $arrivals end] latest latest_register
    set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 0}]] / [llength $arrivals]}]
    set skew [expr {($latest - $earliest) * 1e12}]
    puts "$corner $interface: arrival min [ps $earliest] max [ps $latest] mean [ps $mean] ps, skew [format %.1f $skew] ps\
      (earliest $earliest_register, latest $latest_register)"
    if {$corner eq "slow" && $skew > $skew_limit} {
      lappend failures "$corner $interface skew [format %.1f $skew] ps is above $skew_limit ps, latest $latest_register"
    }
  }
}

# macro clock pins
# the macros have a branch of their own, which must lead the register mean
# by 25 to 75 ps at the slow corner
set lead_min 25.0
set lead_max 75.0
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  foreach pin_name {rclk wclk} {
    set name [$inst getName]/$pin_name
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      lappend failures "no pin $name"
      continue
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    foreach corner [dict keys $register_mean] {
      if {![dict exists $times clk $corner]} {
        lappend failures "$corner $name has no clk arrival"
        continue
      }
      set arrival [dict get $times clk $corner]
      set lead [expr {([dict get $register_mean $corner] - $arrival) * 1e12}]
      set relation [expr {$lead >= 0 ? "[format %.1f $lead] ps ahead of" : "[format %.1f [expr {-$lead}]] ps behind"}]
      puts "$corner $name arrival [ps $arrival] ps, $relation the clk register mean"
      if {$corner ne "slow"} {
        continue
      }
      if {$lead < $lead_min} {
        lappend failures "$corner $name is $relation the clk register mean, less than the $lead_min ps lead required"
      } elseif {$lead > $lead_max} {
        lappend failures "$corner $name is $relation the clk register mean, more than the $lead_max ps lead allowed"
      }
    }
  }
}

if {!$macros} {
  lappend failures "no macros"
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts "clock arrival check [expr {[llength $failures] ? "failed" : "passed"}]: [llength $failures] findings"
exit [expr {[llength $failures] ? 1 : 0}]
