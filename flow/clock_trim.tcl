# late clock groups swapped to slvt on the routed tree
#
# The balance pads each group on wires estimated from placement, and the
# routed tree then moves the groups by -19 to +5 ps at SS and -4 to +13 ps at
# FF against that estimate (run p12, mostly on the tree nets above the groups,
# later in the north half), which left the balanced registers 41.4 ps apart
# at SS and 29.2 ps at FF. Here, on the extraction, a group whose latest
# register lies past the aim from the earliest has one of its own cells
# swapped from lvt to slvt each round: its pad buffers first, then its gate
# or leaf buffer, then the buffers under the gate. The slvt cells have the
# same footprint and pins, so no wire changes. A cell is left alone where
# its registers would come out ahead of the earliest, and where one of them
# captures a path with little setup slack, since an earlier capture takes
# its time from that path.

set ::trim_swapped [dict create]

# the register clock pins of the balanced groups, each with the group's own
# cells from the top of its padding down to the register
proc trim_chains {} {
  lassign [::clock_arrival::measure clk] name pins means
  set chains [dict create]
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net [[$inst findITerm CLK] getNet]

    # drivers up to the gate, or up to the root on the free tree
    set drivers {}
    set gate ""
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
      lappend drivers $driver
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set gate $driver
        set input [$driver findITerm CLK]
      } else {
        set input [$driver findITerm A]
      }
      if {$gate ne "" || $input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    if {[llength $drivers] == 0} continue

    # the group's own cells: under a gate everything down from it, on the
    # free tree the leaf, and the padding above either
    if {$gate ne ""} {
      set group [$gate getName]
      set cells [lreverse $drivers]
      set early 0
      foreach pattern $::env(RDU_EARLY_GATES) {
        if {[string match $pattern $group]} {
          set early 1
        }
      }
      if {$early} continue
      set top $gate
      set input [$gate findITerm CLK]
    } else {
      set top [lindex $drivers 0]
      set group [$top getName]
      if {[string match clk_port_leaf_* $group] || [string match clk_ready_leaf_* $group]} continue
      set cells [list $top]
      set input [$top findITerm A]
    }
    while {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set driver ""
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match clk_balance_* [$driver getName]]} {
        break
      }
      set cells [linsert $cells 0 $driver]
      set input [$driver findITerm A]
    }
    dict set chains $pin [list $group $cells $gate]
  }
  return $chains
}

proc trim_slvt {master} {
  if {![string match *_ASAP7_75t_L $master]} {
    return ""
  }
  set swapped [[ord::get_db] findMaster [string range $master 0 end-1]SL]
  return [expr {$swapped eq "NULL" ? "" : $swapped}]
}

proc trim_spread {chains} {
  lassign [::clock_arrival::measure clk] name pins means
  set low [dict create slow 1 fast 1]
  set high [dict create slow 0 fast 0]
  set arrivals [dict create]
  dict for {pin entry} $chains {
    dict for {corner time} [dict get $pins $pin] {
      dict set arrivals $pin $corner $time
      dict set low $corner [expr {min([dict get $low $corner], $time)}]
      dict set high $corner [expr {max([dict get $high $corner], $time)}]
    }
  }
  return [list $arrivals $low $high]
}

proc trim_report {label low high} {
  puts [format "trim: %s, balanced registers %.1f to %.1f ps at SS (%.1f), %.1f to %.1f ps at FF (%.1f)" $label \
    [expr {[dict get $low slow] * 1e12}] [expr {[dict get $high slow] * 1e12}] \
    [expr {([dict get $high slow] - [dict get $low slow]) * 1e12}] \
    [expr {[dict get $low fast] * 1e12}] [expr {[dict get $high fast] * 1e12}] \
    [expr {([dict get $high fast] - [dict get $low fast]) * 1e12}]]
}

# worst setup slack at a register's data inputs, in ps
proc trim_setup_slack {instance} {
  set worst 1e9
  foreach input [get_pins -of_objects $instance -filter "direction == input"] {
    if {[get_property $input lib_pin_name] eq "CLK"} continue
    set slack [get_property $input slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# aims {slow fast} in ps; guard {slow fast} in ps, the least distance a
# swapped cell's registers keep from the earliest; floor in ps, the least
# setup slack that they have before the swap
proc clock_trim {aims guard floor} {
  set chains [trim_chains]
  if {[dict size $chains] == 0} {
    error "trim: no balanced register found on clk"
  }
  lassign [trim_spread $chains] arrivals low high
  trim_report "before" $low $high

  # registers under each group cell, and the gate under a cell at or above it
  set below [dict create]
  set gate_below [dict create]
  dict for {pin entry} $chains {
    lassign $entry group cells gate
    set above 1
    foreach cell $cells {
      dict lappend below [$cell getName] $pin
      if {$above && $gate ne ""} {
        dict set gate_below [$cell getName] [get_cells [$gate getName]]
      }
      if {$cell eq $gate} {
        set above 0
      }
    }
  }
  set mean_before [lindex [::clock_arrival::measure clk] 2]

  for {set round 0} {$round < 12} {incr round} {
    set limit [dict create]
    foreach corner {slow fast} aim $aims {
      dict set limit $corner [expr {[dict get $low $corner] + $aim * 1e-12}]
    }
    set done [dict create]
    set late 0
    set count 0
    dict for {pin entry} $chains {
      lassign $entry group cells
      if {[dict get $arrivals $pin slow] <= [dict get $limit slow] && [dict get $arrivals $pin fast] <= [dict get $limit fast]} continue
      incr late
      if {[dict exists $done $group]} continue
      dict set done $group 1
      foreach cell $cells {
        set master [trim_slvt [[$cell getMaster] getName]]
        if {$master eq ""} continue
        set clear 1
        foreach register [dict get $below [$cell getName]] {
          foreach corner {slow fast} margin $guard {
            if {[dict get $arrivals $register $corner] - $margin * 1e-12 < [dict get $low $corner]} {
              set clear 0
            }
          }
        }
        if {!$clear} continue
        set endpoints [lmap register [dict get $below [$cell getName]] { $register instance }]
        if {[dict exists $gate_below [$cell getName]]} {
          lappend endpoints [dict get $gate_below [$cell getName]]
        }
        foreach endpoint [lsort -unique $endpoints] {
          if {[trim_setup_slack $endpoint] < $floor} {
            set clear 0
            break
          }
        }
        if {!$clear} continue
        dict set ::trim_swapped [$cell getName] [list [[$cell getMaster] getName] [$master getName]]
        $cell swapMaster $master
        incr count
        break
      }
    }
    lassign [trim_spread $chains] arrivals low high
    trim_report [format "round %d, %d registers past the aims, %d cells swapped" $round $late $count] $low $high
    if {$count == 0} {
      break
    }
  }
  set mean_after [lindex [::clock_arrival::measure clk] 2]
  puts [format "trim: %d cells swapped to slvt in all, mean register arrival of clk moved by %.1f ps at SS and %.1f ps at FF" \
    [dict size $::trim_swapped] [expr {([dict get $mean_after slow] - [dict get $mean_before slow]) * 1e12}] \
    [expr {([dict get $mean_after fast] - [dict get $mean_before fast]) * 1e12}]]
  set late 0
  dict for {pin entry} $chains {
    foreach corner {slow fast} aim $aims {
      if {[dict get $arrivals $pin $corner] > [dict get $low $corner] + $aim * 1e-12} {
        incr late
        break
      }
    }
  }
  if {$late > 0} {
    puts "trim: $late balanced registers left past the aims"
  }
}
