source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_START)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(ECO1_DIR)
set start_time [clock seconds]

set ::clock_tree_built 1
read_sdc $::env(RDU_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO1_SPEF)
}

proc eco1_report {stage} {
  puts "eco1: $stage"
  report_worst_slack -max
  report_worst_slack -min
  foreach corner $::env(CORNERS) {
    puts "eco1: $stage, corner $corner"
    report_check_types -scenes $corner -max_delay -min_delay -format slack_only
  }
}
eco1_report "base"

# names as the netlist writer gives them, with brackets escaped in the database
proc eco1_find {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "eco1: no [string tolower $kind] named $name"
}

proc eco1_net {name} {
  return [eco1_find Net $name]
}

# a port meets the logic only through its input buffer
proc eco1_buffered {net} {
  if {[llength [$net getBTerms]] == 0} {
    return $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match input* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# the start state, to tell later which cells and nets changed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
set touched [dict create]
proc eco1_touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

source $::env(FASTROUTE_TCL)
source $::env(RDU_FLOW)/pre_global_route.tcl
margins_remove

# the ingress hold paths count here like any other, so that the stage's
# hold figure is sign-off's
unset_path_exceptions -hold -from [get_ports in_data*]
global_route -start_incremental

# nets of the start that the patch reads, with their setup slack before it
set stream [open $::env(ECO1_PATCH)]
set patch_text [read $stream]
close $stream
set created [dict create]
set tapped [dict create]
foreach line [split $patch_text "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "net"} {
    dict set created [lindex $fields 1] 1
  } elseif {[lindex $fields 0] eq "connect" && ![dict exists $created [lindex $fields 3]]} {
    dict set tapped [lindex $fields 3] 1
  }
}
# a start net within 150 ps of setup may meet the patch through a tap: the
# patch's wire alone cost an AO221x1 100 ps in run p17 (decode start[13],
# from +22 to -76 ps)
set tap_slack 150
set critical [dict create]
foreach name [dict keys $tapped] {
  set net [eco1_net $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} {
        error "eco1: no timing pin for the driver of [$net getName]"
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $tap_slack} {
        set endpoints {}
        foreach path [find_timing_paths -through $pin -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $tap_slack] {
          lappend endpoints [file dirname [get_full_name [$path pin]]]
        }
        dict set critical [$net getName] [list $slack $endpoints]
      }
    }
  }
}
puts "eco1: the patch reads [dict size $tapped] start nets, [dict size $critical] of them within $tap_slack ps of setup"

# the patch from scripts/eco_cones.py, applied line by line
set added_cells {}
set added_registers {}
set replaced_registers {}
set replaced_names {}
set swept_from {}
foreach line [split $patch_text "\n"] {
  if {[string index $line 0] eq "#" || $line eq ""} continue
  set fields [split $line "\t"]
  set command [lindex $fields 0]
  switch -- $command {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    cell {
      set master [$db findMaster [lindex $fields 2]]
      if {$master eq "NULL"} {
        error "eco1: no master [lindex $fields 2]"
      }
      lappend added_cells [odb::dbInst_create $block $master [lindex $fields 1]]
    }
    connect {
      set inst [eco1_find Inst [lindex $fields 1]]
      set iterm [$inst findITerm [lindex $fields 2]]
      set net [eco1_net [lindex $fields 3]]
      if {[$iterm isInputSignal]} {
        set net [eco1_buffered $net]
      }
      $iterm connect $net
      eco1_touch $net
    }
    register {
      set name [string map {[ \\[ ] \\]} [lindex $fields 1]]
      set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] $name]
      [$flop findITerm QN] connect [eco1_net [lindex $fields 2]]
      [$flop findITerm D] connect [eco1_net [lindex $fields 3]]
      eco1_touch [eco1_net [lindex $fields 3]]
      lappend added_registers $flop
    }
    replace {
      # a register that changes its cell keeps its clock and output nets and
      # its place, inside the old cell's footprint
      set old [eco1_find Inst [lindex $fields 1]]
      set clock [[$old findITerm CLK] getNet]
      set output [[$old findITerm QN] getNet]
      lassign [$old getLocation] x y
      set orient [$old getOrient]
      foreach iterm [$old getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          eco1_touch $net
          if {![$iterm isOutputSignal] && $net ne $clock} {
            lappend swept_from $net
          }
        }
      }
      lappend replaced_names [$old getName]
      odb::dbInst_destroy $old
      set name [string map {[ \\[ ] \\]} [lindex $fields 2]]
      set flop [odb::dbInst_create $block [$db findMaster [lindex $fields 3]] $name]
      [$flop findITerm CLK] connect $clock
      [$flop findITerm QN] connect $output
      set data [eco1_buffered [eco1_net [lindex $fields 4]]]
      [$flop findITerm D] connect $data
      eco1_touch $data
      $flop setOrient $orient
      $flop setLocation [expr {$x + 3 * [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
      $flop setPlacementStatus PLACED
      lappend replaced_registers $flop
    }
    reconnect {
      set iterm [[eco1_find Inst [lindex $fields 1]] findITerm [lindex $fields 2]]
      set old [$iterm getNet]
      eco1_touch $old
      lappend swept_from $old
      $iterm disconnect
      set net [eco1_buffered [eco1_net [lindex $fields 3]]]
      $iterm connect $net
      eco1_touch $net
    }
    default {
      error "eco1: unread patch line $line"
    }
  }
}
puts "eco1: [llength $added_cells] cells and [llength $added_registers] registers added, [llength $replaced_registers] replaced"
set reconnected [dict create]
foreach line [split $patch_text "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "reconnect"} {
    dict set reconnected [string map {\\ {}} [[eco1_find Inst [lindex $fields 1]] getName]] 1
  }
}



