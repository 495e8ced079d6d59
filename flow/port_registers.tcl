# registers clocked early by design: the gates of the column pipeline, whose
# first stage captures in_data, and the free tree's registers whose data input
# is at most three cells from an ingress port. The registers behind out_ready
# are clocked at the mean.

proc port_early_gate {name} {
  foreach pattern $::env(RDU_EARLY_GATES) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_near {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [string match in_* [$bterm getName]]} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
      return 0
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [port_near [$input getNet] [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc port_register {inst} {
  set data [[$inst findITerm D] getNet]
  return [expr {$data ne "NULL" && [port_near $data 3]}]
}

# registers whose data input out_ready reaches through logic alone
proc port_ready_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen [dict create]
  set nets [list [[$block findBTerm out_ready] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}
