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

# the signal pins are 24 nm squares on m4 at the west edge, reached along
# an m4 track or by a via to an m5 track. Off both grids the router could
# not reach them cleanly, so the origin is moved until the pin centres sit
# on the m4 tracks in y and on the m5 tracks in x.
set pin_layer ""
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set pin_layer [[$box getTechLayer] getName]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  break
}
set tech [[ord::get_db] getTech]
set across_layer [$tech findRoutingLayer [expr {[[$tech findLayer $pin_layer] getRoutingLevel] + 1}]]
set tracks_y [[$block findTrackGrid [$tech findLayer $pin_layer]] getGridY]
set tracks_x [[$block findTrackGrid $across_layer] getGridX]
proc on_track {tracks position} {
  return [expr {[lsearch -exact -integer -sorted $tracks $position] >= 0}]
}

set rows_below [expr {round((double([$core dy] - $macro_height) / 2) / $row_height)}]
set y ""
for {set step 0} {$step < 16 && $y eq ""} {incr step} {
  foreach rows [list [expr {$rows_below - $step}] [expr {$rows_below + $step}]] {
    set candidate [expr {[$core yMin] + $rows * $row_height}]
    if {[on_track $tracks_y [expr {$candidate + $pin_y}]]} {
      set y $candidate
      break
    }
  }
}
if {$y eq ""} {
  utl::error FLW 903 "no row boundary puts the $pin_layer pins of [$master getName] on their tracks"
}

foreach entry $macros {
  lassign $entry column inst
  set right [ord::microns_to_dbu [lindex [column_span $column] 1]]
  set x [expr {$right - [ord::microns_to_dbu $halo_x] - $macro_width}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set limit [expr {$x - 16 * $site_width}]
  while {![on_track $tracks_x [expr {$x + $pin_x}]]} {
    set x [expr {$x - $site_width}]
    if {$x < $limit} {
      utl::error FLW 904 "no site near the east end of column $column puts the pins of [$inst getName] on [$across_layer getName] tracks"
    }
  }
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
