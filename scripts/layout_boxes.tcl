read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]

# cells that an ECO added, drawn in a colour of their own
set marked [dict create]
if {[info exists ::env(MARK)] && $::env(MARK) ne ""} {
  set stream [open $::env(MARK)]
  foreach line [split [read $stream] "\n"] {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "added"} {
      dict set marked [lindex $fields 1] 1
    }
  }
  close $stream
  if {[dict size $marked] == 0} {
    error "layout_boxes: $::env(MARK) names no added cell"
  }
}
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set box [$inst getBBox]
  if {[$master isBlock]} { set kind macro
  } elseif {[string match TAPCELL* $name]} { set kind tap
  } elseif {[string match SDF* $name] || [string match DFF* $name]} { set kind flop
  } elseif {[string match ICG* $name]} { set kind gate
  } elseif {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]} { set kind buffer
  } elseif {[string match TIE* $name] || [string match FILL* $name] || [string match DECAP* $name]} { set kind fill
  } else { set kind logic }
  if {[dict exists $marked [$inst getName]]} { set kind eco }
  if {![$inst isPlaced]} continue
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
