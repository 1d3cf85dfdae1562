source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

# worst setup and hold path through each net that the change made
foreach net [concat [get_nets revb_net_*] [get_nets u_csr.divide_millicode_n]] {
  puts "revb path through [get_full_name $net]"
  report_checks -through $net -path_delay max -format end
  report_checks -through $net -path_delay min -format end
}
