diff -ru a/Makefile b/Makefile
--- a/Makefile
+++ b/Makefile
@@ -33,7 +33,10 @@
 FLOORPLAN_INPUTS = flow/floorplan.mk flow/rc.tcl flow/columns.tcl flow/checks.tcl \
 	flow/pre_floorplan.tcl flow/post_floorplan.tcl flow/scan_swap.tcl flow/macros.tcl \
 	flow/tapcell.tcl flow/pdn.tcl flow/post_pdn.tcl
-PLACE_INPUTS = flow/place.mk flow/pins.tcl flow/post_global_place.tcl flow/drive_limits.tcl \
+# the pins keep release 1.3's places: RDU_PINS names that release's pin
+# placement, as its io placement wrote it, and a new one reruns this stage
+export RDU_PINS
+PLACE_INPUTS = flow/place.mk flow/pins.tcl $(RDU_PINS) flow/post_global_place.tcl flow/drive_limits.tcl \
 	flow/scan_chains.tcl flow/port_registers.tcl flow/select_trees.tcl flow/post_detail_place.tcl
 CTS_INPUTS = flow/cts.mk flow/pre_cts.tcl flow/cts.tcl flow/clock_balance.tcl flow/port_registers.tcl \
 	flow/hold_repair.tcl flow/scan_chains.tcl flow/margins.tcl
diff -ru a/flow/clock_trim.tcl b/flow/clock_trim.tcl
--- a/flow/clock_trim.tcl
+++ b/flow/clock_trim.tcl
@@ -5,18 +5,28 @@
 # FF against that estimate (run p12, mostly on the tree nets above the groups,
 # later in the north half), which left the balanced registers 41.4 ps apart
 # at SS and 29.2 ps at FF. Here, on the extraction, a group whose latest
-# register lies past the aim from the earliest has one of its own cells
-# swapped from lvt to slvt each round: its pad buffers first, then its gate
-# or leaf buffer, then the buffers under the gate. The slvt cells have the
-# same footprint and pins, so no wire changes. A cell is left alone where
-# its registers would come out ahead of the earliest, and where one of them
-# captures a path with little setup slack, since an earlier capture takes
-# its time from that path.
+# register lies past the aim from the earliest has one of its cells swapped
+# from lvt to slvt each round: its pad buffers first, then its gate or leaf
+# buffer, then the buffers under the gate, and then the tree buffers above
+# its padding, nearest first, where every clock pin under such a buffer is a
+# balanced register. The slvt cells have the same footprint and pins, so no
+# wire changes. A cell is left alone where one of its registers captures a
+# path with little setup slack, since an earlier capture takes its time from
+# that path. A swap is measured and taken back where one of its registers
+# comes out below the latest less the spread limit, or below the earliest if
+# that is lower, at either corner.
+#
+# Groups with long wires in their tree are late at FF and early at SS,
+# because a wire's delay falls less than a cell's from SS to FF. Their swaps
+# take the SS low down, so the SS aim lies below the SS limit: the late
+# groups at SS are taken in first, which leaves room below the low for the
+# groups that are late at FF.
 
 set ::trim_swapped [dict create]
 
 # the register clock pins of the balanced groups, each with the group's own
-# cells from the top of its padding down to the register
+# cells from the top of its padding down to the register, and the tree
+# buffers above the padding, nearest first
 proc trim_chains {} {
   lassign [::clock_arrival::measure clk] name pins means
   set chains [dict create]
@@ -72,6 +82,7 @@
       set cells [list $top]
       set input [$top findITerm A]
     }
+    set shared {}
     while {$input ne "NULL" && [$input getNet] ne "NULL"} {
       set driver ""
       foreach iterm [[$input getNet] getITerms] {
@@ -79,17 +90,50 @@
           set driver [$iterm getInst]
         }
       }
-      if {$driver eq "" || ![string match clk_balance_* [$driver getName]]} {
+      if {$driver eq ""} {
         break
       }
-      set cells [linsert $cells 0 $driver]
+      if {[string match clk_balance_* [$driver getName]] && [llength $shared] == 0} {
+        set cells [linsert $cells 0 $driver]
+      } else {
+        lappend shared $driver
+      }
       set input [$driver findITerm A]
     }
-    dict set chains $pin [list $group $cells $gate]
+    dict set chains $pin [list $group $cells $gate $shared]
   }
   return $chains
 }
 