# logic left without loads goes, back to the registers
set removed {}
set queue $swept_from
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[$net isSpecial] || [llength [$net getBTerms]] > 0} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq ""} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || [string match ICG* [$master getName]]} continue
  set outputs_used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      incr outputs_used
    }
  }
  if {$outputs_used > 0} continue
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && ![$iterm isOutputSignal] && ![$input isSpecial]} {
      lappend queue $input
      eco1_touch $input
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "eco1: [llength $removed] cells without loads removed"

# a critical start net meets the patch through one buffer beside its driver,
# so that it carries one small pin more and none of the patch's wire, unless
# its critical paths all end at registers that the patch takes over, where
# the buffer would only lengthen them
set taps 0
set tapped_cells {}
dict for {name entry} $critical {
  lassign $entry slack endpoints
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set kept [lsearch -all -inline -not -exact [lmap endpoint $endpoints {dict exists $reconnected [string map {\\ {}} $endpoint]}] 1]
  if {[llength $kept] == 0} {
    puts "eco1: [$net getName] ($slack ps) is not tapped, its critical paths all end at registers that the patch takes over"
    continue
  }
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[lsearch -exact $added_cells [$iterm getInst]] >= 0} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0 || $driver eq ""} continue
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] eco1_tap_$taps]
  set branch [odb::dbNet_create $block eco1_tap_net_$taps]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  lappend tapped_cells $buffer
  incr taps
}
puts "eco1: $taps taps on critical start nets"

# new cells start at the mean of the centres of the nets they meet, each
# net's centre the mean of its other pins. Nets of more than 16 pins are left
# out unless a cell meets no other, because a select or enable that spans
# the block pulled a cone's cells apart (run p17: the cone of
# response_data[15] ran back and forth between x = 74 and 119 um).
set placed_pins {}
proc eco1_mean {inst {limit 16}} {
  set xs 0.0
  set ys 0.0
  set nets 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $limit} continue
    set net_xs 0
    set net_ys 0
    set count 0
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
      set box [$peer getBBox]
      incr net_xs [expr {([$box xMin] + [$box xMax]) / 2}]
      incr net_ys [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr net_xs [expr {([$box xMin] + [$box xMax]) / 2}]
      incr net_ys [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    if {$count > 0} {
      set xs [expr {$xs + double($net_xs) / $count}]
      set ys [expr {$ys + double($net_ys) / $count}]
      incr nets
    }
  }
  if {$nets == 0} {
    if {$limit < 1000000} {
      return [eco1_mean $inst 1000000]
    }
    return {}
  }
  return [list [expr {round($xs / $nets)}] [expr {round($ys / $nets)}]]
}

