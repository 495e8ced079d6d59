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
write_db $::env(RESULTS_DIR)/6_1_fill.odb
