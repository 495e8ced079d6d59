set failures {}

proc report {item ok text} {
  global failures
  if {$ok} {
    puts "  ok       $item: $text"
  } else {
    puts "  not met  $item: $text"
    lappend failures $item
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

foreach name {CHECK_ODB CHECK_FLOORPLAN_STAGE_ODB CHECK_FLOW_CONFIG CHECK_CONTROL_UM CHECK_RESET_SYNC CHECK_SCAN_REQUIRED} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    puts "FAIL check_floorplan: $name is not set"
    exit 2
  }
}
if {$::env(CHECK_SCAN_REQUIRED) != "0" && $::env(CHECK_SCAN_REQUIRED) != "1"} {
  puts "FAIL check_floorplan: CHECK_SCAN_REQUIRED is '$::env(CHECK_SCAN_REQUIRED)', not 0 or 1"
  exit 2
}
if {![file readable $::env(CHECK_ODB)]} {
  puts "FAIL check_floorplan: cannot read $::env(CHECK_ODB)"
  exit 2
}
read_db $::env(CHECK_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
if {$block == "NULL"} {
  puts "FAIL check_floorplan: $::env(CHECK_ODB) holds no block"
  exit 2
}
set tech [$db getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "database: $::env(CHECK_ODB)"

# utilization
proc areas {block} {
  set figures [dict create cells 0.0 taps 0.0 macros 0.0 placed 0 unplaced 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set type [$master getType]
    if {[$master isBlock]} {
      dict set figures macros [expr {[dict get $figures macros] + $area}]
    } elseif {$type == "CORE_SPACER"} {
      continue
    } elseif {$type == "CORE_WELLTAP" || [string match ENDCAP* $type]} {
      dict set figures taps [expr {[dict get $figures taps] + $area}]
    } else {
      dict set figures cells [expr {[dict get $figures cells] + $area}]
      if {$type == "CORE"} {
        dict incr figures [expr {[$inst isPlaced] ? "placed" : "unplaced"}]
      }
    }
  }
  set core [$block getCoreArea]
  dict set figures utilization [expr {100.0 * ([dict get $figures cells] + [dict get $figures taps] +
    [dict get $figures macros]) / (double([$core dx]) * [$core dy])}]
  return $figures
}

set figures [areas $block]
if {[dict get $figures placed] + [dict get $figures unplaced] == 0} {
  puts "FAIL check_floorplan: the database holds no standard cells"
  exit 1
}
if {[dict get $figures unplaced] == 0} {
  set stage "placed, cell area after placement"
} elseif {[dict get $figures placed] == 0} {
  set stage "floorplan, synthesized cell area"
} else {
  set stage "partly placed, [dict get $figures unplaced] cells unplaced"
}
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "core %.2f x %.2f um, cells %.0f um2, taps %.0f um2, macros %.0f um2" \
  [um [$core dx]] [um [$core dy]] [expr {[dict get $figures cells] / $dbu2}] \
  [expr {[dict get $figures taps] / $dbu2}] [expr {[dict get $figures macros] / $dbu2}]]
set utilization [dict get $figures utilization]

# the stage from the database: routed signal wires, or the tree's buffers
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] == "POWER" || [$net getSigType] == "GROUND" || [$net isSpecial]} { continue }
  if {[$net getWire] != "NULL"} {
    set routed 1
    break
  }
}
set tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree 1
    break
  }
}

# the tree, the hold repair and routing may add at most two points
if {$routed || $tree} {
  set built [expr {$routed ? "after routing" : "after the clock tree"}]
  report utilization [expr {$utilization <= 54.0}] \
    [format "%.1f%% %s, planned 52%% at placement, allowed at most 54%%" $utilization $built]
} elseif {[dict get $figures unplaced] == 0} {
  # the outline was fixed at rtl freeze from the synthesized area at 52%, and
  # sizing and buffering during placement move the placed figure by a few
  # points (49.6% in run p8), so it may lie 3 points either side
  report utilization [expr {$utilization >= 49.0 && $utilization <= 55.0}] \
    [format "%.1f%% at placement, planned 52%%, allowed 49 to 55%%" $utilization]
} else {
  report utilization [expr {$utilization >= 45.0 && $utilization <= 60.0}] \
    [format "%.1f%% (%s), planned 52%%, allowed 45 to 60%%" $utilization $stage]
}

