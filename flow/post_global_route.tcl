# further hold passes on the global route's parasitics
source $::env(RDU_FLOW)/hold_repair.tcl
hold_passes grt -global_routing {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# the same slacks without the class margins
margins_remove
report_worst_slack -max
report_worst_slack -min
