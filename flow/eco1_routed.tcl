# timing of a routed eco 1 database: its own parasitics, one read per corner,
# and the constraints again so that the port delays count from the mean
# arrival on it
proc eco1_routed_timing {spef} {
  set ::clock_tree_built 1
  read_sdc $::env(RDU_SDC)
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(RDU_SDC)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  unset_path_exceptions -hold -from [get_ports in_data*]
}
