# Clock latency report: the arrival of each clock at every register and
# SRAM clock pin, at each corner the session has, overall and by group.
#
# Run inside the flow (make clock-latency), which loads the libraries of both
# corners. LATENCY_ODB names the database; LATENCY_SPEF_SLOW and
# LATENCY_SPEF_FAST, when set, give the parasitics of each corner, and without
# them the wires are estimated from placement. LATENCY_OUT names the report.
#
# Groups: PLACE/sram for the macro clock pins, PLACE/gated:NAME for registers
# behind a clock gate (NAME is the gate's module path without its indices) and
# PLACE/free for registers on the ungated tree, PLACE being columnN or control
# from the first part of the instance name; "registers" counts every register,
# "srams" every SRAM clock pin and "all" both. The lines balance-CLASS give the
# means of the clock balance's own groups (each gate, each leaf of the free
# tree), one value a group, for the balanced, early and mean classes, so their
# min and max are the spread of the group means; registers-CLASS gives the
# registers of each class.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LATENCY_ODB)
read_sdc $::env(RDU_SDC)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
if {[info exists ::env(LATENCY_SPEF_SLOW)] && $::env(LATENCY_SPEF_SLOW) ne ""} {
  read_spef -corner slow $::env(LATENCY_SPEF_SLOW)
  read_spef -corner fast $::env(LATENCY_SPEF_FAST)
  set source "extracted parasitics"
} else {
  estimate_parasitics -placement
  set source "parasitics estimated from placement"
}
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]

# the group of one clock pin, from the cells that drive its clock net
proc latency_group {inst} {
  set name [$inst getName]
  set place control
  if {[regexp {^u_column_([0-9]+)} $name -> column]} {
    set place "column$column"
  }
  if {[[$inst getMaster] isBlock]} {
    return "$place/sram"
  }
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    return other
  }
  set net [$pin getNet]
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
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$driver getName]
      break
    }
    if {![info exists leaf]} {
      set leaf [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  # the balance's own group: the gate, or the leaf buffer of the free tree
  if {[info exists gate]} {
    set class balanced
    foreach pattern $::env(RDU_EARLY_GATES) {
      if {[string match $pattern $gate]} {
        set class early
      }
    }
    set ::latency_balance($inst) [list $class "gate $gate"]
  } elseif {[info exists leaf]} {
    set class balanced
    if {[string match clk_port_leaf_* $leaf]} {
      set class early
    } elseif {[string match clk_ready_leaf_* $leaf]} {
      set class mean
    }
    set ::latency_balance($inst) [list $class "leaf $leaf"]
  }

  if {[info exists gate]} {
    # the gate's module path without its indices
    regsub -all {\\?\[[0-9]+\\?\]} $gate {} gate
    regsub {^u_column_[0-9]+\.} $gate {} gate
    regsub {\.[^.]*$} $gate {} gate
    return "$place/gated:$gate"
  }
  return "$place/free"
}

set out [open $::env(LATENCY_OUT) w]
proc emit {line} {
  puts $::out $line
  puts "latency: $line"
}
emit "# clock latency of [file tail $::env(LATENCY_ODB)], $source, in ps"
emit "# clock corner group pins mean min max"
foreach clock {clk clk_axi} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $pins] == 0} {
    error "latency: $clock reaches no register"
  }
  set groups [dict create]
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set group [latency_group $inst]
    dict for {corner time} $corners {
      dict lappend groups "$corner all" $time
      dict lappend groups "$corner $group" $time
      if {![string match */sram $group]} {
        dict lappend groups "$corner registers" $time
      }
    }
  }
  # the sram clock pins, which the mean leaves out
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *] -filter "direction == input"] {
    if {![string match *clk [get_property $pin lib_pin_name]]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set group [latency_group $inst]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals $clock]} continue
    dict for {corner time} [dict get $arrivals $clock] {
      dict lappend groups "$corner all" $time
      dict lappend groups "$corner $group" $time
      dict lappend groups "$corner srams" $time
    }
  }
  # means of the balance's groups: the spread of the means, by class
  set balance [dict create]
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![info exists ::latency_balance($inst)]} continue
    lassign $::latency_balance($inst) class key
    dict for {corner time} $corners {
      dict lappend balance [list $corner $class] $key $time
      dict lappend groups "$corner registers-$class" $time
    }
  }
  dict for {class_key values} $balance {
    lassign $class_key corner class
    set sums [dict create]
    set counts [dict create]
    foreach {key time} $values {
      dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $time}]
      dict incr counts $key
    }
    set means [dict values [dict map {key sum} $sums { expr {$sum / [dict get $counts $key]} }]]
    dict lappend groups "$corner balance-$class" {*}$means
  }

  foreach key [lsort [dict keys $groups]] {
    lassign $key corner group
    set times [dict get $groups $key]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    emit [format "%s %s %s %d %.1f %.1f %.1f" $clock $corner $group [llength $times] \
      [expr {$mean * 1e12}] [expr {[tcl::mathfunc::min {*}$times] * 1e12}] \
      [expr {[tcl::mathfunc::max {*}$times] * 1e12}]]
  }
}
close $out