# the floorplan figure is reported beside the placed one and not judged
set floorplan_file $::env(CHECK_FLOORPLAN_STAGE_ODB)
if {[file normalize $floorplan_file] != [file normalize $::env(CHECK_ODB)]} {
  if {[file readable $floorplan_file]} {
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $floorplan_file
    set floorplan_figures [areas [[$floorplan_db getChip] getBlock]]
    puts [format "           %.1f%% at the floorplan, from the synthesized cell area in %s" \
      [dict get $floorplan_figures utilization] $floorplan_file]
  } else {
    puts "           the floorplan figure is not reported, as $floorplan_file cannot be read"
  }
}

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
report aspect [expr {$aspect >= 4.5 && $aspect <= 5.5}] \
  [format "die %.2f x %.2f um, aspect %.2f, planned 5.00 within 10%%" [um [$die dx]] [um [$die dy]] $aspect]

# columns
set control [expr {round($::env(CHECK_CONTROL_UM) * [$block getDbUnitsPerMicron])}]
set column [expr {([$core dx] - $control) / 8}]
set control_low [expr {[$core xMin] + 4 * $column}]
set control_high [expr {$control_low + $control}]
for {set k 0} {$k < 8} {incr k} {
  set column_low($k) [expr {[$core xMin] + $k * $column + ($k < 4 ? 0 : $control)}]
  set column_high($k) [expr {$column_low($k) + $column}]
}
set column_low(0) [$die xMin]
set column_high(7) [$die xMax]
report columns [expr {[um $column] >= 27.0 && [um $column] <= 33.0 && $::env(CHECK_CONTROL_UM) >= 50.0 &&
  $::env(CHECK_CONTROL_UM) <= 60.0}] [format "%.2f um of control in the middle leaves columns of %.2f um,\
  planned 50 to 60 um and about 30 um" $::env(CHECK_CONTROL_UM) [um $column]]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set buffers {}
foreach inst $macros {
  if {[[$inst getMaster] getName] == "fakeregfile_128x64"} {
    lappend buffers $inst
  } else {
    report macros 0 "[$inst getName] is a [[$inst getMaster] getName], which the plan does not hold"
  }
}
report macros [expr {[llength $buffers] == 8}] "[llength $buffers] fakeregfile_128x64 macros, planned 8"

set row [lindex [$block getRows] 0]
if {$row == ""} {
  puts "FAIL check_floorplan: the database holds no rows"
  exit 1
}
set row_origin [[$row getBBox] yMin]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]

# sites that a cell may take, to measure the keep-out that rows, blockages and halos leave
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax]]
}
set blocked {}
set blockage_count 0
set halo_count 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { continue }
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr blockage_count
}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo == "NULL"} {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    incr halo_count
  }
}

proc placeable {x row_y} {
  global row_spans blocked site_width row_height
  if {![info exists row_spans($row_y)]} { return 0 }
  set in_row 0
  foreach span $row_spans($row_y) {
    if {$x >= [lindex $span 0] && $x + $site_width <= [lindex $span 1]} { set in_row 1 }
  }
  if {!$in_row} { return 0 }
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $site_width > $x0 && $row_y < $y1 && $row_y + $row_height > $y0} { return 0 }
  }
  return 1
}

proc row_below {y} {
  global row_origin row_height
  return [expr {$row_origin + (($y - $row_origin) / $row_height) * $row_height}]
}

# smallest gap between a macro side and a free site, up to a limit or the core edge
proc keepout {box side limit} {
  global site_width row_height core
  set edge [dict get [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] $side]
  set smallest [expr {min($limit, $edge)}]
  if {$side == "west" || $side == "east"} {
    for {set y [row_below [$box yMin]]} {$y < [$box yMax]} {incr y $row_height} {
      for {set gap 0} {$gap < $smallest} {incr gap $site_width} {
        set x [expr {$side == "west" ? [$box xMin] - $gap - $site_width : [$box xMax] + $gap}]
        if {[placeable $x $y]} { set smallest $gap }
      }
    }
  } else {
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x [expr {20 * $site_width}]} {
      for {set step 0} {$step * $row_height < $smallest + $row_height} {incr step} {
        if {$side == "south"} {
          set y [expr {[row_below [expr {[$box yMin] - 1}]] - $step * $row_height}]
          set gap [expr {[$box yMin] - $y - $row_height}]
        } else {
          set y [expr {[row_below [$box yMax]] + $step * $row_height}]
          set gap [expr {$y - [$box yMax]}]
        }
        if {$gap < $smallest && [placeable $x $y]} { set smallest $gap }
      }
    }
  }
  if {$smallest == $edge} { return [list $smallest edge] }
  if {$smallest >= $limit} { return [list $smallest over] }
  return [list $smallest site]
}

