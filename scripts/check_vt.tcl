set slvt_limit_pct 32.0

if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  puts "FAIL check_vt: no readable database in CHECK_ODB"
  exit 2
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block == "NULL"} {
  puts "FAIL check_vt: $::env(CHECK_ODB) holds no block"
  exit 2
}

# count by flavour
array set cells {R 0 L 0 SL 0}
set spacers 0
set taps 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    incr macros
  } elseif {$type == "CORE_SPACER"} {
    incr spacers
  } elseif {$type == "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    incr taps
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    incr cells($flavour)
  } else {
    lappend unknown [$master getName]
  }
}
set total [expr {$cells(R) + $cells(L) + $cells(SL)}]

puts "database: $::env(CHECK_ODB)"
puts "standard cells by flavour (logic, flops, buffers, clock cells and tie cells):"
foreach flavour {R L SL} {
  set share [expr {$total > 0 ? 100.0 * $cells($flavour) / $total : 0.0}]
  puts [format "  %-3s %8d  %5.1f%%" $flavour $cells($flavour) $share]
}
puts [format "  all %8d" $total]
puts "left out: $spacers fill and decap cells, $taps tap cells, $macros macros"

# verdict
if {[llength $unknown] > 0} {
  puts "FAIL check_vt: [llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
  exit 1
}
if {$total == 0} {
  puts "FAIL check_vt: the database holds no standard cells"
  exit 1
}
set slvt_pct [expr {100.0 * $cells(SL) / $total}]
if {$slvt_pct > $slvt_limit_pct} {
  puts [format "FAIL check_vt: SLVT share %.2f%% is over the limit of %.0f%%" $slvt_pct $slvt_limit_pct]
  exit 1
}
puts [format "PASS check_vt: SLVT share %.2f%% is within the limit of %.0f%%" $slvt_pct $slvt_limit_pct]
