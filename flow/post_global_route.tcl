# further hold passes on the global route's parasitics
# a pass of repair_timing leaves some endpoints that another pass still
# mends (run q1: one pass at global route took the worst hold from -24.5 to
# -5.3 ps and stopped there), so the repair repeats until a pass adds no
# cell, at most four times
for {set pass 1} {$pass <= 4} {incr pass} {
  set cells [llength [[ord::get_db_block] getInsts]]
  estimate_parasitics -global_routing
  puts "hold pass $pass"
  report_worst_slack -min
  repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells}]
  puts "hold pass $pass added $added cells"
  if {$added == 0} {
    break
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
