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