+# clock pins under a tree buffer, through buffers, inverters and gates
+proc trim_sinks {inst} {
+  set sinks {}
+  set gates {}
+  set todo [list $inst]
+  while {[llength $todo] > 0} {
+    set todo [lassign $todo cell]
+    foreach output [$cell getITerms] {
+      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
+      foreach iterm [[$output getNet] getITerms] {
+        if {![$iterm isInputSignal]} continue
+        set load [$iterm getInst]
+        set master [$load getMaster]
+        if {[string match ICG* [$master getName]]} {
+          lappend gates $load
+          lappend todo $load
+        } elseif {![$master isSequential] && ![$master isBlock] && [$load findITerm A] ne "NULL" && [$load findITerm Y] ne "NULL"} {
+          lappend todo $load
+        } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
+          lappend sinks [$load getName]
+        } else {
+          lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
+        }
+      }
+    }
+  }
+  return [list $sinks $gates]
+}
+
 proc trim_slvt {master} {
   if {![string match *_ASAP7_75t_L $master]} {
     return ""
@@ -134,10 +178,16 @@
   return $worst
 }
 
-# aims {slow fast} in ps; guard {slow fast} in ps, the least distance a
-# swapped cell's registers keep from the earliest; floor in ps, the least
-# setup slack that they have before the swap
-proc clock_trim {aims guard floor} {
+# arrival of clk at each corner on one register clock pin
+proc trim_arrival {pin} {
+  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
+  return [dict get $times clk]
+}
+
+# aims {slow fast} in ps, past which a register is late; limits {slow fast}
+# in ps, the spread that a swap may not widen beyond; floor in ps, the least
+# setup slack that a swapped cell's registers have before the swap
+proc clock_trim {aims limits floor} {
   set chains [trim_chains]
   if {[dict size $chains] == 0} {
     error "trim: no balanced register found on clk"
@@ -145,54 +195,83 @@
   lassign [trim_spread $chains] arrivals low high
   trim_report "before" $low $high
 
-  # registers under each group cell, and the gate under a cell at or above it
+  # registers under each cell, and the gates under a cell at or above a gate
   set below [dict create]
   set gate_below [dict create]
+  set balanced [dict create]
   dict for {pin entry} $chains {
-    lassign $entry group cells gate
+    lassign $entry group cells gate shared
+    dict set balanced [[sta::sta_to_db_inst [$pin instance]] getName] $pin
     set above 1
     foreach cell $cells {
       dict lappend below [$cell getName] $pin
       if {$above && $gate ne ""} {
-        dict set gate_below [$cell getName] [get_cells [$gate getName]]
+        dict set gate_below [$cell getName] [list [get_cells [$gate getName]]]
       }
       if {$cell eq $gate} {
         set above 0
       }
     }
   }
+
+  # a tree buffer above the padding is a candidate only where every clock
+  # pin under it is a balanced register
+  set candidates [dict create]
+  dict for {pin entry} $chains {
+    foreach cell [lindex $entry 3] {
+      set name [$cell getName]
+      if {[dict exists $candidates $name]} continue
+      lassign [trim_sinks $cell] sinks gates
+      set pins {}
+      foreach sink $sinks {
+        if {![dict exists $balanced $sink]} {
+          set pins {}
+          break
+        }
+        lappend pins [dict get $balanced $sink]
+      }
+      dict set candidates $name [llength $pins]
+      if {[llength $pins] == 0} {
+        dict unset below $name
+        continue
+      }
+      dict set below $name $pins
+      dict set gate_below $name [lmap gate $gates { get_cells [$gate getName] }]
+    }
+  }
   set mean_before [lindex [::clock_arrival::measure clk] 2]
 
-  for {set round 0} {$round < 12} {incr round} {
-    set limit [dict create]
-    foreach corner {slow fast} aim $aims {
-      dict set limit $corner [expr {[dict get $low $corner] + $aim * 1e-12}]
+  for {set round 0} {$round < 20} {incr round} {
+    set bound [dict create]
+    set late_from [dict create]
+    foreach corner {slow fast} aim $aims spread $limits {
+      dict set late_from $corner [expr {[dict get $low $corner] + $aim * 1e-12}]
+      dict set bound $corner [expr {min([dict get $low $corner], [dict get $high $corner] - $spread * 1e-12)}]
     }
     set done [dict create]
+    set tried [dict create]
     set late 0
     set count 0
+    set undone 0
     dict for {pin entry} $chains {
-      lassign $entry group cells
-      if {[dict get $arrivals $pin slow] <= [dict get $limit slow] && [dict get $arrivals $pin fast] <= [dict get $limit fast]} continue
+      lassign $entry group cells gate shared
+      if {[dict get $arrivals $pin slow] <= [dict get $late_from slow] && [dict get $arrivals $pin fast] <= [dict get $late_from fast]} continue
       incr late
       if {[dict exists $done $group]} continue
-      dict set done $group 1
-      foreach cell $cells {
-        set master [trim_slvt [[$cell getMaster] getName]]
+      foreach cell [concat $cells $shared] {
+        set name [$cell getName]
+        if {[dict exists $tried $name]} continue
+        dict set tried $name 1
+        if {![dict exists $below $name]} continue
+        set from [$cell getMaster]
+        set master [trim_slvt [$from getName]]
         if {$master eq ""} continue
-        set clear 1
-        foreach register [dict get $below [$cell getName]] {
-          foreach corner {slow fast} margin $guard {
-            if {[dict get $arrivals $register $corner] - $margin * 1e-12 < [dict get $low $corner]} {
-              set clear 0
-            }
-          }
-        }
-        if {!$clear} continue
-        set endpoints [lmap register [dict get $below [$cell getName]] { $register instance }]
-        if {[dict exists $gate_below [$cell getName]]} {
-          lappend endpoints [dict get $gate_below [$cell getName]]
+        set registers [dict get $below $name]
+        set endpoints [lmap register $registers { $register instance }]
+        if {[dict exists $gate_below $name]} {
+          lappend endpoints {*}[dict get $gate_below $name]
         }
+        set clear 1
         foreach endpoint [lsort -unique $endpoints] {
           if {[trim_setup_slack $endpoint] < $floor} {
             set clear 0
@@ -200,14 +279,37 @@
           }
         }
         if {!$clear} continue
-        dict set ::trim_swapped [$cell getName] [list [[$cell getMaster] getName] [$master getName]]
+
+        # the swap stands only where its registers stay above the bound
         $cell swapMaster $master
+        sta::worst_slack_cmd max
+        set moved [dict create]
+        foreach register $registers {
+          dict set moved $register [trim_arrival $register]
+          foreach corner {slow fast} {
+            if {[dict get $moved $register $corner] < [dict get $bound $corner]} {
+              set clear 0
+            }
+          }
+        }
+        if {!$clear} {
+          $cell swapMaster $from
+          puts "trim: $name taken back"
+          incr undone
+          continue
+        }
+        dict set ::trim_swapped $name [list [$from getName] [$master getName]]
+        dict for {register corners} $moved {
+          dict set arrivals $register $corners
+        }
+        dict set done $group 1
         incr count
         break
       }
     }
+    sta::worst_slack_cmd max
     lassign [trim_spread $chains] arrivals low high
-    trim_report [format "round %d, %d registers past the aims, %d cells swapped" $round $late $count] $low $high
+    trim_report [format "round %d, %d registers past the aims, %d cells swapped, %d taken back" $round $late $count $undone] $low $high
     if {$count == 0} {
       break
     }
diff -ru a/flow/eco_trim.tcl b/flow/eco_trim.tcl
--- a/flow/eco_trim.tcl
+++ b/flow/eco_trim.tcl
@@ -25,15 +25,16 @@
 source /opt/signoff/sdc.tcl
 source $::env(RDU_FLOW)/clock_trim.tcl
 
-# Aims of 31 and 22 ps leave 4 and 3 ps of the spread targets (35 and 25 ps)
-# to the reroute of the repair and to sign-off's own extraction, which moved
-# run p12's spread by 0.8 and 0.5 ps. A swap moves its registers by up to
-# about 6 ps at SS and 3 ps at FF, hence the guard. The setup floor is the
-# slack that the repair of the ECO aims at.
-set aims {31 22}
-set guard {6 3}
+# The limits of 25 and 22 ps leave 10 and 3 ps of the spread targets (35 and
+# 25 ps) to the reroute of the repair and to sign-off's own extraction, which
+# moved run p12's spread by 0.8 and 0.5 ps. At SS the aim lies 3 ps inside the
+# limit, which is the room below the low that the groups late at FF take when
+# they are trimmed. The setup floor is the slack that the repair of the ECO
+# aims at.
+set aims {22 22}
+set limits {25 22}
 set setup_floor 20
-clock_trim $aims $guard $setup_floor
+clock_trim $aims $limits $setup_floor
 
 # the ECO session loads the routed database again and makes these swaps
 # before its own extraction, which drops the router's patch wires
diff -ru a/flow/pins.tcl b/flow/pins.tcl
--- a/flow/pins.tcl
+++ b/flow/pins.tcl
@@ -1,27 +1,14 @@
-source $::env(RDU_FLOW)/columns.tcl
-
-proc port_names {patterns} {
-  return [lmap port [get_ports $patterns] { get_full_name $port }]
+# release 1.4 keeps release 1.3's interface: each pin takes the place, layer
+# and shape that release 1.3's io placement gave it, and the io placer that
+# runs after this hook then finds no pin left to place
+if {![info exists ::env(RDU_PINS)] || $::env(RDU_PINS) eq ""} {
+  error "pins: RDU_PINS must name release 1.3's pin placement"
 }
-
-# data slices over and under their columns
-for {set column 0} {$column < 8} {incr column} {
-  lassign [column_span $column] left right
-  set bits {}
-  for {set bit [expr {64 * $column}]} {$bit < 64 * $column + 64} {incr bit} {
-    lappend bits $bit
-  }
-  set_io_pin_constraint -region top:$left-$right -group -order \
-    -pin_names [lmap bit $bits { string cat in_data\[ $bit \] }]
-  set_io_pin_constraint -region bottom:$left-$right -group -order \
-    -pin_names [lmap bit $bits { string cat out_data\[ $bit \] }]
+if {![file readable $::env(RDU_PINS)]} {
+  error "pins: $::env(RDU_PINS) cannot be read"
 }
-
-# header and handshake at the middle of each edge, over the control
-lassign [control_span] left right
-set_io_pin_constraint -region top:$left-$right -pin_names [port_names {in_valid in_ready in_header[*]}]
-set_io_pin_constraint -region bottom:$left-$right -pin_names [port_names {out_valid out_ready out_header[*]}]
-
-# register interface, clocks, resets and test on the west edge
-set_io_pin_constraint -region left:* \
-  -pin_names [port_names {axi_* clk clk_axi rst_n rst_axi_n scan_en test_mode scan_in[*] scan_out[*]}]
+source $::env(RDU_PINS)
+if {![all_pins_placed]} {
+  error "pins: $::env(RDU_PINS) leaves pins of this netlist unplaced"
+}
+puts "pins: every pin placed from $::env(RDU_PINS)"
diff -ru a/flow/scan_chains.tcl b/flow/scan_chains.tcl
--- a/flow/scan_chains.tcl
+++ b/flow/scan_chains.tcl
@@ -53,6 +53,8 @@
   return $net
 }
 
+# the pin joins its new net before the old one is swept, because the sweep
+# can reach the new net through buffers that served only this pin
 proc scan_connect {iterm net} {
   set old [$iterm getNet]
   if {$old eq $net} {
@@ -60,9 +62,11 @@
   }
   if {$old ne "NULL"} {
     $iterm disconnect
-    scan_sweep $old
   }
   $iterm connect $net
+  if {$old ne "NULL"} {
+    scan_sweep $old
+  }
 }
 
 # remove tie cells and buffers that the new connections leave without a load
@@ -159,7 +163,7 @@
     lassign [$inst getLocation] x y
     dict lappend domains [scan_clock_root [$inst findITerm CLK]] [list $x $y $inst]
     lappend scan_flops $inst
-  } elseif {![string match u_reset_* $name] || [$inst findITerm RESETN] eq "NULL"} {
+  } elseif {![string match u_reset_* $name]} {
     error "scan: $name ([$master getName]) is neither a scan flop nor a reset synchronizer stage"
   }
 }
diff -ru a/flow/scan_swap.tcl b/flow/scan_swap.tcl
--- a/flow/scan_swap.tcl
+++ b/flow/scan_swap.tcl
@@ -11,6 +11,11 @@
 set swapped 0
 foreach inst [$block getInsts] {
   if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive flavour]} continue
+
+  # reset synchronizer stages stay off the chains, so that each first stage
+  # feeds the second stage alone
+  if {[string match u_reset_* [$inst getName]]} continue
+
   set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
   set name [$inst getName]
   set clock [[$inst findITerm CLK] getNet]
