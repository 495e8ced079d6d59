proc scan_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      error "scan: clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      error "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[scan_is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan: clock net [$net getName] is driven by [$inst getName] ($master), which is neither a buffer nor a clock gate"
    }
  }
}

# the net behind a port, past its port buffer if placement added one
proc scan_input_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[scan_is_buffer $buffer]} {
      set net [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

proc scan_connect {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    scan_sweep $old
  }
  $iterm connect $net
}

# remove tie cells and buffers that the new connections leave without a load
proc scan_sweep {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      return
    }
    if {[$pin isOutputSignal]} {
      set driver $pin
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![string match TIE* $master] && ![scan_is_buffer $inst]} {
    return
  }
  set inputs {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      lappend inputs [$pin getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_sweep $input
  }
}

proc scan_reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach pin [$net getITerms] {
    set load [$pin getInst]
    if {[$pin isInputSignal] && [scan_is_buffer $load] && [scan_reaches_port [[$load findITerm Y] getNet] $port]} {
      return 1
    }
  }
  return 0
}

proc scan_output_net {block inst chain stage} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain${chain}_stage${stage}"]
    [$inst findITerm QN] connect $net
  }
  return $net
}

set block [ord::get_db_block]

# scan ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  if {[$block findBTerm "scan_out\[$chain_count\]"] eq "NULL"} {
    error "scan: scan_in\[$chain_count\] has no scan_out\[$chain_count\]"
  }
  incr chain_count
}
if {$chain_count == 0} {
  error "scan: the block has no scan_in ports"
}
set scan_enable [scan_input_net $block scan_en]

# scan flops by clock
set scan_flops {}
set domains [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[string match SDF* [$master getName]]} {
    if {[string match u_reset_* $name]} {
      error "scan: $name is a reset synchronizer stage but has been swapped to [$master getName]"
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
      error "scan: $name is not placed, so the chains must be stitched after global placement"
    }
    lassign [$inst getLocation] x y
    dict lappend domains [scan_clock_root [$inst findITerm CLK]] [list $x $y $inst]
    lappend scan_flops $inst
  } elseif {![string match u_reset_* $name] || [$inst findITerm RESETN] eq "NULL"} {
    error "scan: $name ([$master getName]) is neither a scan flop nor a reset synchronizer stage"
  }
}
set flop_count [llength $scan_flops]
if {$flop_count == 0} {
  error "scan: the block has no scan flops"
}
if {[dict size $domains] > $chain_count} {
  error "scan: [dict size $domains] clocks need more chains than the $chain_count scan ports give"
}

# one chain for each clock, then each further chain to the clock whose chains are longest
set shares [dict create]
foreach clock [dict keys $domains] {
  dict set shares $clock 1
}
for {set given [dict size $shares]} {$given < $chain_count} {incr given} {
  set best ""
  foreach clock [dict keys $shares] {
    set flops [llength [dict get $domains $clock]]
    set share [dict get $shares $clock]
    if {$share < $flops && ($best eq "" || double($flops) / $share > $best_length)} {
      set best $clock
      set best_length [expr {double($flops) / $share}]
    }
  }
  if {$best eq ""} {
    error "scan: $flop_count scan flops cannot fill $chain_count chains"
  }
  dict incr shares $best
}

# clock group of a scan flop and its leaf
# the group is the gate above the flop, or on the free tree its leaf buffer
# once the tree is built and a 20 um strip before, since the tree builder
# clusters the free tree's leaves by location
set ::scan_strip_width [ord::microns_to_dbu 20.0]
proc scan_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf ""
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [list [list gate [$driver getName] [port_early_gate [$driver getName]]] $leaf]
    }
    if {![scan_is_buffer $driver]} {
      break
    }
    if {$leaf eq ""} {
      set leaf [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  set early [expr {[port_register $inst] || [dict exists $::scan_ready [$inst getName]]}]
  if {$leaf ne ""} {
    return [list [list free $leaf $early] $leaf]
  }
  lassign [$inst getLocation] x y
  return [list [list free [expr {$x / $::scan_strip_width}] $early] ""]
}

source $::env(RDU_FLOW)/port_registers.tcl

# serpentine through one group's flops, in columns 1.4 mean flop spacings wide
proc scan_serpentine {flops} {
  set xs [lmap flop $flops { lindex $flop 0 }]
  set ys [lmap flop $flops { lindex $flop 1 }]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set left [tcl::mathfunc::min {*}$xs]
  set column_width [expr {max(1, int(sqrt(2.0 * $width * $height / [llength $flops])))}]
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set column [expr {($x - $left) / $column_width}]
    set height_key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height_key $x $inst]
  }
  return [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] { lindex $flop 3 }]
}