set new_cells [concat $added_cells $added_registers]
for {set pass 0} {$pass < 8} {incr pass} {
  set positions {}
  foreach inst $new_cells {
    lappend positions [eco1_mean $inst]
  }
  foreach inst $new_cells position $positions {
    if {$position ne ""} {
      $inst setLocation {*}$position
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "eco1: [$inst getName] meets no placed pin"
  }
}
set new_cells [concat $new_cells $tapped_cells $replaced_registers]

# new flops take the clock leaf of the nearest register of their clock, and
# a leaf takes no more sinks than the fullest leaf of the tree has, so that
# no leaf's delay or slew grows past what the balance already covers
proc eco1_distance {a b} {
  set pa [$a getLocation]
  set pb [$b getLocation]
  return [expr {abs([lindex $pa 0] - [lindex $pb 0]) + abs([lindex $pa 1] - [lindex $pb 1])}]
}
set registers {}
set sinks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L" && [lsearch -exact $added_registers $inst] < 0} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [string match clknet_leaf_*_clk_regs [$clock getName]]} {
      lappend registers $inst
      dict incr sinks [$clock getName]
    }
  }
}
set fullest [tcl::mathfunc::max {*}[dict values $sinks]]
foreach flop $added_registers {
  set ranked {}
  foreach inst $registers {
    lappend ranked [list [eco1_distance $flop $inst] $inst]
  }
  set leaf ""
  foreach entry [lsort -integer -index 0 $ranked] {
    set nearest [lindex $entry 1]
    set candidate [[$nearest findITerm CLK] getNet]
    if {[dict get $sinks [$candidate getName]] < $fullest} {
      set leaf $candidate
      break
    }
  }
  if {$leaf eq ""} {
    error "eco1: no clock leaf has room for [$flop getName]"
  }
  [$flop findITerm CLK] connect $leaf
  dict incr sinks [$leaf getName]
  eco1_touch $leaf
  puts "eco1: [$flop getName] on [$leaf getName] ([dict get $sinks [$leaf getName]] sinks), beside [$nearest getName]"
}

# new flops go into the chain after the nearest scanned register, in a row
# ordered by place, each taking its enable from the register before it
set chains [open $::env(ECO1_CHAINS)]
set stage_of [dict create]
set chain_text [read $chains]
close $chains
foreach line [split $chain_text "\n"] {
  set fields [split [string trim $line] " "]
  if {[lindex $fields 0] eq "stage"} {
    dict set stage_of [string map {\\ {}} [lindex $fields 3]] [lrange $fields 1 2]
  }
}
set anchor ""
set best 0
foreach inst $registers {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $stage_of $name]} continue
  set distance [eco1_distance [lindex $added_registers 0] $inst]
  if {$anchor eq "" || $distance < $best} {
    set anchor $inst
    set best $distance
  }
}
set order {}
set left $added_registers
set current $anchor
while {[llength $left] > 0} {
  set nearest ""
  foreach flop $left {
    set distance [eco1_distance $current $flop]
    if {$nearest eq "" || $distance < $best} {
      set nearest $flop
      set best $distance
    }
  }
  lappend order $nearest
  set left [lsearch -all -inline -not -exact $left $nearest]
  set current $nearest
}
set anchor_out [[$anchor findITerm QN] getNet]
set next_inputs {}
foreach iterm [$anchor_out getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    lappend next_inputs $iterm
  }
}
if {[llength $next_inputs] > 1} {
  error "eco1: [$anchor getName] feeds [llength $next_inputs] scan inputs"
}
# the step into the new flops and their scan enable each get a buffer of
# their own, so that the step is a new net that hold repair may pad and the
# enable net of the start keeps its load
set step_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] eco1_scan_step]
set step_net [odb::dbNet_create $block eco1_scan_step_net]
[$step_buffer findITerm A] connect $anchor_out
[$step_buffer findITerm Y] connect $step_net
set enable_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] eco1_scan_enable]
set enable [odb::dbNet_create $block eco1_scan_enable_net]
[$enable_buffer findITerm A] connect [[$anchor findITerm SE] getNet]
[$enable_buffer findITerm Y] connect $enable
foreach buffer [list $step_buffer $enable_buffer] {
  $buffer setLocation {*}[[lindex $order 0] getLocation]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
}
eco1_touch $anchor_out
eco1_touch [[$anchor findITerm SE] getNet]
set previous $step_net
foreach flop $order {
  [$flop findITerm SI] connect $previous
  [$flop findITerm SE] connect $enable
  set previous [[$flop findITerm QN] getNet]
}
foreach iterm $next_inputs {
  $iterm disconnect
  $iterm connect $previous
  dict set reconnected [string map {\\ {}} [[$iterm getInst] getName]] 1
}
eco1_touch $previous
lassign [dict get $stage_of [string map {\\ {}} [$anchor getName]]] chain index
puts "eco1: [llength $order] flops join chain $chain after stage $index ([$anchor getName])"