set macro_y {}
foreach inst $buffers {
  set name [$inst getName]
  set box [$inst getBBox]
  report "macro $name" [expr {[$inst getOrient] == "R0"}] "orientation [$inst getOrient]"
  report "macro $name" [$inst isPlaced] "status [$inst getPlacementStatus]"
  report "macro $name" [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    [format "at (%.3f, %.3f) to (%.3f, %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  report "macro $name" [expr {([$box yMin] - $row_origin) % $row_height == 0}] \
    [format "south edge %.3f rows above the first row" [expr {double([$box yMin] - $row_origin) / $row_height}]]
  lappend macro_y [$box yMin]

  if {![regexp {col\w*?[_\[](\d+)} $name -> index] || $index > 7} {
    report "macro $name" 0 "its name gives no column index"
  } else {
    set found -1
    for {set k 0} {$k < 8} {incr k} {
      if {[$box xMin] >= $column_low($k) && [$box xMax] <= $column_high($k)} { set found $k }
    }
    report "macro $name" [expr {$found == $index}] \
      [expr {$found < 0 ? "lies in no single column" : "lies in column $found, its name gives column $index"}]
  }

  set sides {}
  set ok 1
  set limit [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
  foreach side {west south east north} {
    lassign [keepout $box $side $limit] gap bound
    if {$bound == "edge"} {
      lappend sides [format "%s %.2f to the core edge" $side [um $gap]]
    } elseif {$bound == "over"} {
      lappend sides [format "%s over %.2f" $side [um $gap]]
      set ok 0
    } else {
      lappend sides [format "%s %.2f" $side [um $gap]]
      if {[um $gap] < 1.5 || [um $gap] > 3.0} { set ok 0 }
    }
  }
  report "macro $name" $ok "keep-out [join $sides {, }] um, planned about 2 um (1.5 to 3 um)"
}
report keep-out [expr {$blockage_count + $halo_count > 0}] \
  "$blockage_count placement blockages and $halo_count macro halos in the database"
if {[llength $buffers] > 0} {
  report "macro row" [expr {[llength [lsort -unique $macro_y]] == 1}] \
    "[llength [lsort -unique $macro_y]] distinct south edges, planned one row"
}

# pins
set max_signal_level [[$tech findLayer M7] getRoutingLevel]
set supply_level [[$tech findLayer M9] getRoutingLevel]
set pin_count 0
set pin_errors {}
set supply_pins 0
set supply_nets {}
set supply_errors {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] == "NONE" || [$bpin getPlacementStatus] == "UNPLACED"} { continue }
    foreach box [$bpin getBoxes] { lappend boxes $box }
  }
  if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} {
    if {[llength $boxes] == 0} {
      lappend supply_errors "$name has no placed pin"
      continue
    }
    lappend supply_nets [[$bterm getNet] getName]
    foreach box $boxes {
      incr supply_pins
      if {[[$box getTechLayer] getRoutingLevel] != $supply_level} {
        lappend supply_errors "$name has a shape on [[$box getTechLayer] getName]"
      }
    }
    continue
  }

  incr pin_count
  if {[llength $boxes] == 0} {
    lappend pin_errors "$name is not placed"
    continue
  }
  if {[string match in_* $name]} {
    set want north
  } elseif {[string match out_* $name]} {
    set want south
  } elseif {[regexp {^(axi_.*|clk|clk_axi|rst_n|rst_axi_n|scan_.*|test_mode)$} $name]} {
    set want west
  } else {
    lappend pin_errors "$name belongs to no port group"
    continue
  }
  set box [lindex $boxes 0]
  set edges {}
  if {[$box yMax] >= [$die yMax]} { lappend edges north }
  if {[$box yMin] <= [$die yMin]} { lappend edges south }
  if {[$box xMin] <= [$die xMin]} { lappend edges west }
  if {[$box xMax] >= [$die xMax]} { lappend edges east }
  if {[lsearch $edges $want] < 0} {
    lappend pin_errors "$name is on [expr {$edges == {} ? {no edge} : [join $edges]}], planned $want"
  }
  foreach box $boxes {
    if {[[$box getTechLayer] getRoutingLevel] > $max_signal_level} {
      lappend pin_errors "$name is on [[$box getTechLayer] getName], above M7"
    }
  }

  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[regexp {^(?:in|out)_data\[(\d+)\]$} $name -> bit]} {
    set k [expr {$bit / 64}]
    if {$k > 7 || $centre < $column_low($k) || $centre > $column_high($k)} {
      lappend pin_errors [format "%s at x %.3f um is outside column %d" $name [um $centre] $k]
    }
  } elseif {[regexp {^(in|out)_(header\[\d+\]|valid|ready)$} $name]} {
    if {$centre < $control_low || $centre > $control_high} {
      lappend pin_errors [format "%s at x %.3f um is outside the middle of its edge" $name [um $centre]]
    }
  }
}
report pins [expr {$pin_count > 0 && [llength $pin_errors] == 0}] "$pin_count signal pins, [llength $pin_errors] not as planned"
foreach line [lrange $pin_errors 0 19] { puts "           $line" }
if {[llength $pin_errors] > 20} { puts "           and [expr {[llength $pin_errors] - 20}] more" }
report "supply pins" [expr {$supply_pins > 0 && [llength $supply_errors] == 0}] \
  "$supply_pins shapes for [expr {$supply_nets == {} ? "no net" : [join [lsort -unique $supply_nets] { and }]}],\
  planned on M9 alone"
