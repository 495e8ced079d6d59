source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set out $::env(ECO_DIR)

set ::clock_tree_built 1
read_sdc $::env(RDU_SDC)
set_propagated_clock [all_clocks]

# parasitics of the routed layout, one read per corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/7_trim.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out/7_trim.spef
}

# the constraints again, so that the port delays count from the mean arrival
# on the extracted tree, as at sign-off, and the parasitics again, without
# which the port loads are not timed
read_sdc $::env(RDU_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out/7_trim.spef
}
source /opt/signoff/sdc.tcl
source $::env(RDU_FLOW)/clock_trim.tcl

# Aims of 31 and 22 ps leave 4 and 3 ps of the spread targets (35 and 25 ps)
# to the reroute of the repair and to sign-off's own extraction, which moved
# run p12's spread by 0.8 and 0.5 ps. A swap moves its registers by up to
# about 6 ps at SS and 3 ps at FF, hence the guard. The setup floor is the
# slack that the repair of the ECO aims at.
set aims {31 22}
set guard {6 3}
set setup_floor 20
clock_trim $aims $guard $setup_floor

# the ECO session loads the routed database again and makes these swaps
# before its own extraction, which drops the router's patch wires
set stream [open $out/7_trim_swaps.tcl w]
puts $stream "# written by flow/eco_trim.tcl"
dict for {name masters} $::trim_swapped {
  lassign $masters from to
  puts $stream "trim_swap {$name} $from $to"
}
close $stream
