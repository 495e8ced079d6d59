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
