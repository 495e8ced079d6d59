source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)
set spef $out/rdu_$corner.spef

# one session a corner, because with several loaded the fast view takes the
# slow clock-to-output and hides hold at the chip level
if {$view eq "model"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  set sdc $::env(HANDOFF_WORK)/rdu_func.sdc
} else {
  set sdc $::env(RDU_ROOT)/constraints/rdu_$view.sdc
}
read_spef -corner $corner $spef

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# the constraints set port loads, which are timed only once the parasitics are read again
read_spef -corner $corner $spef

if {$view eq "model"} {
  # the chip's own clock arrival comes on top of the view's
  set_clock_latency -source 0 [all_clocks]
  set model $::env(HANDOFF_WORK)/rdu_$corner.model.lib
  write_timing_model -scene $corner -library_name rdu_$corner $model

  # the model writes the supplies as plain inputs, so they become supply
  # pins at the library's own voltage
  set stream [open $model]
  set text [read $stream]
  close $stream
  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "handoff: rdu_$corner.lib has no nom_voltage"
  }
  set supplies 0
  foreach {name type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    incr supplies [regsub $pattern $text "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $type;\n    \}" text]
  }
  if {$supplies != 2} {
    error "handoff: rdu_$corner.lib has $supplies of its two supply pins as plain inputs"
  }
  regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text

  # arcs of the model
  set constrained [dict create]
  set clocked [dict create]
  set loads [dict create]
  set pin ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      if {$type in {setup_rising hold_rising}} { dict set constrained $pin 1 }
      if {$type eq "rising_edge"} { dict set clocked $pin $clock 1 }
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> numbers] && $type eq "rising_edge"} {
      foreach load [split [string map {" " ""} $numbers] ,] { dict set loads $load 1 }
    }
  }

  # write_timing_model sets the derates aside, writes only the latest
  # clock-to-output and indexes its output tables by the driver's whole load,
  # the net inside the block included, where chip timing looks them up at its
  # own load (24 ps too early at SS on out_header[38] in run p11). The
  # boundary figures are therefore measured again here, with ideal edges.
  set ports [concat [all_inputs] [all_outputs]]
  set_load -pin_load 0 $ports
  set_load -wire_load 0 $ports
  read_spef -corner $corner $spef
  set figures [dict create]
  foreach state {derated plain} {
    if {$state eq "plain"} { unset_timing_derate }
    foreach name [dict keys $constrained] {
      foreach transition {rise fall} {
        foreach path [find_timing_paths -${transition}_from [get_ports $name] -path_delay min_max -group_path_count 100000] {
          set target [$path target_clk]
          if {$target eq "NULL" || !([$path is_check] || [$path is_gated_clock] || [$path is_path_delay])} continue
          set kind [expr {[$path min_max] eq "max" ? "setup" : "hold"}]
          set points [get_property $path points]
          set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
          set capture [expr {[$path target_clk_delay] * 1e12}]
          set check [expr {[$path margin] * 1e12}]
          set figure [expr {$kind eq "setup" ? $data - $capture + $check : $capture - $data + $check}]
          set key [list $name [get_name $target] ${kind}_rising ${transition}_constraint $state]
          if {![dict exists $figures $key] || $figure > [dict get $figures $key]} { dict set figures $key $figure }
        }
      }
    }
  }

  # Clock to output at each load of the output tables, without derates. The
  # parasitics are read again at every load, because a net keeps the port
  # load that it was first timed with until then.
  foreach load [dict keys $loads] {
    set_load -pin_load $load [all_outputs]
    read_spef -corner $corner $spef
    dict for {name clocks} $clocked {
      foreach clock [dict keys $clocks] {
        set edge [expr {[[sta::find_clock $clock] time rise] * 1e12}]
        foreach transition {rise fall} {
          foreach delay {max min} {
            set path [lindex [find_timing_paths -from [get_clocks $clock] -${transition}_to [get_ports $name] -path_delay $delay] 0]
            if {$path eq ""} { error "handoff: no $delay path from $clock to $name" }
            set arrival [expr {[get_property [lindex [get_property $path points] end] arrival] - $edge}]
            dict set figures [list $name $clock rising_edge cell_$transition $delay $load] $arrival
          }
        }
      }
    }
  }

  # The late view takes the latest clock-to-output and the early view the
  # earliest, both without derates, and both keep the model's output slews.
  # Both take the derated setup and hold figures. Every constraint of the
  # model is checked against the plain figure first, so that a derate is
  # never added to a figure that was formed another way.
  set late {}
  set early {}
  set measured 0
  foreach line [split $text "\n"] {
    set early_line $line
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\s*\(\w+\)\s*\{} $line -> table]} {
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> numbers]} {
      set index [split [string map {" " ""} $numbers] ,]
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head numbers tail] && $type in {setup_rising hold_rising rising_edge}} {
      set key [list $pin $clock $type $table]
      if {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
        foreach delay {max min} {
          set values {}
          foreach load $index {
            if {![dict exists $figures [list {*}$key $delay $load]]} { error "handoff: no arrival measured for $key at $load fF" }
            lappend values [format %.5f [dict get $figures [list {*}$key $delay $load]]]
          }
          set result($delay) $head[join $values ,]$tail
        }
        set line $result(max)
        set early_line $result(min)
        incr measured
      } elseif {$type ne "rising_edge"} {
        if {![dict exists $figures [list {*}$key plain]] || ![dict exists $figures [list {*}$key derated]]} {
          error "handoff: no path measured for $key"
        }
        set plain [dict get $figures [list {*}$key plain]]
        if {abs($plain - $numbers) > 0.5} {
          error [format "handoff: %s is %.2f ps in the model and %.2f ps measured" $key $numbers $plain]
        }
        set line $head[format %.5f [expr {$numbers + [dict get $figures [list {*}$key derated]] - $plain}]]$tail
        set early_line $line
        incr measured
      }
    }
    lappend late $line
    lappend early $early_line
  }
  puts "handoff: $measured tables of rdu_$corner.lib measured again"
  regsub {^library \(rdu_[a-z]+\)} [join $early "\n"] "library (rdu_${corner}_early)" early
  set stream [open $out/rdu_$corner.lib w]
  puts -nonewline $stream [join $late "\n"]
  close $stream
  set stream [open $out/rdu_${corner}_early.lib w]
  puts -nonewline $stream $early
  close $stream
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/rdu.lef
  }
} else {
  set stem $out/rdu_${view}_${corner}
  report_worst_slack -max > ${stem}_setup.rpt
  report_tns -max >> ${stem}_setup.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock >> ${stem}_setup.rpt
  report_worst_slack -min > ${stem}_hold.rpt
  report_tns -min >> ${stem}_hold.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock >> ${stem}_hold.rpt
}