# the chain list for the scan shift simulation, with the new stages in place
set stream [open $out/scan_chains.txt w]
set inserted 0
foreach line [split [string trimright $chain_text "\n"] "\n"] {
  set fields [split [string trim $line] " "]
  if {[lindex $fields 0] eq "chain" && [lindex $fields 1] eq $chain} {
    set line "chain $chain [lindex $fields 2] [expr {[lindex $fields 3] + [llength $order]}] [lindex $fields 4] [lindex $fields 5]"
  }
  if {[lindex $fields 0] eq "stage" && [lindex $fields 1] eq $chain && [lindex $fields 2] > $index} {
    set polarity [lindex $fields 4]
    if {[llength $order] % 2 == 1} {
      set polarity [expr {$polarity eq "true" ? "inverted" : "true"}]
    }
    set line "stage $chain [expr {[lindex $fields 2] + [llength $order]}] [lindex $fields 3] $polarity"
  }
  puts $stream $line
  if {[lindex $fields 0] eq "stage" && [lindex $fields 1] eq $chain && [lindex $fields 2] == $index} {
    set polarity [lindex $fields 4]
    set stage $index
    foreach flop $order {
      set polarity [expr {$polarity eq "true" ? "inverted" : "true"}]
      incr stage
      puts $stream "stage $chain $stage [$flop getName] $polarity"
    }
    set inserted 1
  }
}
close $stream
if {!$inserted} {
  error "eco1: stage $index of chain $chain not found in the chain list"
}

# only the new cells are legalized, into the gaps that the fill leaves
foreach filler $fillers {
  odb::dbInst_destroy [$block findInst [lindex $filler 0]]
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
  }
}

# a new cell keeps a site clear on each side, because one that abutted a
# start cell took the last access point of its scan enable pin in trial e1
# (DRT-1231 fourteen minutes into the detailed route)
set_placement_padding -instances [lmap inst $new_cells {sta::find_instance [$inst getName]}] -left 1 -right 1
detailed_placement
check_placement

# timing of the new logic only: every start cell is held as it is, except
# the registers whose inputs the patch moved, which the hold repair must be
# able to buffer
set new_nets [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set new_nets [[$iterm getNet] getName] 1
    }
  }
}
set held 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && ![dict exists $reconnected [string map {\\ {}} [$inst getName]]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
set held_nets 0
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "eco1: $held start cells and $held_nets start nets held"

# setup with every net estimated from placement. read_spef drops the
# estimates of the nets that it does not name, which left the new nets
# without wires and read +16.3 ps where the routed patch had -245 ps in run
# p17. The new cells are only resized, to a faster threshold or a larger
# size: buffering stops on a held pin (ODB-0370).
# the class margins stand for the fall from the estimate to the routed
# slack while the repair works
estimate_parasitics -placement
margins_apply
eco1_report "patched, estimated from placement"
report_checks -path_delay max -group_path_count 5 -format end
if {[catch {repair_timing -setup -setup_margin 15 -sequence "vt_swap,sizeup" -verbose} message]} {
  puts "eco1: repair_timing -setup stopped: $message"
}

# the start's logic cells on the paths that still miss may go to the faster
# threshold, whose cells have the same footprint and pins, so no start cell
# moves and no wire changes. A move that changes a cell's size is taken back
# to the same size at the faster threshold.
set swappable 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0 || [string match hold* [$inst getName]]} continue
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} continue
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {!$clock} {
    $inst setDoNotTouch 0
    incr swappable
  }
}
if {[catch {repair_timing -setup -setup_margin 15 -sequence "vt_swap" -skip_pin_swap -verbose} message]} {
  puts "eco1: repair_timing -setup on start cells stopped: $message"
}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lsearch -exact $new_cells $inst] >= 0} continue
  set old_master [lindex [dict get $before $name] 0]
  set master [$inst getMaster]
  if {[$master getName] eq $old_master} continue
  if {[$master getWidth] != [[$db findMaster $old_master] getWidth]} {
    set faster [$db findMaster [regsub {_ASAP7_75t_[A-Z]+$} $old_master {_ASAP7_75t_SL}]]
    if {$faster eq "NULL"} {
      set faster [$db findMaster $old_master]
    }
    $inst swapMaster $faster
  }
  incr swapped
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && ![dict exists $reconnected [string map {\\ {}} [$inst getName]]]} {
    $inst setDoNotTouch 1
  }
}
puts "eco1: $swapped of $swappable start logic cells to the faster threshold"
eco1_report "patched, after setup repair, estimated from placement"
margins_remove
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -format full_clock

