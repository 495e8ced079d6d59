source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set out $::env(ECO_DIR)

set ::clock_tree_built 1
read_sdc $::env(RDU_SDC)
set_propagated_clock [all_clocks]

# port nets named for their ports
# the netlist writer drives a port from the net of the port's name, so a net
# of that name away from its port (run p8, before the stitching named the scan
# ports' nets) would misconnect the written netlist
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getName] ne [$bterm getName] && [$block findNet [$bterm getName]] ne "NULL"} {
    error "eco: port [$bterm getName] is on net [$net getName], and a net of its name lies inside"
  }
}

# the clock trim's swaps to slvt, found on the same wires by flow/eco_trim.tcl
proc trim_swap {name from to} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    error "eco: the trim's cell $name is not a $from"
  }
  $inst swapMaster [[ord::get_db] findMaster $to]
}
source $out/7_trim_swaps.tcl

# the routed layout with the trim's swaps, which the stage keeps if it
# repairs nothing
write_db $out/7_eco_routed.odb

# parasitics of the routed layout, one read per corner: the trim session
# extracted the same wires (a swap keeps them), and this session extracts
# nothing before its route, because extraction drops the router's patch
# wires from the database in memory and the route keeps every net whose pins
# do not change
set before_spef $out/7_trim.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $before_spef
}

# the constraints again, so that the port delays count from the mean arrival
# on the extracted tree, as at sign-off, and the parasitics again, without
# which the port loads are not timed
read_sdc $::env(RDU_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $before_spef
}

proc eco_report {stage} {
  puts "eco: $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  foreach corner $::env(CORNERS) {
    puts "eco: $stage, corner $corner"
    report_check_types -scenes $corner -max_delay -min_delay -format slack_only
  }
}
eco_report "routed"

# the routed cells stay where they are, so only new and resized cells move
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# the pins of each signal net, to tell later which nets the repair changed
proc eco_net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [eco_net_pins $net]
  }
}

source $::env(FASTROUTE_TCL)
source $::env(RDU_FLOW)/pre_global_route.tcl
margins_remove

# the ingress hold paths count here like any other, so that the stage's
# hold figure is sign-off's
unset_path_exceptions -hold -from [get_ports in_data*]
global_route -start_incremental

# repair would build trees from the global route and stopped on one of them
# (RSZ-0074), so changed nets are estimated from placement and every other
# net keeps its extracted parasitics
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $before_spef
}

# a buffer at every port
# the scan ports were joined after the flow buffered the ports, so a port
# whose net meets anything but one buffer gets one of its own. Unread inputs
# and tied outputs are left as they are.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getSigType] eq "CLOCK"} continue
  set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $masters] == 0 || [string match TIE* [lindex $masters 0]]} continue
  if {[llength $masters] == 1 && [string match BUF* [lindex $masters 0]]} continue
  set name [$bterm getName]
  set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$added"]
  set port_net [odb::dbNet_create $block "port_net_$added"]
  $bterm disconnect
  $bterm connect $port_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco: $name gets port_buffer_$added"
  incr added
}
global_connect
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $before_spef
}

# repair only where the block's slack targets would be missed
# on run p6 the stage's extraction read the same worst setup and hold as
# sign-off's (-11.13 and -7.95 ps), so a layout that meets the targets here is
# left alone. Any change routes nets again, which moves slack by a few ps, so
# a repair aims 5 ps past the targets, and hold repeats until a pass adds no
# cell.
set setup_target 15
set hold_target 5
set setup_worst [sta::worst_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d load misses" \
  [expr {$setup_worst * 1e12}] [expr {$hold_worst * 1e12}] $slew_misses $cap_misses]
if {$slew_misses > 0 || $cap_misses > 0} {
  repair_design
}
if {$setup_worst * 1e12 < $setup_target || $hold_worst * 1e12 < $hold_target} {
  set setup_margin [expr {$setup_target + 5}]
  set hold_margin [expr {$hold_target + 5}]
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent 5 -verbose
  for {set pass 2} {$pass <= 4} {incr pass} {
    set cells [llength [$block getInsts]]
    repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent 5 -verbose
    if {[llength [$block getInsts]] == $cells} {
      break
    }
  }
}

# a cell sized up in place can overlap its neighbour, so it moves too
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# what the repair changed, by kind
set changed 0
set kinds [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  if {![dict exists $before $name]} {
    regsub {_?[0-9]+$} $name {} kind
    dict incr kinds "new $kind"
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $now 0]} {
    dict incr kinds "resized"
  } else {
    dict incr kinds "moved"
  }
}
set removed 0
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
dict for {kind count} $kinds {
  puts "eco: $count cells $kind"
}
puts "eco: $changed cells new, resized or moved, $removed removed"

if {$changed == 0 && $removed == 0} {
  # nothing to route: the routed layout stands as it is
  puts "eco: the routed layout meets the repair's targets, so nothing is routed again"
  file rename -force $out/7_eco_routed.odb $out/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/6_final.sdc $out/6_1_fill.sdc
  exit
}
file delete $out/7_eco_routed.odb

# only nets whose pins changed, or that reach a new, resized or moved cell,
# lose their wires
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_net_pins $net]} {
    dict set touched $name 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets taken off, [dict size $touched] nets touched"

global_route -end_incremental
global_connect
check_placement

# only the touched nets are routed, pass by pass. Should that fail or leave a
# violation, every signal net loses its wires and is routed again from the
# global route, whose guides stay: the flow's own detailed route on the
# repaired placement, which takes as long as the route stage
source $::env(RDU_FLOW)/step_route.tcl
if {[catch {rdu_step_route eco [dict keys $touched]} violations]} {
  puts "eco: the route pass by pass stopped: $violations"
  set violations -1
}
if {$violations != 0 || ![design_is_routed]} {
  puts "eco: every signal net is routed again"
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed signal nets taken off for the detailed route"
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
}
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
if {$violations > 0} {
  error "eco: detailed route left $violations violations"
}

# fillers go back only after routing, as in the flow's own route stage
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# the final stage of the flow takes this as its filled database; it is
# written ahead of the extraction, which drops the patch wires (run p8's
# first ECO database failed sign-off's routing and DRC checks for it)
write_db $out/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $out/6_1_fill.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/7_eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out/7_eco_after.spef
}
eco_report "after the eco"
