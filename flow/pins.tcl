proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# pin sides
# the register port and scan keep to the south edge east of columns S and C
set_io_pin_constraint -region left:* -pin_names [ports_matching {issue_* clk rst_n}]
set_io_pin_constraint -region top:* -pin_names [ports_matching {load_* store_*}]
set_io_pin_constraint -region right:* -pin_names [ports_matching {complete_*}]
lassign $::env(PDU_SOUTH_PINS) south_start south_end
set_io_pin_constraint -region bottom:$south_start-$south_end \
  -pin_names [ports_matching {csr_* scan_* service_clk service_rst_n}]