foreach line [lrange $supply_errors 0 19] { puts "           $line" }

# routing layers
proc routing_setting {file} {
  global max_layer setting_from
  if {![file readable $file]} {
    puts "FAIL check_floorplan: cannot read $file"
    exit 2
  }
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  foreach line $lines {
    if {[regexp {^\s*(export\s+)?MAX_ROUTING_LAYER\s*([:?]?)=\s*(\S*)} $line -> export kind value]} {
      if {$kind != "?" || $max_layer == ""} {
        set max_layer $value
        set setting_from $file
      }
    } elseif {[regexp {^\s*-?include\s+(\S+)} $line -> included]} {
      # included files are looked up beside the including one
      routing_setting [file join [file dirname $file] [file tail $included]]
    }
  }
}

set max_layer ""
set setting_from ""
routing_setting $::env(CHECK_FLOW_CONFIG)
if {$max_layer == ""} {
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  routing_setting [file join $flow_home platforms asap7 config.mk]
  set setting_from "$setting_from, as the flow does not set it"
}
set layer [$tech findLayer $max_layer]
if {$layer == "NULL" || [$layer getRoutingLevel] == 0} {
  report "routing layers" 0 "MAX_ROUTING_LAYER '$max_layer' from $setting_from is no routing layer"
} else {
  report "routing layers" [expr {[$layer getRoutingLevel] <= $max_signal_level}] \
    "MAX_ROUTING_LAYER $max_layer from $setting_from, planned M7 at most"
}

set decoder [odb::dbWireDecoder]
set wired 0
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] == "POWER" || [$net getSigType] == "GROUND"} { continue }
  set levels {}
  set wire [$net getWire]
  if {$wire != "NULL"} {
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set wire_layer [$decoder getLayer]
      if {$wire_layer != "NULL"} { lappend levels [$wire_layer getRoutingLevel] }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] != "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        lappend levels [[$via getTopLayer] getRoutingLevel]
      } else {
        lappend levels [[$sbox getTechLayer] getRoutingLevel]
      }
    }
  }
  if {[llength $levels] > 0} {
    incr wired
    if {[tcl::mathfunc::max {*}$levels] > $max_signal_level} { lappend high [$net getName] }
  }
}
report "signal wires" [expr {[llength $high] == 0}] \
  "$wired routed signal nets, [llength $high] above M7[expr {[llength $high] ? ", such as [lindex $high 0]" : ""}]"

# scan flops
proc is_storage {master} {
  if {[$master isBlock] || [string match ICG* [$master getName]]} { return 0 }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] == "CLOCK" && [$mterm getIoType] == "INPUT"} { return 1 }
  }
  return 0
}

set scan_flops 0
set synchronizer_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_storage $master]} { continue }
  if {[string match SDF* [$master getName]]} {
    incr scan_flops
  } elseif {[string match $::env(CHECK_RESET_SYNC) [$inst getName]]} {
    incr synchronizer_flops
  } else {
    lappend plain_flops [$inst getName]
  }
}
report "scan flops" [expr {[llength $plain_flops] == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, $synchronizer_flops reset synchronizer flops ($::env(CHECK_RESET_SYNC)),\
  [llength $plain_flops] other flops or latches[expr {[llength $plain_flops] ? ", such as [lindex $plain_flops 0]" : ""}]"

# scan chains
proc single_input {inst} {
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] == "POWER" || [$mterm getSigType] == "GROUND"} { continue }
    if {[$mterm getIoType] == "INPUT"} { lappend inputs $iterm }
    if {[$mterm getIoType] == "OUTPUT"} { incr outputs }
  }
  if {[llength $inputs] == 1 && $outputs == 1} { return [lindex $inputs 0] }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}

