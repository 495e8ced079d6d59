# clk groups to one insertion delay at both corners
#
# The tree builder gives each clock gate a small tree of its own and clusters
# the ungated registers onto leaves, but it balances gates and leaves against
# each other only coarsely: in run p8 the gates' groups spread over 25 ps at
# SS and the free tree's leaves, padded only at their common root, over 38 ps.
# So every gate, every leaf of the free tree and every SRAM clock buffer is a
# group here, and each group gets delay buffers ahead of its clock input
# until its mean at SS and at FF both come as near its target as whole
# buffers allow. Each step picks, per group, the counts of BUFx4 and BUFx2
# that make the larger of the two residues smallest, the FF residue weighted
# by the ratio of the spread aims (35 and 25 ps). The target is the latest
# group at each corner, except for the early groups (the gates named in
# RDU_EARLY_GATES, the leaves of the ingress registers and the SRAMs), which
# aim RDU_EARLY_PS before the mean register arrival, and the leaves of the
# registers behind out_ready, which aim at the mean.

set ::balance_cells {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set ::balance_count 0
set ::balance_port_leaves [dict create]

# the group of a register clock pin: the gate above it, or its leaf buffer
proc balance_group_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf ""
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [list gate [$driver getName]]
    }
    if {$leaf eq ""} {
      set leaf [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {$leaf eq ""} {
    error "balance: [$inst getName] hangs on the clock port without a leaf buffer"
  }
  return [list leaf $leaf]
}

# group means at each corner, in seconds: {group {slow s fast f}}
proc balance_means {} {
  lassign [::clock_arrival::measure clk] name pins means
  set times [dict create]
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set name [$inst getName]
    if {![dict exists $::balance_group $name]} {
      dict set ::balance_group $name [balance_group_of $inst]
    }
    set group [dict get $::balance_group $name]
    dict for {corner time} $corners {
      dict lappend times $group $corner $time
    }
  }

  # sram clock pins, which the register mean leaves out
  foreach buffer $::balance_srams {
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $arrivals clk]} continue
      dict for {corner time} [dict get $arrivals clk] {
        dict lappend times [list sram [$buffer getName]] $corner $time
      }
    }
  }

  set result [dict create]
  dict for {group values} $times {
    set sums [dict create]
    set counts [dict create]
    foreach {corner time} $values {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
      dict incr counts $corner
    }
    dict for {corner sum} $sums {
      dict set result $group $corner [expr {$sum / [dict get $counts $corner]}]
    }
  }
  return $result
}

# the pin that a group's padding goes ahead of
proc balance_pad_pin {group} {
  lassign $group kind name
  set inst [[ord::get_db_block] findInst $name]
  if {$kind eq "gate"} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# one buffer ahead of an input pin, beside the pin's cell
proc balance_pad {iterm master} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set name "clk_balance_$::balance_count"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set padded [odb::dbNet_create $block "${name}_net"]
  $padded setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $padded
  $iterm disconnect
  $iterm connect $padded
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr ::balance_count
}

proc balance_is_early {group} {
  lassign $group kind name
  if {$kind eq "leaf"} {
    return [expr {[dict exists $::balance_port_leaves $name] && [dict get $::balance_port_leaves $name] eq "port"}]
  }
  if {$kind eq "sram"} {
    return 1
  }
  return [port_early_gate $name]
}

proc balance_at_mean {group} {
  lassign $group kind name
  return [expr {$kind eq "leaf" && [dict exists $::balance_port_leaves $name] && [dict get $::balance_port_leaves $name] eq "ready"}]
}

# the counts of each pad cell that best close a deficit {slow fast}
proc balance_choose {deficit delays {most_large 6} {most_small 2}} {
  lassign $deficit slow fast
  set best {0 0}
  set best_cost [expr {max(abs($slow) / 35e-12, abs($fast) / 25e-12)}]
  for {set large 0} {$large <= $most_large} {incr large} {
    for {set small 0} {$small <= $most_small} {incr small} {
      set left_slow [expr {$slow - $large * [dict get $delays large slow] - $small * [dict get $delays small slow]}]
      set left_fast [expr {$fast - $large * [dict get $delays large fast] - $small * [dict get $delays small fast]}]
      set cost [expr {max(abs($left_slow) / 35e-12, abs($left_fast) / 25e-12)}]
      if {$cost < $best_cost - 1e-6} {
        set best [list $large $small]
        set best_cost $cost
      }
    }
  }
  return $best
}

