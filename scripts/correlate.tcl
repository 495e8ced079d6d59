# Slack of every timing endpoint, for the correlation of the flow's estimate
# at global route with the extracted parasitics of the routed layout.
#
# Run inside the flow, which loads the libraries of both corners, once for
# each database:
#   CORR_ODB       the database
#   CORR_SPEF_SLOW and CORR_SPEF_FAST, when set, the extracted parasitics of
#                  each corner; without them the session estimates the wires
#                  from the global route that the database holds
#   CORR_OUT       the table written: endpoint, setup slack (worst corner),
#                  hold slack at slow and at fast, in ps
# Both sessions read the flow's own constraints, the ones that its repair
# works against, with the clock tree built.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CORR_ODB)
set ::clock_tree_built 1
read_sdc $::env(RDU_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
}
if {[info exists ::env(CORR_SPEF_SLOW)] && $::env(CORR_SPEF_SLOW) ne ""} {
  read_spef -corner slow $::env(CORR_SPEF_SLOW)
  read_spef -corner fast $::env(CORR_SPEF_FAST)
  puts "correlate: extracted parasitics"
} else {
  estimate_parasitics -global_routing
  puts "correlate: parasitics from the global route"
}
# the constraints are read again, as the flow does once the tree is built
read_sdc $::env(RDU_SDC)
set_propagated_clock [all_clocks]

set endpoints [concat [get_pins [all_registers -data_pins]] [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *] -filter "direction == input"] [all_outputs]]
set out [open $::env(CORR_OUT) w]
puts $out "# endpoint setup_ps hold_slow_ps hold_fast_ps"
set count 0
foreach pin $endpoints {
  set name [get_full_name $pin]
  set setup [sta::format_time [get_property $pin slack_max] 2]
  set holds {}
  foreach corner {slow fast} {
    set paths [find_timing_paths -to $pin -path_delay min -corner $corner]
    if {[llength $paths] == 0} {
      lappend holds inf
    } else {
      lappend holds [sta::format_time [get_property [lindex $paths 0] slack] 2]
    }
  }
  puts $out "$name $setup [join $holds { }]"
  incr count
}
close $out
puts "correlate: $count endpoints written to $::env(CORR_OUT)"
