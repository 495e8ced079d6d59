proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail_now {message} {
  puts "handoff_compare: $message"
  puts "HANDOFF COMPARE FAIL"
  exit 1
}

set root [file normalize [file join [file dirname [info script]] ..]]
set handoff [file normalize [setting HANDOFF_DIR build/handoff]]
set work [file normalize [setting HANDOFF_COMPARE_WORK build/handoff_compare]]
set step [setting HANDOFF_COMPARE_STEP compare]
set named_ports [setting HANDOFF_COMPARE_PORTS \
  {in_data[0] in_valid in_ready out_data[0] out_ready axi_wdata[0] axi_rdata[0]}]
file mkdir $work

# results of a session are written whole or not at all, so that a session
# that dies leaves no file that the compare step could take for a result
proc write_result {path lines} {
  set stream [open $path.part w]
  foreach line $lines { puts $stream $line }
  puts $stream end
  close $stream
  file rename -force $path.part $path
}

proc read_result {path} {
  if {![file readable $path]} { fail_now "$path is missing, so its session did not run or did not finish" }
  set stream [open $path]
  set lines [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  if {[lindex $lines end] ne "end"} { fail_now "$path is cut short" }
  return [lrange $lines 0 end-1]
}

# database facts
if {$step eq "database"} {
  set odb [setting HANDOFF_COMPARE_ODB ""]
  if {$odb eq "" || ![file readable $odb]} { fail_now "no readable database in HANDOFF_COMPARE_ODB" }
  read_db $odb
  set block [ord::get_db_block]
  set lines {}
  foreach bterm [$block getBTerms] {
    lappend lines [list port [$bterm getName] [string tolower [$bterm getIoType]] [$bterm getSigType]]
  }

  set die [$block getDieArea]
  set core [$block getCoreArea]
  lappend lines [list die {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]]
  lappend lines [list core {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }]]

  source [file join $root flow columns.tcl]
  for {set column 0} {$column < 8} {incr column} {
    lappend lines [list column $column {*}[column_span $column]]
  }
  lappend lines [list control {*}[control_span]]

  set used [dict create]
  set masters [dict create]
  foreach inst [$block getInsts] { dict set masters [[$inst getMaster] getName] [$inst getMaster] }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL"} { dict set used [[$box getTechLayer] getName] 1 }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL"} { dict set used [[$box getTechLayer] getName] 1 }
    }
  }
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $decoder begin $wire
      while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} { dict set used [$layer getName] 1 }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} { dict set used [[$sbox getTechLayer] getName] 1 }
      }
    }
  }
  foreach name [dict keys $used] {
    set layer [[ord::get_db_tech] findLayer $name]
    if {[$layer getType] eq "ROUTING"} { lappend lines [list layer $name [$layer getRoutingLevel]] }
  }
  write_result [file join $work database.txt] $lines
  puts "handoff_compare: database facts of $odb written to $work/database.txt"
  exit 0
}