# chains through whole clock groups, cut into chains of equal length
# a shift step inside one leaf sees only the leaf's few ps of skew, while a
# step between leaves sees the difference of their arrivals and the on-chip
# variation of the branches below their common point, more so between groups
# than inside one gate's tree. So each leaf's flops stay together, and each
# group's leaves. The groups are joined west to east, the leaves of a group
# likewise, each walked from whichever end lies nearer the last flop, and the
# groups clocked early by design come last, so that no step leaves an early
# group for a later one.
proc scan_centre {flops} {
  return [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 0 }]] / [llength $flops]}]
}
proc scan_append {order walk} {
  if {[llength $order] > 0} {
    lassign [[lindex $order end] getLocation] last_x last_y
    lassign [[lindex $walk 0] getLocation] first_x first_y
    lassign [[lindex $walk end] getLocation] end_x end_y
    if {abs($end_x - $last_x) + abs($end_y - $last_y) < abs($first_x - $last_x) + abs($first_y - $last_y)} {
      set walk [lreverse $walk]
    }
  }
  return [concat $order $walk]
}
set ::scan_ready [port_ready_registers]
set chains {}
set chain_clocks {}
set group_count 0
set leaf_count 0
foreach clock [lsort [dict keys $domains]] {
  set groups [dict create]
  foreach flop [dict get $domains $clock] {
    lassign [scan_group [lindex $flop 2]] group leaf
    dict lappend groups $group [list $leaf $flop]
  }
  set keyed {}
  dict for {group members} $groups {
    lappend keyed [list [lindex $group 2] [scan_centre [lmap member $members { lindex $member 1 }]] $group]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set leaves [dict create]
    foreach member [dict get $groups [lindex $entry 2]] {
      dict lappend leaves [lindex $member 0] [lindex $member 1]
    }
    set keyed_leaves {}
    dict for {leaf flops} $leaves {
      lappend keyed_leaves [list [scan_centre $flops] $leaf]
    }
    foreach leaf_entry [lsort -integer -index 0 $keyed_leaves] {
      set order [scan_append $order [scan_serpentine [dict get $leaves [lindex $leaf_entry 1]]]]
      incr leaf_count
    }
    incr group_count
  }

  set share [dict get $shares $clock]
  set base [expr {[llength $order] / $share}]
  set longer [expr {[llength $order] % $share}]
  set start 0
  for {set piece 0} {$piece < $share} {incr piece} {
    set length [expr {$base + ($piece < $longer ? 1 : 0)}]
    lappend chains [lrange $order $start [expr {$start + $length - 1}]]
    lappend chain_clocks $clock
    incr start $length
  }
}
puts "scan: $group_count clock groups on $leaf_count leaves"

# the cell or port behind each logic input, through buffers
proc scan_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![scan_is_buffer [$driver getInst]]} {
      return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
proc scan_logic_sources {block} {
  set sources [dict create]
  foreach inst [$block getInsts] {
    if {[scan_is_buffer $inst]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE}} continue
      dict set sources [list [$inst getName] [[$iterm getMTerm] getName]] [scan_source [$iterm getNet]]
    }
  }
  return $sources
}
set logic_sources [scan_logic_sources $block]

# stitch
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [scan_input_net $block "scan_in\[$chain\]"]
  set stage 0
  foreach inst [lindex $chains $chain] {
    scan_connect [$inst findITerm SE] $scan_enable
    scan_connect [$inst findITerm SI] $previous
    set previous [scan_output_net $block $inst $chain $stage]
    incr stage
  }

  # the rtl ties scan_out low, possibly through port buffers, and a chain
  # stitched before ends on its last flop's output
  # the walk back from the port passes only buffers that serve the port
  # alone: stitched again after repair, a chain's last flop may drive a
  # buffer that also drives logic, and moving that buffer's input to the new
  # last flop would change the logic (run p9)
  set load [$block findBTerm "scan_out\[$chain\]"]
  while {1} {
    set net [$load getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver ""
    set sinks [llength [$net getBTerms]]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } elseif {[$pin isInputSignal]} {
        incr sinks
      }
    }
    if {$driver eq ""} {
      error "scan: scan_out\[$chain\] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match TIELO* $master] || [string match SDF* $master] || $sinks > 1} {
      break
    }
    if {![scan_is_buffer $driver]} {
      error "scan: scan_out\[$chain\] is driven by [$driver getName] ($master) instead of a TIELO cell"
    }
    set load [$driver findITerm A]
  }
  if {$net ne "NULL"} {
    $load disconnect
    scan_sweep $net
  }
  $load connect $previous
}