proc balance_report {label means} {
  foreach corner {slow fast} {
    foreach class {balanced early mean} {
      set values {}
      dict for {group corners} $means {
        set early [balance_is_early $group]
        set at_mean [balance_at_mean $group]
        if {($class eq "early" && $early) || ($class eq "mean" && $at_mean) || ($class eq "balanced" && !$early && !$at_mean)} {
          lappend values [dict get $corners $corner]
        }
      }
      if {[llength $values] == 0} continue
      puts [format "balance: %s, %s, %d %s groups from %.1f to %.1f ps" $label $corner [llength $values] $class \
        [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]
    }
  }
}

source $::env(RDU_FLOW)/port_registers.tcl

# port registers of the free tree on leaves of their own
# each leaf that clocks ingress or out_ready registers gets a second leaf
# buffer beside it, on the same input net, which takes those registers, so
# that the balance can aim them early like the ingress gates
set block [ord::get_db_block]
set ready [port_ready_registers]
set port_leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} continue
  lassign [balance_group_of $inst] kind leaf
  if {$kind ne "leaf" || [[$block findInst $leaf] findITerm A] eq "NULL"} continue
  if {[dict exists $ready [$inst getName]]} {
    dict lappend port_leaves [list $leaf ready] $inst
  } elseif {[port_register $inst]} {
    dict lappend port_leaves [list $leaf port] $inst
  }
}
set moved 0
dict for {key registers} $port_leaves {
  lassign $key leaf class
  set old [$block findInst $leaf]
  set buffer [odb::dbInst_create $block [$old getMaster] "clk_${class}_leaf_[dict size $::balance_port_leaves]"]
  set net [odb::dbNet_create $block "[$buffer getName]_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$old findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  set xs [lmap register $registers { lindex [$register getLocation] 0 }]
  set ys [lmap register $registers { lindex [$register getLocation] 1 }]
  $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $buffer setPlacementStatus PLACED
  foreach register $registers {
    [$register findITerm CLK] disconnect
    [$register findITerm CLK] connect $net
    incr moved
  }
  dict set ::balance_port_leaves [$buffer getName] $class
}
puts "balance: $moved port registers of the free tree moved to [dict size $::balance_port_leaves] leaves of their own"
estimate_parasitics -placement

set ::balance_group [dict create]
set ::balance_srams {}
foreach entry $::sram_clock_buffers {
  lappend ::balance_srams [[ord::get_db_block] findInst $entry]
}
set means [balance_means]
balance_report "as built" $means

# targets: the latest group at each corner, less the offset for early gates
foreach corner {slow fast} {
  set latest($corner) 0.0
  dict for {group corners} $means {
    if {![balance_is_early $group] && ![balance_at_mean $group]} {
      set latest($corner) [expr {max($latest($corner), [dict get $corners $corner])}]
    }
  }
}
lassign $::env(RDU_EARLY_PS) early_slow early_fast
proc balance_deficit {group corners mean} {
  upvar latest latest early_slow early_slow early_fast early_fast
  if {[balance_at_mean $group]} {
    return [list [expr {[dict get $mean slow] - [dict get $corners slow]}] \
      [expr {[dict get $mean fast] - [dict get $corners fast]}]]
  }
  if {[balance_is_early $group]} {
    return [list [expr {[dict get $mean slow] - $early_slow * 1e-12 - [dict get $corners slow]}] \
      [expr {[dict get $mean fast] - $early_fast * 1e-12 - [dict get $corners fast]}]]
  }
  return [list [expr {$latest(slow) - [dict get $corners slow]}] [expr {$latest(fast) - [dict get $corners fast]}]]
}

# pad delays, first guesses from run p8's tree, then measured
set delays [dict create large {slow 24e-12 fast 14.5e-12} small {slow 17e-12 fast 10.5e-12}]
for {set round 0} {$round < 4} {incr round} {
  set added [dict create]
  set total 0
  set mean [lindex [::clock_arrival::measure clk] 2]
  dict for {group corners} $means {
    set deficit [balance_deficit $group $corners $mean]
    lassign [balance_choose $deficit $delays] large small

    # the first round leaves the last buffer to the rounds that measure
    if {$round == 0 && $large + $small > 0} {
      if {$large > 0} {
        incr large -1
      } else {
        incr small -1
      }
    }
    if {$large + $small == 0} continue
    set iterm [balance_pad_pin $group]
    for {set index 0} {$index < $large} {incr index} {
      balance_pad $iterm [lindex $::balance_cells 0]
    }
    for {set index 0} {$index < $small} {incr index} {
      balance_pad $iterm [lindex $::balance_cells 1]
    }
    dict set added $group [list $large $small]
    incr total [expr {$large + $small}]
  }
  if {$total == 0} {
    break
  }
  estimate_parasitics -placement
  set before $means
  set means [balance_means]

  # delays of each cell by least squares over the padded groups
  foreach corner {slow fast} {
    set sum_ll 0.0
    set sum_ss 0.0
    set sum_ls 0.0
    set sum_lg 0.0
    set sum_sg 0.0
    dict for {group counts} $added {
      lassign $counts large small
      set gain [expr {[dict get $means $group $corner] - [dict get $before $group $corner]}]
      set sum_ll [expr {$sum_ll + $large * $large}]
      set sum_ss [expr {$sum_ss + $small * $small}]
      set sum_ls [expr {$sum_ls + $large * $small}]
      set sum_lg [expr {$sum_lg + $large * $gain}]
      set sum_sg [expr {$sum_sg + $small * $gain}]
    }
    set determinant [expr {$sum_ll * $sum_ss - $sum_ls * $sum_ls}]
    if {abs($determinant) > 0.5} {
      dict set delays large $corner [expr {($sum_lg * $sum_ss - $sum_sg * $sum_ls) / $determinant}]
      dict set delays small $corner [expr {($sum_sg * $sum_ll - $sum_lg * $sum_ls) / $determinant}]
    } elseif {$sum_ll > 0 && $sum_ss == 0} {
      dict set delays large $corner [expr {$sum_lg / $sum_ll}]
    }
    foreach cell {large small} {
      dict set delays $cell $corner [expr {min(60e-12, max(4e-12, [dict get $delays $cell $corner]))}]
    }
  }
  balance_report [format "round %d, %d buffers on %d groups, BUFx4 %.1f/%.1f ps, BUFx2 %.1f/%.1f ps" $round \
    $total [dict size $added] [expr {[dict get $delays large slow] * 1e12}] [expr {[dict get $delays large fast] * 1e12}] \
    [expr {[dict get $delays small slow] * 1e12}] [expr {[dict get $delays small fast] * 1e12}]] $means
}
puts [format "balance: %d buffers in all, targets %.1f ps at slow and %.1f ps at fast" $::balance_count \
  [expr {$latest(slow) * 1e12}] [expr {$latest(fast) * 1e12}]]
