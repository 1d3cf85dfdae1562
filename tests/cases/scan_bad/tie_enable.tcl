read_db $::env(SCAN_BAD_ODB)
set block [ord::get_db_block]

# the chain still traces, but its first flop on chain 3 loads D while the
# others shift, so only a simulation finds it
set flop ""
set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set step 0} {$step < 4 && $flop eq ""} {incr step} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]] && ![$iterm isOutputSignal]} {
      set next [[$inst findITerm Y] getNet]
    }
  }
  set net $next
}
if {$flop eq ""} {
  utl::error FLW 930 "no flop takes scan_in\[3\] through buffers"
}

set tie_net ""
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    set candidate [[$inst findITerm L] getNet]
    # the spare clusters' ties are dont_touch
    if {$candidate ne "NULL" && ![$candidate isDoNotTouch]} {
      set tie_net $candidate
      break
    }
  }
}
if {$tie_net eq "" || $tie_net eq "NULL"} {
  utl::error FLW 931 "no tie-low cell"
}

[$flop findITerm SE] connect $tie_net
utl::info FLW 932 "SE of [$flop getName] tied low"
write_verilog $::env(SCAN_BAD_NETLIST)
