#!/usr/bin/env tclsh

# deliberate test fault: the scan inputs of the first two scan flops in the
# netlist are swapped, so the shift simulation must fail on the copy

if {[llength $argv] != 2} {
  puts stderr "usage: swap_scan_inputs.tcl NETLIST BROKEN_NETLIST"
  exit 1
}
lassign $argv netlist broken
set stream [open $netlist r]
set text [read $stream]
close $stream

set scan_inputs {}
foreach {whole body} [regexp -all -inline -indices {\mSDFHx[1-4]_ASAP7_75t_[A-Z]+\s[^;]*?\.SI\(([^()]*)\)} $text] {
  lappend scan_inputs $body
}
if {[llength $scan_inputs] < 2} {
  puts stderr "swap_scan_inputs: $netlist has fewer than two scan flops"
  exit 1
}
lassign $scan_inputs first second
set first_net [string range $text {*}$first]
set second_net [string range $text {*}$second]
if {[string trim $first_net] eq [string trim $second_net]} {
  puts stderr "swap_scan_inputs: the first two scan flops share their scan input"
  exit 1
}
set text [string replace $text {*}$second $first_net]
set text [string replace $text {*}$first $second_net]

file mkdir [file dirname $broken]
set stream [open $broken w]
puts -nonewline $stream $text
close $stream
puts "swap_scan_inputs: swapped scan inputs [string trim $first_net] and [string trim $second_net] in $broken"
