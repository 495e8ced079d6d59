read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc eco1_trim_swap {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco1_trim: no cell $name"
  }
  set old [$inst getMaster]
  set new [[ord::get_db] findMaster $master]
  if {$new eq "NULL" || [$new getWidth] != [$old getWidth]} {
    error "eco1_trim: $master does not fit $name"
  }
  $inst swapMaster $new
}
source $::env(RESULTS_DIR)/7_eco1_trim_swaps.tcl

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" \
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "eco1_trim: $unrouted nets lost their wires"
}

# a hold buffer that became a plain buffer has pins of another shape, so every
# swapped cell's wires must still land on its pins
write_db $::env(RESULTS_DIR)/7_eco1_trim_apply.odb
exec $::env(OPENROAD_EXE) -python -exit $::env(RDU_FLOW)/eco1_pin_cover.py \
  $::env(RESULTS_DIR)/7_eco1_trim_apply.odb $::env(RESULTS_DIR)/7_eco1_trim_swaps.tcl >@ stdout 2>@ stderr
file rename -force $::env(RESULTS_DIR)/7_eco1_trim_apply.odb $::env(RESULTS_DIR)/6_1_fill.odb
