# hold repair in passes at two margins
# in_data paths aim RDU_INGRESS_HOLD_MARGIN past the constraint and every other
# path HOLD_SLACK_MARGIN, with the class margins of margins.tcl on top, see the
# plan's repair margins. The first passes leave in_data out through a hold
# false path that only this session sees, and the last passes take it in
# again. A phase repeats until a pass adds no cell, because one pass leaves
# endpoints that a further pass mends.
proc hold_passes {label estimate after} {
  set block [ord::get_db_block]
  set ingress [get_ports in_data*]
  foreach phase {others ingress} {
    if {$phase eq "others"} {
      set margin $::env(HOLD_SLACK_MARGIN)
      set_false_path -hold -from $ingress
    } else {
      set margin $::env(RDU_INGRESS_HOLD_MARGIN)
      unset_path_exceptions -hold -from $ingress
    }
    for {set pass 1} {$pass <= 5} {incr pass} {
      set cells [llength [$block getInsts]]
      estimate_parasitics $estimate
      repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $margin \
        -max_buffer_percent 40 -verbose
      set added [expr {[llength [$block getInsts]] - $cells}]
      puts "$label: hold pass $pass on $phase at $margin ps added $added cells"
      if {$added == 0} {
        break
      }
      uplevel #0 $after
    }
  }
  estimate_parasitics $estimate
}
