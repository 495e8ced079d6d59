# deliberate test bug: a flop without scan is added at the origin of the first row
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/rdu/results/asap7/rdu/base/3_place.odb"}]
read_db $odb_file
set db [ord::get_db]
set block [ord::get_db_block]

set master "NULL"
foreach flavour {L R SL} {
  if {$master == "NULL"} { set master [$db findMaster "DFFHQNx1_ASAP7_75t_$flavour"] }
}
if {$master == "NULL"} { error "no DFFHQNx1 master in $odb_file" }
set row [lindex [$block getRows] 0]
set inst [odb::dbInst_create $block $master fault_plain_flop]
$inst setOrient [$row getOrient]
$inst setLocation [[$row getBBox] xMin] [[$row getBBox] yMin]
$inst setPlacementStatus PLACED
puts "added fault_plain_flop ([$master getName])"
write_db $odb_file
