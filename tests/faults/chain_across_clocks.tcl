# deliberate test bug: the scan inputs of a clk flop and a clk_axi flop are swapped, so two chains cross clocks
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/rdu/results/asap7/rdu/base/3_place.odb"}]
read_db $odb_file
set block [ord::get_db_block]

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver == "NULL"} { return "" }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    if {[$driver findITerm $input] == "NULL"} { return "" }
    set net [[$driver findITerm $input] getNet]
  }
  return [expr {$net == "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}

# a flop of each clock whose scan input comes from another scan flop, as unstitched flops feed themselves
array set picked {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  set net [[$inst findITerm SI] getNet]
  if {$net == "NULL"} { continue }
  set from_flop 0
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && $driver != $inst && [string match SDF* [[$driver getMaster] getName]]} { set from_flop 1 }
  }
  set clock [clock_port $inst]
  if {$from_flop && ($clock == "clk" || $clock == "clk_axi") && ![info exists picked($clock)]} {
    set picked($clock) $inst
  }
}
if {![info exists picked(clk)] || ![info exists picked(clk_axi)]} { error "no stitched flops of both clocks in $odb_file" }

set first [$picked(clk) findITerm SI]
set second [$picked(clk_axi) findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "swapped the scan inputs of [$picked(clk) getName] and [$picked(clk_axi) getName]"
write_db $odb_file
