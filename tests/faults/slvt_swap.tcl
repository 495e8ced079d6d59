# deliberate test bug: every second lvt or rvt standard cell is swapped to its slvt twin
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/rdu/results/asap7/rdu/base/3_place.odb"}]
read_db $odb_file
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
set seen 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "CORE" || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> base flavour]} { continue }
  incr seen
  if {$seen % 2} { continue }
  set twin [$db findMaster "${base}SL"]
  if {$twin == "NULL"} { error "no slvt master ${base}SL in the database" }
  $inst swapMaster $twin
  incr swapped
}
puts "swapped $swapped of $seen cells to slvt"
write_db $odb_file
