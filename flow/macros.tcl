source $::env(RDU_FLOW)/columns.tcl
source $::env(RDU_FLOW)/checks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# buffer macros by column
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  if {![regexp {column_([0-9]+)} [$inst getName] -> column]} {
    utl::error FLW 901 "[$inst getName] is not inside a column"
  }
  lappend macros [list $column $inst]
}
set macros [lsort -integer -index 0 $macros]
if {[lmap entry $macros {lindex $entry 0}] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 902 "expected one buffer macro in each of columns 0 to 7, found [llength $macros]"
}

# the macro row sits across the middle of the strip with its south edge on
# a row boundary, and each macro stands at the east end of its column with
# its pins on the west edge facing the lanes
set master [[lindex $macros 0 1] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set rows_below [expr {round((double([$core dy] - $macro_height) / 2) / $row_height)}]
set y [expr {[$core yMin] + $rows_below * $row_height}]
foreach entry $macros {
  lassign $entry column inst
  set right [ord::microns_to_dbu [lindex [column_span $column] 1]]
  set x [expr {$right - [ord::microns_to_dbu $halo_x] - $macro_width}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# the macro is 124.44 rows tall, so the row that its north edge cuts is
# blocked over the macro and its halo
set top [expr {$y + $macro_height}]
set partial [expr {[$core yMin] + (($top - [$core yMin]) / $row_height) * $row_height}]
if {$partial < $top} {
  foreach entry $macros {
    set box [[lindex $entry 1] getBBox]
    set halo [ord::microns_to_dbu $halo_x]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] $partial \
      [expr {[$box xMax] + $halo}] [expr {$partial + $row_height}]
  }
}

check_macros
