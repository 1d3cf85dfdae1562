global band successor

set block [ord::get_db_block]
set band [ord::microns_to_dbu 1.08]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the flop whose D is the only load of a net, directly or through one
# inverter or buffer
proc sole_flop_load {net depth} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  set inst [$load getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    return [expr {[[$load getMTerm] getName] eq "D" ? $inst : ""}]
  }
  if {$depth == 0 && [regexp {^(INV|BUF)} $master]} {
    return [sole_flop_load [output_net $inst] 1]
  }
  return ""
}

# serpentine through bands of four rows
proc serpentine {insts direction} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$y / $::band}]
    set across [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$direction eq "north" ? $row : -$row}] $across $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# flops by clock
set flops [dict create clk {} service_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[[$inst findITerm CLK] getNet] getName]
  if {![dict exists $flops $clock]} {
    utl::error FLW 920 "[$inst getName] is clocked by $clock, which has no scan chain"
  }
  dict lappend flops $clock $inst
}

# a synchronizer's first stage and any register that feeds only the next one
# stay together, so that no chain ends on a first stage and no stage drives a
# foreign flop
set successor [dict create]
set claimed [dict create]
dict for {clock insts} $flops {
  foreach inst $insts {
    set next [sole_flop_load [[$inst findITerm QN] getNet] 0]
    if {$next ne "" && $next ne $inst && ![dict exists $claimed $next]} {
      dict set successor $inst $next
      dict set claimed $next 1
    }
  }
}

proc strand {head} {
  set members [list $head]
  set seen [dict create $head 1]
  while {[dict exists $::successor [lindex $members end]]} {
    set next [dict get $::successor [lindex $members end]]
    if {[dict exists $seen $next]} {
      break
    }
    lappend members $next
    dict set seen $next 1
  }
  return $members
}

# chains 0 to 6 split the clk flops into strips of equal length from west to
# east, and chain 7 holds the service_clk flops. each chain runs north in the
# west half of its strip and back south in the east half, so that both ends
# lie near the scan pins on the south edge.
set chains {}
foreach {clock count} {clk 7 service_clk 1} {
  set heads {}
  foreach inst [dict get $flops $clock] {
    if {![dict exists $claimed $inst]} {
      lappend heads $inst
    }
  }
  set total [llength [dict get $flops $clock]]
  set by_x [lsort -integer -index 0 [lmap inst $heads { list [lindex [centre $inst] 0] $inst }]]
  set strip {}
  set length 0
  set done 0
  foreach entry $by_x {
    set inst [lindex $entry 1]
    lappend strip $inst
    incr length [llength [strand $inst]]
    if {$length * $count >= ($done + 1) * $total || $entry eq [lindex $by_x end]} {
      set half [expr {[llength $strip] / 2}]
      set order [concat [serpentine [lrange $strip 0 $half-1] north] [serpentine [lrange $strip $half end] south]]
      set chain {}
      foreach head $order {
        lappend chain {*}[strand $head]
      }
      lappend chains $chain
      set strip {}
      incr done
    }
  }
  while {$done < $count} {
    lappend chains {}
    incr done
  }
}

# a ring of registers that only feed each other has no head
set stitched [dict create]
foreach chain $chains {
  foreach inst $chain {
    dict set stitched $inst 1
  }
}
set missing [dict create]
dict for {clock insts} $flops {
  foreach inst $insts {
    if {![dict exists $stitched $inst]} {
      dict lappend missing $clock $inst
    }
  }
}
dict for {clock insts} $missing {
  set index [expr {$clock eq "clk" ? 0 : 7}]
  lset chains $index [concat [lindex $chains $index] $insts]
}

# stitch
set index 0
foreach chain $chains {
  if {![llength $chain]} {
    utl::error FLW 921 "scan chain $index is empty"
  }
  set in_name "scan_in\[$index\]"
  set net [$block findNet $in_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $in_name]
    [$block findBTerm $in_name] connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  # the RTL ties scan_out low, through a buffer or not. the last QN takes the
  # buffer's input, and a tie that then drives nothing goes.
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set last [lindex $chain end]
  regexp {_ASAP7_75t_\w+$} [[$last getMaster] getName] flavour
  set buffer_master [[ord::get_db] findMaster BUFx2$flavour]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    set driver_master [[$driver getMaster] getName]
    if {[string match BUF* $driver_master]} {
      set tie_net [[$driver findITerm A] getNet]
      [$driver findITerm A] connect $net
    } elseif {[string match TIE* $driver_master] && [llength [$out_net getITerms]] == 1} {
      odb::dbInst_destroy $driver
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_driver_$index"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out_net
      $buffer setLocation {*}[centre $last]
      $buffer setPlacementStatus PLACED
      continue
    } else {
      utl::error FLW 922 "scan_out\[$index\] is driven by [$driver getName], not by a tie"
    }
    set tie_loads 0
    foreach tie_iterm [$tie_net getITerms] {
      if {![$tie_iterm isOutputSignal]} {
        incr tie_loads
      }
    }
    if {$tie_loads == 0 && ![llength [$tie_net getBTerms]]} {
      foreach tie_iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$tie_iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  utl::info FLW 923 "scan chain $index: [llength $chain] flops on [[[$last findITerm CLK] getNet] getName]"
  incr index
}
