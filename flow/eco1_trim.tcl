source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(RESULTS_DIR)
set start_time [clock seconds]

set ::clock_tree_built 1
read_sdc $::env(RDU_SDC)
set_propagated_clock [all_clocks]

# parasitics of the routed layout, one read per corner, and the constraints
# again so that the port delays count from the mean arrival on it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/7_eco1_trim.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out/7_eco1_trim.spef
}
read_sdc $::env(RDU_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out/7_eco1_trim.spef
}
unset_path_exceptions -hold -from [get_ports in_data*]

proc eco1_trim_report {stage} {
  puts "eco1_trim: $stage"
  report_worst_slack -max
  report_worst_slack -min
  foreach corner $::env(CORNERS) {
    puts "eco1_trim: $stage, corner $corner"
    report_check_types -scenes $corner -max_delay -min_delay -format slack_only
  }
}
eco1_trim_report "routed"

# setup on the routed layout: logic cells on the missing paths go to SLVT,
# whose cells have the footprint and pins of the LVT ones, so no wire
# changes. Registers, clock cells, hold buffers and every net are held.
set before [dict create]
set free 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [$master getName]
  set held [expr {[$master isSequential] || [$master getType] ne "CORE" || [string match hold* [$inst getName]]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set held 1
    }
  }
  $inst setDoNotTouch $held
  if {!$held} {
    incr free
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 1
}
# the resizer's cell swaps report to the incremental global route, which
# must be open (signal 11 in GlobalRouter::addDirtyNet otherwise)
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set hold_before [sta::worst_slack_cmd min]
if {[catch {repair_timing -setup -setup_margin 15 -sequence "vt_swap" -skip_pin_swap -verbose} message]} {
  puts "eco1_trim: repair_timing -setup stopped: $message"
}

# a swap that changed the size goes back to the old size at SLVT
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set old_master [dict get $before $name]
  set master [$inst getMaster]
  if {[$master getName] eq $old_master} continue
  if {[$master getWidth] != [[$db findMaster $old_master] getWidth]} {
    set faster [$db findMaster [regsub {_ASAP7_75t_[A-Z]+$} $old_master {_ASAP7_75t_SL}]]
    if {$faster eq "NULL"} {
      set faster [$db findMaster $old_master]
    }
    $inst swapMaster $faster
  }
  if {[[$inst getMaster] getName] eq $old_master} continue
  lappend swapped $inst
  puts "eco1_trim: $name $old_master -> [[$inst getMaster] getName]"
}

# the swaps stand only if the block's worst hold stays where it was
set hold_after [sta::worst_slack_cmd min]
puts [format "eco1_trim: %d of %d logic cells to SLVT, worst hold %.2f ps before and %.2f ps after" \
  [llength $swapped] $free [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}]]
if {$hold_after < $hold_before - 1e-13} {
  foreach inst $swapped {
    $inst swapMaster [$db findMaster [dict get $before [$inst getName]]]
  }
  puts "eco1_trim: swaps taken back for hold"
  set swapped {}
}
eco1_trim_report "after the swaps"

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
# the swaps are written as a list and made on a fresh copy of the database,
# because this session's swaps took the wires off the 281 nets of the
# swapped cells
set stream [open $out/7_eco1_trim_swaps.tcl w]
foreach inst $swapped {
  puts $stream [list eco1_trim_swap [$inst getName] [[$inst getMaster] getName]]
}
close $stream
puts "eco1_trim: [expr {[clock seconds] - $start_time}] s"
