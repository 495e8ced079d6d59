# Hold buffers by the endpoints they serve
#
# openroad -exit -no_init scripts/hold_buffers.tcl, with HOLD_ODB naming the
# database. A hold buffer is a cell whose name starts with "hold", as the
# flow's repair names them. Each is counted once, in the first group that one
# of the pins below it (through further buffers) belongs to:
#   sram write pins   an SRAM input pin
#   ingress ports     a path whose start, above it through buffers, is an
#                     input port other than scan_in
#   scan shift        a scan flop's SI pin or a scan_out port
#   other             any other register or port

read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

proc hold_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# pins below a buffer, through further buffers
proc hold_sinks {inst} {
  set net [[$inst findITerm Y] getNet]
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach bterm [$net getBTerms] {
    lappend sinks "port [$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[hold_is_buffer $load]} {
      lappend sinks {*}[hold_sinks $load]
    } elseif {[[$load getMaster] isBlock]} {
      lappend sinks sram
    } else {
      lappend sinks "pin [[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# the input port above a buffer, through further buffers, or ""
proc hold_source {inst} {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![hold_is_buffer $driver]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set groups [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set sinks [hold_sinks $inst]
  set source [hold_source $inst]
  if {"sram" in $sinks} {
    set group "sram write pins"
  } elseif {$source ne "" && ![string match scan_in* $source] && $source ni {scan_en test_mode}} {
    set group "ingress ports"
  } elseif {[lsearch -glob $sinks "pin SI"] >= 0 || [lsearch -glob $sinks "port scan_out*"] >= 0} {
    set group "scan shift"
  } else {
    set group other
  }
  dict incr groups $group
}
if {$total == 0} {
  error "hold_buffers: no hold buffers in $::env(HOLD_ODB)"
}
puts "hold buffers in [file tail $::env(HOLD_ODB)]: $total"
foreach group {"sram write pins" "ingress ports" "scan shift" other} {
  set count [expr {[dict exists $groups $group] ? [dict get $groups $group] : 0}]
  puts [format "  %-16s %6d" $group $count]
}

# the job's bound on hold buffers, where one is given
if {[info exists ::env(HOLD_LIMIT)]} {
  if {$total > $::env(HOLD_LIMIT)} {
    puts "FAIL hold_buffers: $total hold buffers, against at most $::env(HOLD_LIMIT)"
    exit 1
  }
  puts "PASS hold_buffers: $total hold buffers, against at most $::env(HOLD_LIMIT)"
}
