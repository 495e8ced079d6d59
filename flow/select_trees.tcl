# buffer trees of the decode's port registers
# The port registers select the tree table's entries, so each drives up to
# 800 loads across the control band. Timing-driven placement and design repair
# buffer such a net as a chain that follows its Steiner tree: in run p11 the
# chain of port_tree[1] was six buffers deep and doubled back from x = 97 to
# 87 to 129 um, and its 20-load nets left their global route on M4 for up to
# 44% of their length once routed. Each tree is taken down here, ahead of
# detailed placement, and built again as levels of buffers over clusters of
# loads, with the leaf buffers at their loads' centre.
set block [ord::get_db_block]
set ::leaf_loads 20
set ::branch_loads 6
set ::tree_masters {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

proc tree_is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && [string match BUFx* [$master getName]] &&
    [[$inst findITerm Y] getNet] ne "NULL" && [[[$inst findITerm Y] getNet] getSigType] eq "SIGNAL"}]
}

# buffers and loads below a net
proc tree_collect {net} {
  set buffers {}
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[tree_is_buffer $inst]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $buffers $loads]
}

# groups of at most size items by halving along the wider side
proc tree_split {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set groups [expr {([llength $items] + $size - 1) / $size}]
  set half [expr {(($groups + 1) / 2) * [llength $items] / $groups}]
  return [concat [tree_split [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [tree_split [lrange $sorted $half end] $size]]
}

proc tree_centre {group} {
  set x 0
  set y 0
  foreach item $group {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

proc tree_buffer {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $net]
}

# the tree of one net, rebuilt; inverters among the loads hang on the root
# buffer and get trees of their own afterwards, and a scan input stays on the
# driver's net, where the chain audit of the clock tree stage looks for it
proc tree_rebuild {net prefix} {
  lassign [tree_collect $net] buffers loads
  set inverters {}
  set items {}
  foreach load $loads {
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SI" && [$load getNet] eq $net} {
      continue
    }
    if {[string match INVx* [[$inst getMaster] getName]]} {
      lappend inverters $load
    } else {
      lassign [$load getAvgXY] found x y
      lappend items [list $load $x $y]
    }
  }
  if {[llength $buffers] == 0 || [llength $items] <= $::leaf_loads} {
    return {}
  }

  foreach load [concat $inverters [lmap item $items { lindex $item 0 }]] {
    $load disconnect
  }
  set outputs [lmap buffer $buffers { [$buffer findITerm Y] getNet }]
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach output $outputs {
    odb::dbNet_destroy $output
  }

  # leaves over their loads, then branches until the root drives few enough
  set level 0
  set master_index 0
  set count 0
  while {[llength $items] > $::branch_loads || $level == 0} {
    set size [expr {$level == 0 ? $::leaf_loads : $::branch_loads}]
    set next {}
    foreach group [tree_split $items $size] {
      lassign [tree_centre $group] x y
      lassign [tree_buffer [lindex $::tree_masters $master_index] "${prefix}_${level}_$count" $x $y] buffer output
      foreach item $group {
        [lindex $item 0] connect $output
      }
      lappend next [list [$buffer findITerm A] $x $y]
      incr count
    }
    set items $next
    incr level
    set master_index [expr {min($master_index + 1, [llength $::tree_masters] - 1)}]
  }

  # root buffer beside the driver
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [$driver getAvgXY] found x y
  lassign [tree_buffer [lindex $::tree_masters end] "${prefix}_root" $x $y] root output
  [$root findITerm A] connect $net
  foreach item $items {
    [lindex $item 0] connect $output
  }
  foreach inverter $inverters {
    $inverter connect $output
  }
  puts [format "select trees: %s rebuilt, %d loads, %d buffers removed, %d placed in %d levels, %d inverters on the root" \
    [$net getName] [llength $loads] [llength $buffers] [expr {$count + 1}] [expr {$level + 1}] [llength $inverters]]
  return [lmap inverter $inverters { [[$inverter getInst] findITerm Y] getNet }]
}

set roots {}
foreach pattern $::env(RDU_SELECT_TREES) {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend roots [list [$iterm getNet] [$inst getName]]
        }
      }
    }
  }
}
if {[llength $roots] == 0} {
  error "select trees: no register matches $::env(RDU_SELECT_TREES)"
}
set index 0
while {[llength $roots] > 0} {
  lassign [lindex $roots 0] net name
  set roots [lrange $roots 1 end]
  foreach inverted [tree_rebuild $net "select_tree_$index"] {
    lappend roots [list $inverted $name]
  }
  incr index
}
global_connect
