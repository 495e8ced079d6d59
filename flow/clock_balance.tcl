# clk gates and the free tree to one insertion delay
#
# The tree builder gives each clock gate a small tree of its own below the
# tree that reaches the gates. In run p6 the registers behind one gate were
# within 3 ps of each other, but the gates' groups sat between 320 and 390 ps
# at the slow corner, and that spread between groups was most of the 75 ps of
# the whole tree. So after the tree is built, each gate whose registers are
# early gets delay buffers on its clock input, and the free tree (its registers
# and the SRAM buffers on its leaves) gets them at its root, until every group's
# mean at the slow corner comes within half a buffer of the latest group's as
# built.

set ::balance_buffer BUFx4_ASAP7_75t_L
set ::balance_count 0

# the clock gate above a register, or "" on the free tree
proc balance_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# mean slow arrival of each group: gate name, or "" for the free tree
proc balance_means {} {
  lassign [::clock_arrival::measure clk] name pins means
  set times [dict create]
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $::balance_group [$inst getName]]} {
      dict set ::balance_group [$inst getName] [balance_gate_of $inst]
    }
    dict lappend times [dict get $::balance_group [$inst getName]] [dict get $corners slow]
  }
  return [dict map {group values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

# one buffer ahead of an input pin, beside the pin's cell
proc balance_pad {iterm} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set name "clk_balance_$::balance_count"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::balance_buffer] $name]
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

# the free tree's root buffer, below the chain that the tree builder put
# ahead of it: the first buffer on the path from the port whose output net
# is named for the register tree
proc balance_free_root {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getName] eq "clk_regs"} {
      return [$inst findITerm A]
    }
  }
  error "balance: no buffer drives clk_regs"
}

proc balance_report {label means} {
  set values [dict values $means]
  puts [format "balance: %s, %d groups, means %.1f to %.1f ps at slow, free tree %.1f ps" $label \
    [llength $values] [expr {[tcl::mathfunc::min {*}$values] * 1e12}] \
    [expr {[tcl::mathfunc::max {*}$values] * 1e12}] [expr {[dict get $means ""] * 1e12}]]
}

set ::balance_group [dict create]
# one BUFx4 ahead of a gate read 24 ps at the slow corner in run p6's tree
set step 24e-12
set means [balance_means]
balance_report "as built" $means
set target [tcl::mathfunc::max {*}[dict values $means]]
set free_root [balance_free_root]
set block [ord::get_db_block]
for {set round 0} {$round < 4} {incr round} {
  set added [dict create]
  dict for {group mean} $means {
    # the first round rounds down, so that no group passes the target; later
    # rounds take the nearest count with the delay measured so far
    set count [expr {$round == 0 ? int(($target - $mean) / $step) : int(($target - $mean) / $step + 0.5)}]
    if {$count <= 0} continue
    if {$group eq ""} {
      set iterm $free_root
    } else {
      set iterm [[$block findInst $group] findITerm CLK]
    }
    for {set index 0} {$index < $count} {incr index} {
      balance_pad $iterm
    }
    dict set added $group $count
  }
  if {[dict size $added] == 0} {
    break
  }
  estimate_parasitics -placement
  set before $means
  set means [balance_means]
  # the delay of one buffer, from what the added ones gave
  set gained 0
  set total 0
  dict for {group count} $added {
    set gained [expr {$gained + [dict get $means $group] - [dict get $before $group]}]
    incr total $count
  }
  set step [expr {max(5e-12, $gained / $total)}]
  balance_report [format "round %d, %d buffers on %d groups, %.1f ps each" $round $total [dict size $added] [expr {$step * 1e12}]] $means
}
puts [format "balance: %d buffers in all, target %.1f ps at slow" $::balance_count [expr {$target * 1e12}]]