# timing of one corner, in an ORFS session that has read only its libraries
if {$step eq "timing"} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  set corner $::env(CORNERS)
  set conditions [setting HANDOFF_COMPARE_CONDITIONS signoff]
  set sdc [setting HANDOFF_COMPARE_SDC [file join $root constraints rdu_func.sdc]]
  set odb [setting HANDOFF_COMPARE_ODB ""]
  set spef [file join $handoff rdu_$corner.spef]
  foreach input [list $odb $spef $sdc] {
    if {$input eq "" || ![file readable $input]} { fail_now "timing $corner $conditions: cannot read '$input'" }
  }
  set result [file join $work timing_${corner}_$conditions.txt]
  file delete $result

  read_db $odb
  read_spef -corner $corner $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef -corner $corner $spef

  # each figure is formed as write_timing_model forms it, from the data delay
  # after the port, the capture clock delay and the library check, without
  # uncertainty, so that it counts from the edge at the block's clock pin, and
  # a constraint is the worst over the port's endpoints
  set lines {}
  foreach name $named_ports {
    set port [get_ports -quiet $name]
    if {$port eq ""} { fail_now "timing $corner: no port $name in the database" }
    if {[get_property $port direction] ne "input"} continue
    foreach {kind delay} {setup max hold min} {
      set worst ""
      foreach path [find_timing_paths -from $port -path_delay $delay -group_path_count 100000] {
        if {!([$path is_check] || [$path is_gated_clock])} continue
        set points [get_property $path points]
        set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set capture [expr {[$path target_clk_delay] * 1e12}]
        set check [expr {[$path margin] * 1e12}]
        set figure [expr {$kind eq "setup" ? $data - $capture + $check : $capture - $data + $check}]
        if {$worst eq "" || $figure > [lindex $worst 0]} {
          set worst [list $figure [get_name [get_property $path endpoint_clock]] [get_full_name [get_property $path endpoint]]]
        }
      }
      if {$worst eq ""} { fail_now "timing $corner: no $kind check from $name" }
      lassign $worst figure clock endpoint
      lappend lines [list figure $name $kind $clock [format %.2f $figure] $endpoint]
    }
  }

  # latest and earliest clock to output at every output
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
    set timed 0
    foreach {kind delay} {clock_to_output max clock_to_output_early min} {
      set path [lindex [find_timing_paths -to $port -path_delay $delay] 0]
      if {$path eq "" || ![$path is_output_delay]} continue
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [[$path path] tag] -> clock mark]} {
        fail_now "timing $corner: cannot read the launch edge of the path to $name"
      }
      set edge [expr {[[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]] * 1e12}]
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      lappend lines [list figure $name $kind $clock [format %.2f [expr {$arrival - $edge}]] \
        [get_full_name [get_property $path startpoint]]]
      incr timed
    }
    if {$timed == 0} {
      lappend lines [list untimed $name]
    } elseif {$timed == 1} {
      fail_now "timing $corner: $name has a path of one kind only"
    }
    lappend lines [list load $name [format %.3f $load]]
  }
  write_result $result $lines
  puts "handoff_compare: $corner timing under $conditions conditions written to $result"
  exit 0
}

if {$step ne "compare"} { fail_now "unknown step '$step'" }

set errors {}
proc error_line {message} { lappend ::errors $message }

proc read_text {path} {
  if {![file readable $path]} { fail_now "cannot read $path" }
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# netlist ports
set netlist_ports [dict create]
set in_module 0
foreach line [split [read_text [file join $handoff rdu.v]] "\n"] {
  if {[regexp {^\s*module\s+rdu\s*\(} $line]} { set in_module 1; continue }
  if {!$in_module} continue
  if {[regexp {^\s*endmodule} $line]} break
  if {[regexp {^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);} $line -> direction high low names]} {
    foreach name [split [string map {" " ""} $names] ,] {
      if {$high eq ""} {
        dict set netlist_ports $name $direction
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          dict set netlist_ports "$name\[$bit\]" $direction
        }
      }
    }
  }
}
if {!$in_module} { fail_now "rdu.v holds no module rdu" }

# lef pins and obstructions
set lef_ports [dict create]
set lef_pins [dict create]
set obstructions [dict create]
set die_width ""
set section ""
set layer ""
foreach line [split [read_text [file join $handoff rdu.lef]] "\n"] {
  set line [string trim $line]
  if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
    set section [expr {$macro eq "rdu" ? "macro" : "other"}]
  } elseif {$section eq "other"} {
    continue
  } elseif {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> die_width die_height]} {
  } elseif {[regexp {^PIN\s+(\S+)} $line -> pin]} {
    set section pin
    dict set lef_pins $pin [dict create direction "" use SIGNAL shapes {}]
  } elseif {$section eq "pin" && [regexp {^END\s+(\S+)} $line -> name] && $name eq $pin} {
    set section macro
  } elseif {$section eq "pin" && [regexp {^DIRECTION\s+(\S+)} $line -> direction]} {
    dict set lef_pins $pin direction [string tolower $direction]
  } elseif {$section eq "pin" && [regexp {^USE\s+(\S+)} $line -> use]} {
    dict set lef_pins $pin use $use
  } elseif {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$section eq "pin" && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    dict with lef_pins $pin { lappend shapes [list $layer $x0 $y0 $x1 $y1] }
  } elseif {$line eq "OBS"} {
    set section obs
  } elseif {$section eq "obs" && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
  } elseif {$section eq "obs" && $line eq "END"} {
    set section macro
  }
}
if {$die_width eq ""} { fail_now "rdu.lef has no MACRO rdu with a SIZE" }
dict for {pin fields} $lef_pins {
  if {[dict get $fields use] ni {POWER GROUND}} { dict set lef_ports $pin [dict get $fields direction] }
}