# scan inputs and scan outputs reached from a net through buffers and inverters
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} { continue }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] == "SI" && [string match SDF* [[$inst getMaster] getName]]} {
        lappend found [list flop $inst]
      } elseif {![is_storage [$inst getMaster]] && [single_input $inst] != ""} {
        set next [output_net $inst]
        if {$next != "NULL"} { lappend pending $next }
      }
    }
  }
  return $found
}

# clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {inst} {
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] == "CLOCK"} { set net [$iterm getNet] }
  }
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} { return [[lindex $bterms 0] getName] }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver == "NULL"} { return "undriven" }
    set next "NULL"
    if {[string match ICG* [[$driver getMaster] getName]]} {
      foreach iterm [$driver getITerms] {
        if {[[$iterm getMTerm] getName] == "CLK"} { set next [$iterm getNet] }
      }
    } elseif {[set input [single_input $driver]] != ""} {
      set next [$input getNet]
    } else {
      return "[$driver getName]"
    }
    set net $next
  }
  return "untraced"
}

set chain_count 16
set missing {}
for {set i 0} {$i < $chain_count} {incr i} {
  foreach port [list "scan_in\[$i\]" "scan_out\[$i\]"] {
    if {[$block findBTerm $port] == "NULL"} { lappend missing $port }
  }
}
set text "[expr {2 * $chain_count - [llength $missing]}] of [expr {2 * $chain_count}] scan_in and scan_out ports"
if {[llength $missing] > 0} { append text ", [lindex $missing 0] is missing" }
report "scan ports" [expr {[llength $missing] == 0}] $text

set stitched 0
set chain_errors {}
set chained 0
set lengths {}
array set visited {}
for {set i 0} {$i < $chain_count} {incr i} {
  set bterm [$block findBTerm "scan_in\[$i\]"]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    lappend chain_errors "scan_in\[$i\] is missing or drives nothing"
    continue
  }
  set loads [scan_loads [$bterm getNet]]
  set flops [lsearch -all -inline -index 0 $loads flop]
  if {[llength $flops] == 0} {
    lappend chain_errors "scan_in\[$i\] reaches no scan flop"
    continue
  }
  incr stitched
  set clocks {}
  set length 0
  set end ""
  while {1} {
    if {[llength $loads] != 1} {
      lappend chain_errors "chain $i splits or breaks after $length flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind == "port"} {
      set end $object
      break
    }
    if {[info exists visited($object)]} {
      lappend chain_errors "chain $i meets [$object getName] a second time"
      break
    }
    set visited($object) $i
    incr length
    lappend clocks [clock_root $object]
    set net [output_net $object]
    set loads [expr {$net == "NULL" ? {} : [scan_loads $net]}]
  }
  set clocks [lsort -unique $clocks]
  set chained [expr {$chained + $length}]
  lappend lengths $length
  if {$end != ""} {
    puts "           chain $i: $length flops on [join $clocks { and }], scan_in\[$i\] to $end"
    if {[llength $clocks] != 1 || [lsearch -exact {clk clk_axi} [lindex $clocks 0]] < 0} {
      lappend chain_errors "chain $i has flops of [join $clocks { and }], planned one of clk and clk_axi"
    }
    if {[info exists ends($end)]} {
      lappend chain_errors "chains $ends($end) and $i both end at $end"
    }
    set ends($end) $i
  }
}

if {$stitched == 0} {
  set required [expr {$::env(CHECK_SCAN_REQUIRED) == "1"}]
  report "scan chains" [expr {!$required}] "not stitched yet, no scan_in reaches a scan flop,\
    chains [expr {$required ? "are" : "are not"}] required (CHECK_SCAN_REQUIRED=$::env(CHECK_SCAN_REQUIRED))"
} else {
  report "scan chains" [expr {[llength $chain_errors] == 0 && $chained == $scan_flops}] \
    "$stitched of $chain_count chains stitched, $chained of $scan_flops scan flops on them,\
    lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
  foreach line [lrange $chain_errors 0 19] { puts "           $line" }
}

# verdict
if {[llength $failures] > 0} {
  puts "FAIL check_floorplan: not met: [join [lsort -unique $failures] {, }]"
  exit 1
}
puts "PASS check_floorplan: every floorplan and scan item is met"
