set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# keep-out
# rows, a hard placement blockage and obstructions on M1 to M4 clear it, and
# the power grid cuts its rails at the obstructions. a rail that grazes the
# north or south edge goes too, with the row beyond it. the clear area stops
# half a row short of the next rails, so that their vias stay outside.
lassign [lmap value $::env(PDU_KEEPOUT) { ord::microns_to_dbu $value }] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set rail_width [ord::microns_to_dbu 0.018]
set rails {}
foreach row [$block getRows] {
  lappend rails [[$row getBBox] yMin] [[$row getBBox] yMax]
}
set below [$core yMin]
set above [$core yMax]
foreach rail [lsort -integer -unique $rails] {
  if {$rail + $rail_width / 2 <= $keepout_y0} {
    set below $rail
  }
  if {$rail - $rail_width / 2 >= $keepout_y1 && $above == [$core yMax]} {
    set above $rail
  }
}
set half_row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 2}]
set clear [list $keepout_x0 [expr {min($keepout_y0, $below + $half_row)}] \
  $keepout_x1 [expr {max($keepout_y1, $above - $half_row)}]]
odb::dbBlockage_create $block {*}$clear
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$clear
}
lassign $clear clear_x0 clear_y0 clear_x1 clear_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $clear_x0 || [$box xMin] >= $clear_x1 ||
      [$box yMax] <= $clear_y0 || [$box yMin] >= $clear_y1} {
    continue
  }
  set site [$row getSite]
  set pitch [$row getSpacing]
  set name [$row getName]
  set orient [$row getOrient]
  set west_sites [expr {($clear_x0 - [$box xMin]) / $pitch}]
  set east_start [expr {[$box xMin] + (($clear_x1 - [$box xMin] + $pitch - 1) / $pitch) * $pitch}]
  set east_sites [expr {([$box xMax] - $east_start) / $pitch}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $pitch
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start [$box yMin] $orient HORIZONTAL $east_sites $pitch
  }
}
utl::info FLW 901 "keep-out $::env(PDU_KEEPOUT) cleared over [lmap value $clear { ord::dbu_to_microns $value }]"

# register file macros
# each read port has a column with the load bank (l) on the north edge and the
# result bank (r) on the south edge. the high half is mirrored as the west
# macro of its pair, so that both halves face their pins across the channel.
set columns [dict create {*}$::env(PDU_MACRO_COLUMNS)]
set channel $::env(PDU_MACRO_CHANNEL)
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^u_rf\.([scab])_([rl])_([hl])\.u_macro$} $name -> port bank half]} {
    utl::error FLW 902 "macro $name does not follow u_rf.<port>_<bank>_<half>.u_macro"
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set x [dict get $columns $port]
  if {$half eq "h"} {
    set orientation MY
  } else {
    set orientation R0
    set x [expr {$x + $width + $channel}]
  }
  if {$bank eq "r"} {
    set y $core_bottom
  } else {
    set y [expr {$core_top - $height}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 16} {
  utl::error FLW 903 "$placed register file macros found, 16 expected"
}
