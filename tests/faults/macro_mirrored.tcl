# deliberate test bug: the westmost buffer macro is mirrored about its x axis
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/rdu/results/asap7/rdu/base/3_place.odb"}]
read_db $odb_file
set block [ord::get_db_block]

set westmost "NULL"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "fakeregfile_128x64"} { continue }
  if {$westmost == "NULL" || [[$inst getBBox] xMin] < [[$westmost getBBox] xMin]} { set westmost $inst }
}
if {$westmost == "NULL"} { error "no fakeregfile_128x64 macro in $odb_file" }
set x [[$westmost getBBox] xMin]
set y [[$westmost getBBox] yMin]
$westmost setPlacementStatus PLACED
$westmost setOrient MX

# keep the outline where it was, so only the orientation is wrong
lassign [$westmost getLocation] origin_x origin_y
set box [$westmost getBBox]
$westmost setLocation [expr {$origin_x + $x - [$box xMin]}] [expr {$origin_y + $y - [$box yMin]}]
$westmost setPlacementStatus FIRM
puts "mirrored [$westmost getName]"
write_db $odb_file
