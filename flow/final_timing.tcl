# parasitics for each corner
# one read without a corner left the fast corner's hold a few ps off the
# sign-off figure, so the extraction is read again for each corner
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# final timing
set report $::env(REPORTS_DIR)/6_timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -scenes slow -format end -group_path_count 5 >> $report
report_checks -path_delay min -scenes fast -format end -group_path_count 5 >> $report
report_clock_skew -setup -scenes slow >> $report
report_clock_skew -hold -scenes fast >> $report
report_clock_latency -scenes slow >> $report
report_clock_latency -scenes fast >> $report
