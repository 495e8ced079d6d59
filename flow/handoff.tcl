source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)
set spef $out/rdu_$corner.spef

# one session a corner, because with several loaded the fast view takes the
# slow clock-to-output and hides hold at the chip level
if {$view eq "model"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  set sdc $::env(HANDOFF_WORK)/rdu_func.sdc
} else {
  set sdc $::env(RDU_ROOT)/constraints/rdu_$view.sdc
}
read_spef -corner $corner $spef

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# the constraints set port loads, which are timed only once the parasitics are read again
read_spef -corner $corner $spef

if {$view eq "model"} {
  # the chip's own clock arrival comes on top of the view's
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $corner -library_name rdu_$corner $out/rdu_$corner.lib

  # the model writes the supplies as plain inputs, so they become supply
  # pins at the library's own voltage
  set stream [open $out/rdu_$corner.lib]
  set text [read $stream]
  close $stream
  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "handoff: rdu_$corner.lib has no nom_voltage"
  }
  set supplies 0
  foreach {name type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    incr supplies [regsub $pattern $text "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $type;\n    \}" text]
  }
  if {$supplies != 2} {
    error "handoff: rdu_$corner.lib has $supplies of its two supply pins as plain inputs"
  }
  regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text
  set stream [open $out/rdu_$corner.lib w]
  puts -nonewline $stream $text
  close $stream
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/rdu.lef
  }
} else {
  set stem $out/rdu_${view}_${corner}
  report_worst_slack -max > ${stem}_setup.rpt
  report_tns -max >> ${stem}_setup.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock >> ${stem}_setup.rpt
  report_worst_slack -min > ${stem}_hold.rpt
  report_tns -min >> ${stem}_hold.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock >> ${stem}_hold.rpt
}
