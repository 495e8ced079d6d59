#!/usr/bin/env tclsh

proc fail {message} {
  puts "SCAN SHIFT FAIL: $message"
  exit 1
}

if {[llength $argv] != 4} {
  fail "usage: run.tcl NETLIST CHAIN_FILE WORK_DIR TIMEOUT_SECONDS"
}
lassign $argv netlist chain_file work timeout_seconds
set here [file dirname [file normalize [info script]]]
if {[info exists env(FLOW_HOME)]} {
  set models $env(FLOW_HOME)/platforms/asap7/verilog/stdcell
} else {
  set models /opt/orfs/flow/platforms/asap7/verilog/stdcell
}
set model_files [list \
  $models/asap7sc7p5t_AO_RVT_TT_201020.v \
  $models/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $models/asap7sc7p5t_OA_RVT_TT_201020.v \
  $models/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  $models/empty.v]

foreach file [list $netlist $chain_file $here/scan_shift_tb.sv $here/scan_cells.v {*}$model_files] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
foreach tool {iverilog vvp timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not installed"
  }
}
file mkdir $work

# the kit has models of the regular threshold voltage only, and every flavor has the same function
set stream [open $netlist r]
set text [read $stream]
close $stream
regsub -all {\mSDFH(x[1-4])_ASAP7_75t_(L|SL|R)\M} $text {scan_shift_SDFH\1} text
regsub -all {\m([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\M} $text {\1_ASAP7_75t_R} text
set sim_netlist $work/netlist.v
set stream [open $sim_netlist w]
puts -nonewline $stream $text
close $stream

set start [clock milliseconds]
set image $work/scan_shift.vvp
if {[catch {exec iverilog -g2012 -s scan_shift_tb -o $image \
    $here/scan_shift_tb.sv $here/scan_cells.v $sim_netlist {*}$model_files >& $work/compile.log}]} {
  puts [exec tail -n 20 $work/compile.log]
  fail "the netlist does not compile, see $work/compile.log"
}

set log $work/scan_shift.log
set status [catch {exec timeout $timeout_seconds vvp -n $image +chains=[file normalize $chain_file] > $log 2>@1} result options]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
if {$status} {
  set code [lindex [dict get $options -errorcode] end]
  if {$code eq "124"} {
    fail "no result within $timeout_seconds s"
  }
  fail "vvp stopped ($result), see $log"
}

set stream [open $log r]
set lines [split [read $stream] "\n"]
close $stream
set verdict ""
foreach line $lines {
  if {[string match "chain *" $line] || [string match "SCAN SHIFT *" $line]} {
    puts $line
  }
  if {[string match "SCAN SHIFT *" $line]} {
    set verdict $line
  }
}
puts [format "scan shift: %.1f s for compile and simulation" $seconds]
if {![string match "SCAN SHIFT PASS*" $verdict]} {
  if {$verdict eq ""} {
    fail "the testbench gave no verdict, see $log"
  }
  exit 1
}
