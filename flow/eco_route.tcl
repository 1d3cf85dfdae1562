# detailed routing of an ECO on a routed database
# the routed database keeps every net's guides, and the detailed router
# routes every net that has guides, over its old wires. only the nets to be
# routed again keep theirs while the router runs. the others get theirs back
# afterwards, because a later change made on the written database can route
# a net again only from its guides.

# the router can stop on a pin that has lost its access point (DRT-1231),
# also on a net that the ECO left alone. the nets of those pins are then
# added to reopen_file and the stage stops with FLW 722, so that its next run
# routes them in whole from the start. a retry in the same session starts
# from the stopped attempt's unfinished wires, and in the repair stage of run
# r23's layout it stalled near 3,500 violations, where the first route of the
# flow had reached 213.
proc eco_detailed_route_or_reopen {kept log_file drc_report reopen_file} {
  set saved_guides {}
  foreach net $kept {
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    lappend saved_guides $net $guides
    $net clearGuides
  }
  if {![catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} {
    foreach {net guides} $saved_guides {
      foreach guide $guides {
        odb::dbGuide_create $net {*}$guide
      }
    }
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

# nets with two or more pins and no wires, by name
proc report_unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      utl::warn FLW 723 "[$net getName] has no wires ([llength [$net getGuides]] guides)"
      incr count
    }
  }
  return $count
}
