# detailed routing of an ECO on a routed database
# the routed database keeps every net's guides, and the detailed router
# routes every net that has guides, over its old wires. only the nets to be
# routed again keep theirs, and the others are saved for a retry.

# the router can stop on a pin that has lost its access point (DRT-1231),
# also on a net that the ECO left alone. that net's wires go and its guides
# come back, and the router runs again, at most four times.
proc eco_detailed_route {kept log_file drc_report} {
  set block [ord::get_db_block]
  set saved_guides [dict create]
  foreach net $kept {
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    dict set saved_guides [$net getName] $guides
    $net clearGuides
  }

  set reopened {}
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} {
      return
    }
    set handle [open $log_file]
    set log [read $handle]
    close $handle
    set found 0
    foreach {match pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
      # the log gives the database's own escaped name
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] in $reopened} {
        continue
      }
      lappend reopened [$net getName]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      foreach guide [dict get $saved_guides [$net getName]] {
        odb::dbGuide_create $net {*}$guide
      }
      incr found
    }
    if {!$found || $attempt >= 4} {
      error "detailed route of the ECO failed: $message"
    }
    utl::info FLW 721 "attempt $attempt stopped on a pin without access; $found more nets are routed again"
  }
}

# the same route for a stage that is run again from its input database: on
# DRT-1231 the nets of the pins without access are added to reopen_file and
# the stage stops with FLW 722, so that its next run routes them in whole from
# the start. a retry in the same session starts from the stopped attempt's
# unfinished wires, and in the repair stage of run r23's layout it stalled
# near 3,500 violations, where the first route of the flow had reached 213.
proc eco_detailed_route_or_reopen {kept log_file drc_report reopen_file} {
  foreach net $kept {
    $net clearGuides
  }
  if {![catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} {
    return
  }
  set block [ord::get_db_block]
  set handle [open $log_file]
  set log [read $handle]
  close $handle
  set reopened {}
  if {[file exists $reopen_file]} {
    set handle [open $reopen_file]
    set reopened [split [string trim [read $handle]] \n]
    close $handle
  }
  set found {}
  foreach {match pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [[$iterm getNet] getName]
    if {$name ni $reopened && $name ni $found} {
      lappend found $name
    }
  }
  if {![llength $found]} {
    error "detailed route of the ECO failed: $message"
  }
  set handle [open $reopen_file a]
  puts $handle [join $found \n]
  close $handle
  utl::error FLW 722 "the route stopped on a pin without access; [llength $found] more nets are routed in whole\
    when the stage runs again: $found"
}