# hold with every start net at its extraction, which leaves out the few pins
# that the patch added to it, and the new nets without wires. From
# placement, the ingress and handshake nets that the patch reads lost up to
# 17 ps of hold that they keep once routed.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO1_SPEF)
}
eco1_report "patched, before hold repair"
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -format full_clock
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "eco1: $slew_misses slew and $cap_misses load misses before repair"
# a pass can leave endpoints that the next one mends (trial e4), so passes
# repeat until one adds no cell
for {set pass 1} {$pass <= 4} {incr pass} {
  set cells [llength [$block getInsts]]
  if {[catch {repair_timing -hold -setup_margin 15 -hold_margin 10 -max_buffer_percent 2 -verbose} message]} {
    puts "eco1: repair_timing -hold stopped: $message"
  }
  if {$pass > 1 && [llength [$block getInsts]] == $cells} {
    break
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# the block must not end with more hold buffers than it started with, so for
# each buffer that the repair added one of the start's goes, where the hold
# slack through it less its own delay leaves at least 25 ps (the 5 ps target
# and 20 ps for the rerouted net)
proc eco1_hold_count {names} {
  return [llength [lsearch -all -glob $names hold*]]
}
set start_buffers [eco1_hold_count [dict keys $before]]
set recovered 0
set kept [dict create]
while {[eco1_hold_count [lmap inst [$block getInsts] {$inst getName}]] > $start_buffers} {
  set best ""
  set best_slack 25
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name] || ![dict exists $before $name] || [dict exists $kept $name]} continue
    set output [get_pins $name/Y]
    if {[get_property $output slack_min] < $best_slack || [get_property $output slack_max] < 50} continue
    set input [get_pins $name/A]
    set delay 0
    foreach edge {rise fall} {
      set delay [expr {max($delay, [get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge])}]
    }
    set left [expr {[get_property $output slack_min] - $delay}]
    if {$left >= $best_slack} {
      set best $inst
      set best_slack $left
    }
  }
  if {$best eq ""} {
    puts "eco1: no hold buffer of the start can go"
    break
  }
  set name [$best getName]
  set input [[$best findITerm A] getNet]
  set output [[$best findITerm Y] getNet]
  # by odb, because the resizer's remove_buffers stops on GRT-0703 while the
  # incremental global route is open
  if {[llength [$output getBTerms]] > 0} {
    dict set kept $name 1
    continue
  }
  set loads [lsearch -all -inline -not -exact [$output getITerms] [$best findITerm Y]]
  odb::dbInst_destroy $best
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
  odb::dbNet_destroy $output
  eco1_touch $input
  lappend removed $name
  incr recovered
  puts "eco1: hold buffer $name removed, [format %.1f $best_slack] ps of hold left through it"
}
puts "eco1: $recovered hold buffers of the start removed"
eco1_report "patched, after repair"

set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
    lappend repaired $inst
    foreach iterm [$inst getITerms] {
      eco1_touch [$iterm getNet]
    }
  }
}
puts "eco1: [llength $repaired] cells added by repair"
detailed_placement
check_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# the start cells stay where they were
set moved 0
set resized 0
dict for {name entry} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[$inst getLocation] ne [lindex $entry 1]} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne [lindex $entry 0]} {
    incr resized
  }
}
puts "eco1: $moved start cells moved, $resized resized"
if {$moved > 0} {
  error "eco1: start cells moved"
}

# nets whose kept wire ends on a pin's own M2 bar away from the pin's access
# point lose their wires too: a router window whose edge falls between the two
# takes the pin in with no access point inside (DRT-1231). Ends within 0.4 um
# keep their wires: with a limit of 0.2 um the list held 9,733 nets, over the
# 3,000 that the stage may reroute.
write_db $out/7_eco1_scan.odb
exec $::env(OPENROAD_EXE) -python -exit $::env(RDU_FLOW)/eco1_free_nets.py \
  $out/7_eco1_scan.odb $out/eco1_free_nets.txt 400 >@ stdout 2>@ stderr
file delete $out/7_eco1_scan.odb
set stream [open $out/eco1_free_nets.txt]
set freed 0
foreach name [split [string trim [read $stream]] "\n"] {
  if {$name ne "" && ![dict exists $touched $name]} {
    eco1_touch [eco1_net $name]
    incr freed
  }
}
close $stream
puts "eco1: $freed nets with a wire end on an M2 pin bar freed"

