source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(RESULTS_DIR)
set start_time [clock seconds]

source $::env(RDU_FLOW)/eco1_routed.tcl
eco1_routed_timing $out/7_eco1_trim.spef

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

# setup on the routed layout: cells on the missing paths are swapped for
# cells of the same footprint, so no wire changes. The resizer swaps logic
# cells to SLVT, with registers, clock cells, hold buffers and every net held,
# after the hold buffers and registers that this script swaps itself.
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

# hold buffers of the stage's own repair on paths under the goal become the
# plain buffer of their width, whose pins take the same access points
# (BUFx4 for HB4xp67), where their output keeps 20 ps of hold. That repair
# timed the new nets without wires, because read_spef drops the estimates of
# the nets that it does not name, so it padded paths that need no padding:
# in run p17 six of its eight buffers sat on axi_rdata inputs that kept 90 to
# 107 ps of hold at FF in sign-off, and those inputs missed setup by up to
# 39.6 ps. Taking the buffers out would reroute their nets, and a route
# pass on this database visits the whole block.
set goal 15
set stream [open $out/eco1_changes.txt]
set changes [split [string trim [read $stream]] "\n"]
close $stream
set unpadded 0
foreach line $changes {
  lassign $line kind name
  if {$kind ne "added" || ![string match hold* $name]} continue
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set plain [$db findMaster [regsub {^HB([0-9])xp67} [$master getName] {BUFx\1}]]
  if {$plain eq "NULL" || $plain eq $master || [$plain getWidth] != [$master getWidth]} continue
  set output [get_pins $name/Y]
  if {[get_property $output slack_max] >= $goal} continue
  $inst setDoNotTouch 0
  $inst swapMaster $plain
  set hold [get_property $output slack_min]
  if {$hold < 20} {
    $inst swapMaster $master
  }
  $inst setDoNotTouch 1
  if {$hold < 20} continue
  puts [format "eco1_trim: %s to %s, setup %.1f ps, hold %.1f ps" $name [$plain getName] [get_property $output slack_max] $hold]
  incr unpadded
}
puts "eco1_trim: $unpadded hold buffers to plain buffers"

# the scan registers at either end of a path under the goal go to SLVT too,
# with the same footprint and pins, where every path into and out of them
# keeps 10 ps of hold at SLVT (the 5 ps target and 5 ps to spare). In a session on run p17 attempt h, the access_word and
# response_data registers at SLVT took response_data[15] from -16.0 to +1.5 ps.
# the paths are read whole before any swap, which would leave them stale
set ends {}
foreach path [find_timing_paths -path_delay max -slack_max $goal -group_path_count 1000 -endpoint_path_count 1] {
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 1} {
      lappend ends $cell
    }
  }
}
set flops {}
foreach cell $ends {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {![string match SDFH* [$master getName]] || [lsearch -exact $flops $inst] >= 0} continue
  set faster [$db findMaster [regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL}]]
  if {$faster eq "NULL" || $faster eq $master || [$faster getWidth] != [$master getWidth]} continue
  $inst setDoNotTouch 0
  $inst swapMaster $faster
  set hold_left 1
  foreach cell_pin [get_pins -of_objects $cell] {
    if {[get_property $cell_pin lib_pin_name] ni {D SI QN}} continue
    set slack [get_property $cell_pin slack_min]
    if {$slack ne "" && $slack < 10} {
      set hold_left 0
    }
  }
  if {$hold_left} {
    lappend flops $inst
  } else {
    $inst swapMaster $master
  }
  $inst setDoNotTouch 1
}
puts "eco1_trim: [llength $flops] registers to SLVT"

if {[catch {repair_timing -setup -setup_margin $goal -sequence "vt_swap" -skip_pin_swap -verbose} message]} {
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
puts [format "eco1_trim: %d cells swapped (%d logic cells free), worst hold %.2f ps before and %.2f ps after" \
  [llength $swapped] $free [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}]]
if {$hold_after < $hold_before - 1e-13} {
  foreach inst $swapped {
    $inst setDoNotTouch 0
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
