# the tree builder would give the srams a macro tree of their own, clocked
# well before the flops, so their clock pins come off now and join the
# register tree in the post-tree hook
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {rclk wclk} {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts: [$inst getName]/$name has no clock"
    }
    lappend ::sram_clock_pins [list [$inst getName] $name [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::sram_clock_pins] sram clock pins taken off the clock net"

# clock gates by the net on their clock pin, to check them after the tree
set ::gate_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend ::gate_clocks [list [$inst getName] [[[$inst findITerm CLK] getNet] getName]]
  }
}
