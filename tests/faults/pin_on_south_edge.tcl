# deliberate test bug: the ingress pin in_valid is moved from the north edge to the south edge
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/rdu/results/asap7/rdu/base/3_place.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set die [$block getDieArea]

set bterm [$block findBTerm in_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set height [$box getDY]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x0 [$die yMin] $x1 [expr {[$die yMin] + $height}]
$bpin setPlacementStatus PLACED
puts "moved in_valid to the south edge"
write_db $odb_file
