# repair margins by path class
# Repair takes one setup and one hold margin for every path, so the classes
# whose routed slack falls further below the estimate get the difference as
# extra clock uncertainty on their capture clock pins while the flow repairs.
# A pin's uncertainty replaces the clock's, so it is the constraints' own
# figure plus the difference. The pins lose it again before the stage writes
# its constraints, so no later stage or report inherits it.
proc margins_pins {pattern} {
  set pins {}
  foreach inst [get_cells -quiet -hierarchical $pattern] {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    error "margins: no clock pin on the cells $pattern"
  }
  return $pins
}

proc margins_apply {} {
  lassign $::env(RDU_CLOCK_UNCERTAINTY) setup_uncertainty hold_uncertainty
  set uncertainties [dict create]
  foreach {check classes flow_margin} [list setup $::env(RDU_SETUP_CLASSES) $::env(SETUP_SLACK_MARGIN) \
      hold $::env(RDU_HOLD_CLASSES) $::env(HOLD_SLACK_MARGIN)] {
    set index [expr {$check eq "setup" ? 0 : 1}]
    foreach {pattern margin} $classes {
      set pins [margins_pins $pattern]
      foreach pin $pins {
        set name [get_full_name $pin]
        if {![dict exists $uncertainties $name]} {
          dict set uncertainties $name [list $setup_uncertainty $hold_uncertainty]
        }
        set figures [dict get $uncertainties $name]
        lset figures $index [expr {[lindex $figures $index] + $margin - $flow_margin}]
        dict set uncertainties $name $figures
      }
      puts [format "margins: %s margin %s ps on %d clock pins of %s" $check $margin [llength $pins] $pattern]
    }
  }

  # a pin's uncertainty replaces the clock's for both checks, so both are set
  set ::margin_pins {}
  dict for {name figures} $uncertainties {
    set pin [get_pins $name]
    set_clock_uncertainty -setup [lindex $figures 0] $pin
    set_clock_uncertainty -hold [lindex $figures 1] $pin
    lappend ::margin_pins $pin
  }
}

proc margins_remove {} {
  if {![info exists ::margin_pins]} {
    return
  }
  unset_clock_uncertainty -setup -hold $::margin_pins
  unset ::margin_pins
}
