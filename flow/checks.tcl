source $::env(RDU_FLOW)/columns.tcl

proc check_constraints {} {
  sta::redirect_string_begin
  set failed [catch { read_sdc $::env(RDU_SDC) } message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    utl::error FLW 910 "$::env(RDU_SDC) does not read: $message"
  }
  set misses [regexp -all -inline -line {^.*not found.*$} $log]
  if {[llength $misses]} {
    utl::error FLW 911 "[llength $misses] queries in $::env(RDU_SDC) match nothing"
  }

  sta::redirect_string_begin
  set clean [check_setup -verbose]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {!$clean} {
    utl::error FLW 912 "check_setup reports unconstrained or unclocked timing"
  }
  puts "constraints: every query matches and check_setup is clean"
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ne "R0"} {
      lappend faults "$name is in [$inst getOrient], not R0"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {([$box yMin] - [$core yMin]) % $row_height} {
      lappend faults "$name does not start on a row boundary"
    }
    if {[regexp {column_([0-9]+)} $name -> column]} {
      lassign [column_span $column] left right
      if {[ord::dbu_to_microns [$box xMin]] < $left || [ord::dbu_to_microns [$box xMax]] > $right} {
        lappend faults "$name leaves column $column"
      }
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} {
    lappend faults "the design holds no macro"
  }
  if {[llength $faults]} {
    foreach fault $faults { puts "macro placement: $fault" }
    utl::error FLW 920 "[llength $faults] macro placement faults"
  }
  puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

proc check_supplies {{floorplanning 0}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 20} { puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        incr open
      }
    }
  }
  if {$open} {
    utl::error FLW 930 "$open supply pins are unconnected"
  }

  set options [expr {$floorplanning ? "-floorplanning" : ""}]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch { check_power_grid -net [$net getName] {*}$options } message]} {
      utl::error FLW 931 "[$net getName] fails check_power_grid: $message"
    }
  }
  puts "supplies: every supply pin is connected and the grid is whole"
}
