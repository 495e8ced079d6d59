# the stock report reads the extracted parasitics once for every corner,
# which leaves hold at the fast corner off, so each corner reads its own
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_final_timing.rpt
report_clock_skew -setup > $report
report_clock_skew -hold >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
foreach corner $::env(CORNERS) {
  report_check_types -scenes $corner -max_delay -min_delay -format slack_only >> $report
  report_checks -scenes $corner -path_delay max -group_path_count 5 >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 5 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $report]
