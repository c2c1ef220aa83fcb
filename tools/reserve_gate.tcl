# usage: tclsh tools/reserve_gate.tcl STAGES.csv
# Runs the flow's stage gate on ECO 1's reserve (flow/eco_reserve_gate.tcl) on one stage
# table, as the base's placement, tree and repair stages run it; CI runs it on test tables.
if {[llength $argv] != 1} {
  puts stderr "usage: tclsh tools/reserve_gate.tcl STAGES.csv"
  exit 2
}
source [file join [file dirname [info script]] .. flow eco_reserve_gate.tcl]
if {[catch {eco_reserve_gate [lindex $argv 0]} message]} {
  puts "STAGE GATE FAIL: $message"
  exit 1
}
