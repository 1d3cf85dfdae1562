set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# one set is a scan flop and eight gates, and a cluster holds six sets
set spare_sets 6
set spare_gates {NAND2x1 NAND2x1 NOR2x1 AOI22x1 OAI22x1 INVx1 INVx2 BUFx2}
set spare_pitch 28.0
set spare_reach 30.0

proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    utl::error FLW 701 "spare cell $name not in the library"
  }
  return $master
}

# blocked areas in um: macros with their row halo, and the keep-out
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] / double($dbu) - 1.0}] [expr {[$box yMin] / double($dbu) - 1.0}] \
      [expr {[$box xMax] / double($dbu) + 1.0}] [expr {[$box yMax] / double($dbu) + 1.0}]]
  }
}
lassign $::env(PDU_KEEPOUT) x0 y0 x1 y1
lappend blocked [list [expr {$x0 - 1.0}] [expr {$y0 - 1.0}] [expr {$x1 + 1.0}] [expr {$y1 + 1.0}]]

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# a cluster takes 5 um by six rows, narrow enough for the channel between
# the two macros of a pair
proc spare_site_free {x y blocked core_box} {
  lassign $core_box cx0 cy0 cx1 cy1
  if {$x - 2.5 < $cx0 || $x + 2.5 > $cx1 || $y - 1.0 < $cy0 || $y + 1.0 > $cy1} {
    return 0
  }
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x + 2.5 > $bx0 && $x - 2.5 < $bx1 && $y + 1.0 > $by0 && $y - 1.0 < $by1} {
      return 0
    }
  }
  return 1
}

# nearest free point by Manhattan distance, searched on a 0.5 um lattice
proc spare_free_point {x y blocked core_box} {
  if {[spare_site_free $x $y $blocked $core_box]} {
    return [list $x $y]
  }
  for {set ring 1} {$ring <= 120} {incr ring} {
    set step [expr {$ring * 0.5}]
    set best {}
    for {set i 0} {$i <= $ring} {incr i} {
      set dx [expr {$i * 0.5}]
      set dy [expr {$step - $dx}]
      foreach sx {1 -1} {
        foreach sy {1 -1} {
          set px [expr {$x + $sx * $dx}]
          set py [expr {$y + $sy * $dy}]
          if {[spare_site_free $px $py $blocked $core_box]} {
            return [list $px $py]
          }
        }
      }
    }
  }
  utl::error FLW 702 "no free place for a spare cluster near $x $y"
}

# cluster centres on the grid
set core_box [list $core_x0 $core_y0 $core_x1 $core_y1]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $rows}]
set centres {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
    lappend centres [spare_free_point $x $y $blocked $core_box]
  }
}

# the adder's E3 sign select
# it is the logic between the zero flag and result bit 0, and the revision B
# gate goes there, so it gets a cluster of its own
proc spare_fanout {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [$load getInst]
        }
      }
    }
  }
  return $loads
}

proc spare_fanin {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          lappend drivers [$driver getInst]
        }
      }
    }
  }
  return $drivers
}

proc spare_cone {inst direction depth} {
  set seen {}
  set front [list $inst]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach item $front {
      foreach other [spare_$direction $item] {
        if {[$other getName] ni $seen} {
          lappend seen [$other getName]
          lappend next $other
        }
      }
    }
    set front $next
  }
  return $seen
}

set zero_flag [lindex [lsearch -inline -all -glob [lmap inst [$block getInsts] {$inst getName}] {u_adder.zero_e2*}] 0]
set sign_bit [lindex [lsearch -inline -all -regexp [lmap inst [$block getInsts] {$inst getName}] {^u_complete\.result_data\\?\[0\\?\]}] 0]
if {$zero_flag eq "" || $sign_bit eq ""} {
  utl::error FLW 703 "sign select not found (zero flag '$zero_flag', result bit '$sign_bit')"
}
set downstream [spare_cone [$block findInst $zero_flag] fanout 3]
set upstream [spare_cone [$block findInst $sign_bit] fanin 3]
set select_x 0.0
set select_y 0.0
set select_cells {}
foreach name $downstream {
  if {$name in $upstream} {
    set box [[$block findInst $name] getBBox]
    set select_x [expr {$select_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set select_y [expr {$select_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend select_cells $name
  }
}
if {![llength $select_cells]} {
  utl::error FLW 704 "no cell between $zero_flag and $sign_bit"
}
set select_x [expr {$select_x / [llength $select_cells]}]
set select_y [expr {$select_y / [llength $select_cells]}]
utl::info FLW 705 "sign select [join $select_cells] at [format %.2f $select_x] [format %.2f $select_y]"
lappend centres [spare_free_point [expr {$select_x + 4.5}] $select_y $blocked $core_box]

# coverage
# a cell further than the reach from every cluster gets a cluster of its own;
# the margin of 2 um allows for legalisation
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![$master isBlock]} {
    set box [$inst getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
set reach [expr {$spare_reach - 2.0}]
set farthest 0.0
foreach cell $cells {
  lassign $cell x y
  set nearest 1e9
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $reach} {
    lappend centres [spare_free_point $x $y $blocked $core_box]
    set nearest 0.0
  }
  if {$nearest > $farthest} {
    set farthest $nearest
  }
}
utl::info FLW 706 "[llength $centres] spare clusters, farthest cell [format %.1f $farthest] um"

# clock net of the registers
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set clock_net [$iterm getNet]
  }
}

# clusters
# each set has its own tie cell, so that no tie net carries more than about
# twenty inputs; flops stay free because the tree builder must reach them
set row_height [expr {round(0.27 * $dbu)}]
set flop_master [spare_master SDFHx1]
set tie_master [spare_master TIELOx1]
set spare_area 0
set spare_fixed {}
set cluster 0
foreach centre $centres {
  lassign $centre cx cy
  set width [expr {round(5.0 * $dbu)}]
  set x0 [expr {round($cx * $dbu) - $width / 2}]
  set x $x0
  set y [expr {round($cy * $dbu - 3 * $row_height)}]
  for {set set_index 0} {$set_index < $spare_sets} {incr set_index} {
    set prefix [format "spare_%02d_%d" $cluster $set_index]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    set members [list [list tie $tie_master] [list flop $flop_master]]
    set count 0
    foreach gate $spare_gates {
      lappend members [list [string tolower [regsub {x[0-9]+$} $gate {}]]_$count [spare_master $gate]]
      incr count
    }
    foreach member $members {
      lassign $member role master
      set inst [odb::dbInst_create $block $master ${prefix}_$role]
      if {$x + [$master getWidth] > $x0 + $width} {
        set x $x0
        set y [expr {$y + $row_height}]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
      foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$role eq "tie" && [$iterm isOutputSignal]} {
          $iterm connect $tie_net
        } elseif {$role eq "flop" && $name eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      if {$role ne "flop"} {
        lappend spare_fixed $inst
      }
    }
    $tie_net setDoNotTouch 1
  }
  incr cluster
}

# supplies first, because global_connect skips dont_touch instances
global_connect
foreach inst $spare_fixed {
  $inst setDoNotTouch 1
}

set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
utl::info FLW 707 "spare area [format %.1f [expr {$spare_area / double($dbu * $dbu)}]] um2,\
  [format %.2f [expr {100.0 * $spare_area / $cell_area}]]% of the cell area"