# only nets whose pins changed lose their wires
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco1: wires of $destroyed nets taken off, [dict size $touched] nets touched"

global_route -end_incremental
global_connect
write_db $out/7_eco1_placed.odb

# only the nets that lost their wires are routed, pass by pass
source $::env(RDU_FLOW)/step_route.tcl
set violations [rdu_step_route eco1 [dict keys $touched]]
if {![design_is_routed]} {
  error "eco1: nets left unrouted"
}
if {$violations > 0} {
  error "eco1: detailed route left $violations violations"
}

# the old fill goes back where it still fits, new fill takes the rest.
# filler_placement would fill over the kept fill cells, so the gaps are
# filled here.
# spans of the rows that no placed cell covers, as {y x0 x1 row}
proc eco1_gaps {} {
  set block [ord::get_db_block]
  set heights [dict create]
  foreach row [$block getRows] {
    dict set heights [[$row getBBox] yMin] [[$row getSite] getHeight]
  }
  set row_ys [lsort -integer [dict keys $heights]]
  set used [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    foreach y $row_ys {
      if {$y >= [$box yMax]} break
      if {$y + [dict get $heights $y] > [$box yMin]} {
        dict lappend used $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  set gaps {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set cursor [$box xMin]
    set spans {}
    if {[dict exists $used $y]} {
      set spans [lsort -integer -index 0 [dict get $used $y]]
    }
    foreach span $spans {
      lassign $span x0 x1
      if {$x1 <= $cursor} continue
      if {$x0 >= [$box xMax]} break
      if {$x0 > $cursor} {
        lappend gaps [list $y $cursor $x0 $row]
      }
      set cursor $x1
    }
    if {$cursor < [$box xMax]} {
      lappend gaps [list $y $cursor [$box xMax] $row]
    }
  }
  return $gaps
}

# each gap takes the widest fill cell that fits, from its left end
proc eco1_fill {gaps} {
  set block [ord::get_db_block]
  set masters {}
  foreach name $::env(FILL_CELLS) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "eco1: no fill cell $name"
    }
    lappend masters [list [$master getWidth] $master]
  }
  set masters [lsort -integer -decreasing -index 0 $masters]
  set count 0
  foreach gap $gaps {
    lassign $gap y x end row
    while {$x < $end} {
      set fit ""
      foreach entry $masters {
        if {[lindex $entry 0] <= $end - $x} {
          set fit $entry
          break
        }
      }
      if {$fit eq ""} {
        error "eco1: a gap of [expr {$end - $x}] at ($x, $y) takes no fill cell"
      }
      set inst [odb::dbInst_create $block [lindex $fit 1] "FILLER_eco1_$count"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr count
      incr x [lindex $fit 0]
    }
  }
  return $count
}

set restored 0
foreach filler $fillers {
  lassign $filler name master location orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  incr restored
}
set rows [dict create]
foreach inst [concat $new_cells $repaired] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set overlapped 0
set fill_removed {}
foreach filler $fillers {
  set other [$block findInst [lindex $filler 0]]
  set box [$other getBBox]
  if {![dict exists $rows [$box yMin]]} continue
  foreach span [dict get $rows [$box yMin]] {
    if {[$box xMin] < [lindex $span 1] && [$box xMax] > [lindex $span 0]} {
      lappend fill_removed [$other getName]
      odb::dbInst_destroy $other
      incr overlapped
      break
    }
  }
}
puts "eco1: [expr {$restored - $overlapped}] fill cells kept, $overlapped under new cells removed"
set gaps [eco1_gaps]
puts "eco1: [eco1_fill $gaps] fill cells placed in [llength $gaps] gaps"
global_connect
check_placement

# what sign-off's frozen check is told to expect
set stream [open $out/eco1_changes.txt w]
foreach name [concat $replaced_names $removed] {
  puts $stream "removed $name"
}
foreach name $fill_removed {
  puts $stream "fill $name"
}
# the new flops and the replaced synchronizer stages join the clock tree
foreach flop [concat $added_registers $replaced_registers] {
  puts $stream "register [$flop getName]"
}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    puts $stream "added [$inst getName]"
  }
}
close $stream

write_db $out/6_1_fill.odb
file copy -force $::env(ECO1_SDC) $out/6_1_fill.sdc
puts "eco1: [expr {[clock seconds] - $start_time}] s"
