# the strip holds eight data columns, four on each side of the control
# block at the middle, and column k carries bits 64k+63:64k
set ::control_width 59.4

proc column_span {column} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set left [ord::dbu_to_microns [$core xMin]]
  set right [ord::dbu_to_microns [$core xMax]]
  set width [expr {($right - $left - $::control_width) / 8.0}]
  set x [expr {$left + $column * $width}]
  if {$column >= 4} {
    set x [expr {$x + $::control_width}]
  }
  return [list $x [expr {$x + $width}]]
}

proc control_span {} {
  return [list [lindex [column_span 3] 1] [lindex [column_span 4] 0]]
}
