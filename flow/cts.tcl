# the tree as built, to restart this hook from
write_db $::env(RESULTS_DIR)/4_1_tree.odb

set block [ord::get_db_block]
set clock_buffer BUFx12_ASAP7_75t_L

# clock gates that the tree left unclocked
# the tree builder has been seen to leave one clock gate of the macro tree
# with its clock pin open, so such a gate joins the net of the nearest gate
# that came from the same clock
set gate_roots [dict create]
foreach entry $::gate_clocks {
  dict set gate_roots {*}$entry
}
foreach entry $::gate_clocks {
  lassign $entry name root
  set gate [$block findInst $name]
  if {[[$gate findITerm CLK] getNet] ne "NULL"} {
    continue
  }
  lassign [$gate getLocation] x y
  set best ""
  foreach other [dict keys $gate_roots] {
    set neighbour [$block findInst $other]
    set net [[$neighbour findITerm CLK] getNet]
    if {$other eq $name || $net eq "NULL" || [dict get $gate_roots $other] ne $root} {
      continue
    }
    lassign [$neighbour getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: $name has lost its clock and no gate on $root is left to share one"
  }
  [$gate findITerm CLK] connect $best
  puts "cts: $name had no clock after the tree and joins [$best getName]"
}

# srams on the register tree
# each macro gets a buffer of its own in parallel with the register leaf
# buffer nearest its clock pins, so the macro is clocked with that leaf's
# flops and the leaf itself carries no extra load. The leaves named for clk
# alone drive clock gates, about 130 ps earlier, and are passed over.
# The buffer stands just outside the halo beside the clock pins, because
# one left at a leaf 45 um away clocked its macro 110 ps after the flops.
set leaves {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  if {[string match clknet_leaf_*_clk_regs [[$output getNet] getName]]} {
    lappend leaves $inst
  }
}
if {[llength $leaves] == 0} {
  error "cts: no register leaf buffers on clk"
}
set macros [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry name pin net
  dict lappend macros $name $pin
}
dict for {name pins} $macros {
  set macro [$block findInst $name]
  lassign [[$macro findITerm [lindex $pins 0]] getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] "${name}_clkbuf"]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$macro findITerm $pin] connect $net
  }
  set halo [ord::microns_to_dbu [lindex $::env(RDU_MACRO_HALO) 0]]
  $buffer setLocation [expr {[[$macro getBBox] xMin] - $halo - [[$buffer getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked beside %s, %.1f um from its pins" $name [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
global_connect
estimate_parasitics -placement

# latency per clock
proc cts_report_latency {} {
  foreach clock {clk clk_axi} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {corner mean} $means {
      set times {}
      dict for {pin corners} $pins {
        lappend times [dict get $corners $corner]
      }
      puts [format "cts: %s at %s, mean %.1f ps, %.1f to %.1f ps over %d registers" $clock $corner \
        [expr {$mean * 1e12}] [expr {[tcl::mathfunc::min {*}$times] * 1e12}] \
        [expr {[tcl::mathfunc::max {*}$times] * 1e12}] [dict size $pins]]
    }
  }
}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
cts_report_latency

# the gated groups and the free tree to one insertion
source $::env(RDU_FLOW)/clock_balance.tcl
global_connect
estimate_parasitics -placement
cts_report_latency

# clk_axi to the insertion delay of clk
# the two clocks are timed as synchronous, so the short axi tree gets a
# chain of buffers at its root until its mean arrival at the slow corner
# comes within half a buffer of that of clk
set root [$block findNet clk_axi]
set port [[$block findBTerm clk_axi] getBBox]
set chain_x [expr {[$port xMax] / 1000.0 + 1}]
set chain_y [expr {([$port yMin] + [$port yMax]) / 2000.0}]
proc cts_mean {clock} {
  set means [lindex [::clock_arrival::measure $clock] 2]
  if {[dict exists $means slow]} {
    return [dict get $means slow]
  }
  return [tcl::mathfunc::max {*}[dict values $means]]
}
set step 0
set added 0
set late [expr {[cts_mean clk] - [cts_mean clk_axi]}]
while {$added < 60 && $late > $step / 2} {
  set count 1
  if {$step > 0} {
    set count [expr {max(1, int($late / $step + 0.5))}]
  }
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -net [$root getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name clk_axi_delay_$added \
      -net_name clk_axi_delay_${added}_net -location [list [expr {$chain_x + 0.3 * $added}] $chain_y]
    set root [[[[lindex [$root getITerms] 0] getInst] findITerm Y] getNet]
    incr added
  }
  estimate_parasitics -placement
  set before $late
  set late [expr {[cts_mean clk] - [cts_mean clk_axi]}]
  set step [expr {max(1e-12, ($before - $late) / $count)}]
  puts [format "cts: %d buffers on clk_axi, %.1f ps each, %.1f ps still to add" $added [expr {$step * 1e12}] [expr {$late * 1e12}]]
}
puts [format "cts: %d buffers ahead of the clk_axi tree, %.1f ps left between the means" $added [expr {$late * 1e12}]]
global_connect
estimate_parasitics -placement
cts_report_latency

# port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again
read_sdc $::env(RDU_SDC)
set_propagated_clock [all_clocks]

# the flow sdc leaves scan_en free so that shift paths get hold repair, and
# its tree is timed in one core period like any other input, without an
# exception
source $::env(RDU_FLOW)/drive_limits.tcl
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(RESULTS_DIR)/4_1_balanced.odb

# slew, load and fanout first, on the tree's own wires, with the margins of
# the flow configuration
repair_design_helper

# scan shift gives thousands of short paths between neighbouring flops, so
# hold repair needs more buffers than the stock fifth of the cell count
repair_timing_helper -max_buffer_percent 40

# a pass of hold repair leaves endpoints that a further pass still mends (run
# q1: one pass took the worst hold from -41.8 to -25.5 ps, with 7,830 ps of
# TNS left), so it repeats until a pass adds no cell, at most four times
for {set pass 2} {$pass <= 5} {incr pass} {
  set cells [llength [$block getInsts]]
  repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_buffer_percent 40 -verbose
  set added [expr {[llength [$block getInsts]] - $cells}]
  puts "cts: hold pass $pass added $added cells"
  if {$added == 0} {
    break
  }
}
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
cts_report_latency
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  puts "cts: corner $corner"
  report_check_types -scenes $corner -max_delay -min_delay -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