# liberty pins and their timing, one view a corner
proc read_liberty_view {path} {
  set pins [dict create]
  set pin ""
  set group ""
  set table ""
  set depth 0
  foreach line [split [read_text $path] "\n"] {
    set line [string trim $line]
    if {[regexp {^(pin|pg_pin)\s*\(\s*"?([^")]+)"?\s*\)} $line -> kind name]} {
      set pin $name
      set pin_depth $depth
      dict set pins $pin [dict create kind $kind direction "" arcs {}]
    } elseif {$pin ne "" && $group eq "" && [regexp {^direction\s*:\s*(\w+)} $line -> direction]} {
      dict set pins $pin direction $direction
    } elseif {$pin ne "" && [regexp {^timing\s*\(\s*\)} $line]} {
      set group [dict create related "" type "" values {}]
      set group_depth $depth
    } elseif {$group ne "" && [regexp {^related_pin\s*:\s*"?([^";]+)"?} $line -> related]} {
      dict set group related $related
    } elseif {$group ne "" && [regexp {^timing_type\s*:\s*(\w+)} $line -> type]} {
      dict set group type $type
    } elseif {$group ne "" && [regexp {^(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(} $line -> table]} {
      set index {}
    } elseif {$table ne "" && [regexp {^index_1\s*\(\s*"([^"]*)"} $line -> numbers]} {
      set index [split [string map {" " ""} $numbers] ,]
    } elseif {$table ne "" && [regexp {^values\s*\(\s*"([^"]*)"} $line -> numbers]} {
      dict set group values [linsert [dict get $group values] end [list $table $index [split [string map {" " ""} $numbers] ,]]]
      set table ""
    }
    incr depth [expr {[string length $line] - [string length [string map {"\{" ""} $line]]}]
    incr depth [expr {[string length [string map {"\}" ""} $line]] - [string length $line]}]
    if {$group ne "" && $depth <= $group_depth} {
      dict set pins $pin arcs [linsert [dict get $pins $pin arcs] end $group]
      set group ""
    }
    if {$pin ne "" && $depth <= $pin_depth} { set pin "" }
  }
  if {$depth != 0} { fail_now "$path: braces do not balance" }
  return $pins
}

set libraries {}
foreach corner {slow fast} {
  foreach {library stem} [list $corner rdu_$corner ${corner}_early rdu_${corner}_early] {
    set liberty($library) [read_liberty_view [file join $handoff $stem.lib]]
    if {[dict size $liberty($library)] == 0} { fail_now "$stem.lib holds no pins" }
    lappend libraries $library
  }
}

# database ports and layout facts
set database_ports [dict create]
set used_layers {}
foreach line [read_result [file join $work database.txt]] {
  switch -- [lindex $line 0] {
    port {
      lassign $line - name direction type
      if {$type ni {POWER GROUND}} { dict set database_ports $name $direction }
    }
    column { lassign $line - column left right; set column_span($column) [list $left $right] }
    control { lassign $line - control_left control_right }
    die { lassign $line - - - database_width database_height }
    layer { lappend used_layers [lindex $line 1] }
  }
}

# port lists
set views [list netlist $netlist_ports lef $lef_ports database $database_ports]
set supplies [dict keys [dict filter $lef_pins script {pin fields} { expr {[dict get $fields use] in {POWER GROUND}} }]]
foreach library $libraries {
  set ports [dict create]
  dict for {pin fields} $liberty($library) {
    if {[dict get $fields kind] ne "pin"} continue
    if {$pin in $supplies} {
      error_line "$pin is a signal pin ([dict get $fields direction]) in rdu_$library.lib and a supply pin in rdu.lef"
      continue
    }
    dict set ports $pin [dict get $fields direction]
  }
  lappend views liberty_$library $ports
}
set reference [dict get $views netlist]
puts "port lists:"
foreach {view ports} $views {
  set missing [lmap name [dict keys $reference] { expr {[dict exists $ports $name] ? [continue] : $name} }]
  set extra [lmap name [dict keys $ports] { expr {[dict exists $reference $name] ? [continue] : $name} }]
  set turned [lmap name [dict keys $ports] {
    expr {[dict exists $reference $name] && [dict get $reference $name] ne [dict get $ports $name] ? $name : [continue]}
  }]
  puts [format "  %-18s %5d ports, %d missing, %d extra, %d with another direction" \
    $view [dict size $ports] [llength $missing] [llength $extra] [llength $turned]]
  foreach name [lrange $missing 0 9] { error_line "$name is in the netlist and not in $view" }
  foreach name [lrange $extra 0 9] { error_line "$name is in $view and not in the netlist" }
  foreach name [lrange $turned 0 9] {
    error_line "$name is [dict get $ports $name] in $view and [dict get $reference $name] in the netlist"
  }
  if {[llength $missing] + [llength $extra] + [llength $turned] > 30} { error_line "$view: more port errors than listed" }
}
if {[dict size $reference] == 0} { error_line "the netlist declares no ports" }

# pin map, with the pin layers that the flow's placement sets
set place_settings [read_text [file join $root flow place.mk]]
foreach {axis variable} {horizontal IO_PLACER_H vertical IO_PLACER_V} {
  if {![regexp "export\\s+$variable\\s*\\??=\\s*(\\S+)" $place_settings -> pin_layer($axis)]} {
    fail_now "flow/place.mk does not set $variable"
  }
}
if {abs($die_width - $database_width) > 0.001 || abs($die_height - $database_height) > 0.001} {
  error_line "rdu.lef is $die_width x $die_height um and the database $database_width x $database_height um"
}
set placed 0
dict for {pin fields} $lef_pins {
  set use [dict get $fields use]
  set shapes [dict get $fields shapes]
  if {[llength $shapes] == 0} { error_line "$pin has no shape in rdu.lef"; continue }
  if {$use in {POWER GROUND}} {
    foreach shape $shapes {
      if {[lindex $shape 0] ne "M9"} { error_line "supply pin $pin has a shape on [lindex $shape 0]" }
    }
    continue
  }
  if {[string match in_* $pin]} {
    set edge north
  } elseif {[string match out_* $pin]} {
    set edge south
  } elseif {[regexp {^(axi_.*|clk|clk_axi|rst_n|rst_axi_n|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$} $pin]} {
    set edge west
  } else {
    error_line "$pin belongs to no group of the pin map"
    continue
  }
  set layer $pin_layer([expr {$edge eq "west" ? "horizontal" : "vertical"}])
  lassign [lindex $shapes 0] - x0 y0 x1 y1
  set sides {}
  if {$y1 >= $die_height - 0.001} { lappend sides north }
  if {$y0 <= 0.001} { lappend sides south }
  if {$x0 <= 0.001} { lappend sides west }
  if {$x1 >= $die_width - 0.001} { lappend sides east }
  if {$edge ni $sides} { error_line "$pin is on the [join [expr {$sides eq {} ? {inside} : $sides}] /] side, planned $edge" }
  foreach shape $shapes {
    if {[lindex $shape 0] ne $layer} { error_line "$pin is on [lindex $shape 0], planned $layer" }
  }
  set centre [expr {($x0 + $x1) / 2.0}]
  if {[regexp {^(?:in|out)_data\[(\d+)\]$} $pin -> bit]} {
    lassign $column_span([expr {$bit / 64}]) left right
    if {$centre < $left || $centre > $right} {
      error_line [format "%s at x %.3f um is outside column %d (%.3f to %.3f um)" $pin $centre [expr {$bit / 64}] $left $right]
    }
  } elseif {[regexp {^(in|out)_(header\[\d+\]|valid|ready)$} $pin]} {
    if {$centre < $control_left || $centre > $control_right} {
      error_line [format "%s at x %.3f um is outside the control band (%.3f to %.3f um)" $pin $centre $control_left $control_right]
    }
  }
  incr placed
}
foreach supply {VDD VSS} {
  if {![dict exists $lef_pins $supply] || [dict get $lef_pins $supply use] ni {POWER GROUND}} {
    error_line "rdu.lef has no supply pin $supply"
  }
}
puts "pin map: $placed signal pins checked, north and south on $pin_layer(vertical), west on $pin_layer(horizontal), supplies on M9"

# obstructions
if {[llength $used_layers] == 0} { error_line "the database reports no layer in use" }
set covered {}
foreach layer [lsort -dictionary $used_layers] {
  if {![dict exists $obstructions $layer]} {
    error_line "the block uses $layer and rdu.lef has no obstruction on it"
    continue
  }
  set area 0.0
  foreach box [dict get $obstructions $layer] {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  lappend covered [format "%s %.0f%%" $layer [expr {100.0 * $area / ($die_width * $die_height)}]]
}
puts "obstructions on the layers in use (area as a share of the die): [join $covered {, }]"

# clock to output at the port load of the constraints, the latest of rise and
# fall in the late view and the earliest in the early view
proc table_at {index values load} {
  if {[llength $index] == 0} { return [lindex $values 0] }
  set last [expr {[llength $index] - 1}]
  set i 0
  while {$i < $last - 1 && $load > [lindex $index [expr {$i + 1}]]} { incr i }
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc liberty_figure {pins port kind load} {
  set type [dict get {setup setup_rising hold hold_rising clock_to_output rising_edge clock_to_output_early rising_edge} $kind]
  set found {}
  if {![dict exists $pins $port]} { return {} }
  foreach arc [dict get $pins $port arcs] {
    if {[dict get $arc type] ne $type} continue
    foreach value [dict get $arc values] {
      lassign $value table index numbers
      lappend found [list [table_at $index $numbers $load] [dict get $arc related]]
    }
  }
  if {[llength $found] == 0} { return {} }
  set order [expr {$kind eq "clock_to_output_early" ? "-increasing" : "-decreasing"}]
  return [lindex [lsort -real $order -index 0 $found] 0]
}

# both views of a corner carry the same constraints
foreach corner {slow fast} {
  dict for {pin fields} $liberty($corner) {
    set constraints [lmap arc [dict get $fields arcs] { expr {[dict get $arc type] in {setup_rising hold_rising} ? $arc : [continue]} }]
    set early_arcs [expr {[dict exists $liberty(${corner}_early) $pin] ? [dict get $liberty(${corner}_early) $pin arcs] : {}}]
    set early_constraints [lmap arc $early_arcs { expr {[dict get $arc type] in {setup_rising hold_rising} ? $arc : [continue]} }]
    if {$constraints ne $early_constraints} { error_line "$pin has other constraints in rdu_${corner}_early.lib than in rdu_$corner.lib" }
  }
}

# The views are compared with the block's own timing under the conditions
# they are written for: the same database, parasitics, libraries and
# rdu_func.sdc with its derates, but without set_driving_cell, because the
# views see ideal edges at the pins. The constraints carry the derates. The
# clock-to-output arcs carry none and are scaled here by the figures that the
# integration notes give chip timing for them. What remains is the views'
# rounding and the linear interpolation of the output tables between their
# loads, well under 1 ps. The tolerance of 3 ps allows for those. It is below
# the smallest gap between the earliest and latest clock-to-output of any
# output in run p11 (5.4 ps, at FF), so a late arc in the early view fails,
# and below the derates' share of any constraint (10.7 ps or more).
set tolerance 3.0
set library_of {setup {} hold _early clock_to_output {} clock_to_output_early _early}
set derate {setup 1.0 hold 1.0 clock_to_output 1.05 clock_to_output_early 0.95}
foreach corner {slow fast} {
  foreach conditions {signoff view} {
    foreach line [read_result [file join $work timing_${corner}_$conditions.txt]] {
      switch -- [lindex $line 0] {
        figure {
          lassign $line - port kind clock value point
          set block($corner,$conditions,$port,$kind) [list $value $clock $point]
        }
        untimed { set untimed($corner,$conditions,[lindex $line 1]) 1 }
        load { set load($corner,$conditions,[lindex $line 1]) [lindex $line 2] }
        default { fail_now "timing_${corner}_$conditions.txt: cannot read '$line'" }
      }
    }
  }
}

# a view's figure, after the derate that chip timing applies to it
proc view_figure {corner port kind} {
  set library $corner[dict get $::library_of $kind]
  set port_load [expr {[info exists ::load($corner,view,$port)] ? $::load($corner,view,$port) : 0.0}]
  set figure [liberty_figure $::liberty($library) $port $kind $port_load]
  if {$figure eq ""} { return {} }
  return [list [expr {[lindex $figure 0] * [dict get $::derate $kind]}] [lindex $figure 1] rdu_$library.lib]
}

puts ""
puts "port timing in ps, at the clock pin, without uncertainty (liberty: the view after the derate of chip timing,"
puts "view: the block under the view's conditions, signoff: the block under rdu_func.sdc)"
puts [format "%-13s %-6s %-22s %-8s %9s %9s %9s %7s %9s  %s" port corner figure clock liberty view signoff "view-lib" "signoff-lib" result]
foreach port $named_ports {
  foreach corner {slow fast} {
    set direction [expr {[dict exists $netlist_ports $port] ? [dict get $netlist_ports $port] : "missing"}]
    set kinds [expr {$direction eq "output" ? {clock_to_output clock_to_output_early} : {setup hold}}]
    foreach kind $kinds {
      foreach conditions {signoff view} {
        if {![info exists block($corner,$conditions,$port,$kind)]} {
          fail_now "timing_${corner}_$conditions.txt has no $kind figure for $port"
        }
      }
      lassign $block($corner,view,$port,$kind) view_value clock
      set signoff_value [lindex $block($corner,signoff,$port,$kind) 0]
      set figure [view_figure $corner $port $kind]
      if {$figure eq ""} {
        error_line "rdu_$corner[dict get $library_of $kind].lib has no $kind arc at $port"
        puts [format "%-13s %-6s %-22s %-8s %9s %9.1f %9.1f %7s %9s  %s" $port $corner $kind $clock - $view_value $signoff_value - - FAIL]
        continue
      }
      lassign $figure liberty_value related file
      set result pass
      if {$related ne $clock} {
        set result FAIL
        error_line "$port $kind at $corner: $file relates it to $related, the block to $clock"
      }
      if {abs($view_value - $liberty_value) > $tolerance} {
        set result FAIL
        error_line [format "%s %s at %s: %s %.1f ps, the block %.1f ps, %.1f ps apart (tolerance %.0f ps)" \
          $port $kind $corner $file $liberty_value $view_value [expr {$view_value - $liberty_value}] $tolerance]
      }
      puts [format "%-13s %-6s %-22s %-8s %9.1f %9.1f %9.1f %7.1f %9.1f  %s" $port $corner $kind $clock \
        $liberty_value $view_value $signoff_value [expr {$view_value - $liberty_value}] \
        [expr {$signoff_value - $liberty_value}] $result]
    }
  }
}

# every output
puts ""
puts "clock to output at every output, the block under the view's conditions against the view after its derate"
puts [format "%-6s %-22s %6s %8s %10s  %-16s %s" corner figure ports untimed worst port result]
foreach corner {slow fast} {
  foreach kind {clock_to_output clock_to_output_early} {
    set checked 0
    set constant 0
    set failed 0
    set worst {0.0 -}
    dict for {port direction} $netlist_ports {
      if {$direction ne "output"} continue
      set figure [view_figure $corner $port $kind]
      if {[info exists untimed($corner,view,$port)]} {
        incr constant
        if {$figure ne ""} {
          incr failed
          error_line "$port is untimed in the block and has a $kind arc in [lindex $figure 2]"
        }
        continue
      }
      if {![info exists block($corner,view,$port,$kind)]} {
        fail_now "timing_${corner}_view.txt has no $kind figure for $port"
      }
      incr checked
      lassign $block($corner,view,$port,$kind) view_value clock
      if {$figure eq ""} {
        incr failed
        error_line "rdu_$corner[dict get $library_of $kind].lib has no $kind arc at $port"
        continue
      }
      lassign $figure liberty_value related file
      set difference [expr {$view_value - $liberty_value}]
      if {abs($difference) > abs([lindex $worst 0])} { set worst [list $difference $port] }
      if {$related ne $clock || abs($difference) > $tolerance} {
        incr failed
        if {$failed <= 10} {
          error_line [format "%s %s at %s: %s %.1f ps (%s), the block %.1f ps (%s), %.1f ps apart (tolerance %.0f ps)" \
            $port $kind $corner $file $liberty_value $related $view_value $clock $difference $tolerance]
        }
      }
    }
    if {$failed > 10} { error_line "$kind at $corner: [expr {$failed - 10}] more outputs fail" }
    if {$checked == 0} { error_line "$kind at $corner: no output is timed" }
    puts [format "%-6s %-22s %6d %8d %10.2f  %-16s %s" $corner $kind $checked $constant {*}$worst \
      [expr {$failed > 0 ? "FAIL" : "pass"}]]
  }
}

puts ""
if {[llength $errors] > 0} {
  foreach line $errors { puts "  $line" }
  puts "HANDOFF COMPARE FAIL"
  exit 1
}
puts "HANDOFF COMPARE PASS"
exit 0