# a buffer at every scan port
# the flow buffers the ports before the chains are stitched, and it gives none
# to an input that the rtl leaves unread or an output that it ties, so each
# scan port whose net meets anything but one buffer gets one here, beside its
# pin; detailed placement legalizes it with the rest
proc scan_port_buffer {block bterm} {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [scan_is_buffer [[lindex $iterms 0] getInst]]} {
    return 0
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${name}_port_buffer"]

  # the net at the pin keeps the port's name, as the netlist writer expects
  if {[$net getName] eq [$bterm getName]} {
    $net rename "${name}_inner"
  }
  set port_net [odb::dbNet_create $block [$bterm getName]]
  if {$port_net eq "NULL"} {
    error "scan: a net named [$bterm getName] already exists away from its port"
  }
  $bterm disconnect
  $bterm connect $port_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan: [$bterm getName] gets [$buffer getName]"
  return 1
}
set port_buffers 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    incr port_buffers [scan_port_buffer $block [$block findBTerm $port]]
  }
}
puts "scan: $port_buffers scan ports buffered after stitching"

# every logic input still fed by the cell or port that fed it before
set changed {}
dict for {key source} [scan_logic_sources $block] {
  if {[dict exists $logic_sources $key] && [dict get $logic_sources $key] ne $source} {
    lappend changed "[join $key /] from [dict get $logic_sources $key] to $source"
  }
}
if {[llength $changed] > 0} {
  error "scan: the stitching moved [llength $changed] logic inputs, such as [join [lrange $changed 0 2] {, }]"
}

# audit the stitched netlist from every scan_in
set stitched [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [scan_input_net $block "scan_in\[$chain\]"]
  set clock [lindex $chain_clocks $chain]
  set length 0
  while {1} {
    set next {}
    foreach pin [$net getITerms] {
      if {[[$pin getMTerm] getName] eq "SI" && [string match SDF* [[[$pin getInst] getMaster] getName]]} {
        lappend next [$pin getInst]
      }
    }
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "scan: net [$net getName] in chain $chain feeds [llength $next] scan inputs"
    }
    set inst [lindex $next 0]
    if {[dict exists $stitched [$inst getName]]} {
      error "scan: [$inst getName] is reached twice"
    }
    if {[scan_clock_root [$inst findITerm CLK]] ne $clock} {
      error "scan: chain $chain mixes $clock with [scan_clock_root [$inst findITerm CLK]] at [$inst getName]"
    }
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      error "scan: [$inst getName] has its scan enable off scan_en"
    }
    dict set stitched [$inst getName] $chain
    set net [[$inst findITerm QN] getNet]
    incr length
  }
  if {$length != [llength [lindex $chains $chain]]} {
    error "scan: chain $chain reaches $length flops from scan_in\[$chain\] instead of [llength [lindex $chains $chain]]"
  }
  if {![scan_reaches_port $net "scan_out\[$chain\]"]} {
    error "scan: chain $chain does not end on scan_out\[$chain\]"
  }
}
if {[dict size $stitched] != $flop_count} {
  error "scan: [expr {$flop_count - [dict size $stitched]}] of $flop_count scan flops are left out of the chains"
}

# chain description beside the database
if {[info exists ::scan_chain_file]} {
  set chain_file $::scan_chain_file
} else {
  set chain_file $::env(RESULTS_DIR)/scan_chains.txt
}
set stream [open $chain_file w]
puts $stream "# chain INDEX CLOCK LENGTH SCAN_IN SCAN_OUT"
puts $stream "# stage CHAIN INDEX INSTANCE POLARITY, the polarity being that of the stage output against scan_in"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  puts $stream "chain $chain [lindex $chain_clocks $chain] [llength $members] scan_in\[$chain\] scan_out\[$chain\]"
  set stage 0
  set wire 0
  foreach inst $members {
    puts $stream "stage $chain $stage [$inst getName] [expr {$stage % 2 ? "true" : "inverted"}]"
    lassign [$inst getLocation] x y
    if {$stage > 0} {
      set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last_x $x
    set last_y $y
    incr stage
  }
  puts [format "scan: chain %d on %s, %d flops, %.0f um between them" $chain [lindex $chain_clocks $chain] \
    [llength $members] [expr {double($wire) / [$block getDbUnitsPerMicron]}]]
}
close $stream
puts "scan: $flop_count flops in $chain_count chains, written to $chain_file"
