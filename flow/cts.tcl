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

# srams on the clock tree
# each macro gets a buffer of its own beside its clock pins, just outside the
# halo, on the net of the nearest buffer input of the register tree at
# whatever level, so no leaf carries extra load, and the balance then pads
# the macro to its target. Where no such input is within 15 um, as for
# column 7 (40 um in run p8), the nearest clock input of the tree that feeds
# the clock gates is taken instead, a gate's or a buffer's, about 130 ps
# earlier, and the padding beside the macro makes up the difference. A buffer
# left at a leaf 45 um away once clocked its macro 110 ps after the flops.
set leaves {}
set upper {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend upper [$inst findITerm CLK]
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set name [[$output getNet] getName]
  if {[string match clknet_*_clk_regs $name]} {
    lappend leaves [$inst findITerm A]
  } elseif {[string match clknet_*_clk $name]} {
    lappend upper [$inst findITerm A]
  }
}
if {[llength $leaves] == 0} {
  error "cts: no buffers on the register tree of clk"
}

# the clock input pin nearest a point
proc cts_nearest {candidates x y} {
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign [$candidate getAvgXY] found candidate_x candidate_y
    set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}
set macros [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry name pin net
  dict lappend macros $name $pin
}
set ::sram_clock_buffers {}
dict for {name pins} $macros {
  set macro [$block findInst $name]
  lassign [[$macro findITerm [lindex $pins 0]] getAvgXY] found x y
  lassign [cts_nearest $leaves $x $y] best best_distance
  if {$best_distance > [ord::microns_to_dbu 15.0] && [llength $upper] > 0} {
    lassign [cts_nearest $upper $x $y] best best_distance
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] "${name}_clkbuf"]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$best getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$macro findITerm $pin] connect $net
  }
  set halo [ord::microns_to_dbu [lindex $::env(RDU_MACRO_HALO) 0]]
  $buffer setLocation [expr {[[$macro getBBox] xMin] - $halo - [[$buffer getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
  lappend ::sram_clock_buffers [$buffer getName]
  puts [format "cts: %s clocked from the net of %s/%s, %.1f um from its pins" $name [[$best getInst] getName] [[$best getMTerm] getName] \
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
# the two clocks are timed as synchronous, so the short axi tree gets a chain
# of buffers at its root, counted to leave the smaller residue at SS and at
# FF. The clk tree's delay falls from SS to FF by less than an lvt buffer's,
# because much of it is wire, so the chain mixes slvt buffers, whose delay
# falls less, with lvt ones (BUFx4 at 2.9 fF: 23.5 and 15.3 ps at SS and FF
# in slvt, 27.7 and 16.8 ps in lvt). On run p8's placement the estimate of
# clk with M6's wire came 9.9 ps late at SS and 3.1 ps early at FF against
# the extraction, so the chain aims at the clk mean corrected by
# RDU_AXI_OFFSET_PS.
lassign $::env(RDU_AXI_OFFSET_PS) offset_slow offset_fast
proc cts_means {clock} {
  return [lindex [::clock_arrival::measure $clock] 2]
}
proc cts_axi_deficit {} {
  upvar offset_slow offset_slow offset_fast offset_fast
  set clk [cts_means clk]
  set axi [cts_means clk_axi]
  return [list [expr {[dict get $clk slow] + $offset_slow * 1e-12 - [dict get $axi slow]}] \
    [expr {[dict get $clk fast] + $offset_fast * 1e-12 - [dict get $axi fast]}]]
}
set root [$block findNet clk_axi]
set port [[$block findBTerm clk_axi] getBBox]
set chain_x [expr {[$port xMax] / 1000.0 + 1}]
set chain_y [expr {([$port yMin] + [$port yMax]) / 2000.0}]
set added 0
set axi_cells {BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L}
set delays [dict create large {slow 20e-12 fast 13e-12} small {slow 23e-12 fast 13.5e-12}]
for {set round 0} {$round < 4} {incr round} {
  set deficit [cts_axi_deficit]
  lassign [balance_choose $deficit $delays 16 16] large small
  if {$round == 0 && $large + $small > 1} {
    if {$large > 0} {
      incr large -1
    } else {
      incr small -1
    }
  }
  if {$large + $small == 0} {
    break
  }
  set cells [concat [lrepeat $large [lindex $axi_cells 0]] [lrepeat $small [lindex $axi_cells 1]]]
  foreach cell $cells {
    insert_buffer -net [$root getName] -buffer_cell $cell -buffer_name clk_axi_delay_$added \
      -net_name clk_axi_delay_${added}_net -location [list [expr {$chain_x + 0.3 * $added}] $chain_y]
    set root [[[[lindex [$root getITerms] 0] getInst] findITerm Y] getNet]
    incr added
  }
  estimate_parasitics -placement
  set after [cts_axi_deficit]

  # both cells' delays scaled by what the round gave against its forecast
  foreach corner {slow fast} index {0 1} {
    set forecast [expr {$large * [dict get $delays large $corner] + $small * [dict get $delays small $corner]}]
    set scale [expr {([lindex $deficit $index] - [lindex $after $index]) / $forecast}]
    foreach cell {large small} {
      dict set delays $cell $corner [expr {$scale * [dict get $delays $cell $corner]}]
    }
  }
  puts [format "cts: %d buffers on clk_axi, %.1f ps still to add at slow, %.1f ps at fast" $added \
    [expr {[lindex $after 0] * 1e12}] [expr {[lindex $after 1] * 1e12}]]
}
lassign [cts_axi_deficit] left_slow left_fast
puts [format "cts: %d buffers ahead of the clk_axi tree, %.1f ps left at slow and %.1f ps at fast" $added \
  [expr {$left_slow * 1e12}] [expr {$left_fast * 1e12}]]
global_connect
estimate_parasitics -placement
cts_report_latency

# chains again by leaf
# the stitching after global placement could group the free tree's flops only
# by strip and a gate's flops only as a whole, and steps between two leaves of
# one gate took most of the scan-shift hold buffers of a trial on run p8's
# tree (1,498 of 2,054), so the chains are stitched again now that each flop
# has its leaf
source $::env(RDU_FLOW)/scan_chains.tcl
global_connect
estimate_parasitics -placement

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
source $::env(RDU_FLOW)/margins.tcl
margins_apply
repair_design_helper

# setup first, then hold in passes
repair_timing_helper -setup -max_buffer_percent 40
source $::env(RDU_FLOW)/hold_repair.tcl
hold_passes cts -placement {}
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

# the same slacks without the class margins
margins_remove
report_worst_slack -max
report_worst_slack -min
