# DETAILED ROUTING OF A CHANGED LAYOUT
# On a routed database the router can stop with DRT-1231, a pin without an access point, also
# at a pin whose net the change did not touch: the first build that moved registers off tree
# nets stopped so in its second repair round, at u_lane0.snapshot_memory.macro/A_DIN[0]. The
# router is run again once the wires of the net on the named pin are destroyed too, so that
# it finds the pin's access afresh. Any other error, the same pin a second time, or more than
# eight such pins stop the stage. The router's messages are held until it ends and then
# printed, the caught error marked as handled, since a stage fails on any line that starts
# with [ERROR. Where the router does not stop, nothing else changes.
proc detail_route_changed {report} {
  set block [ord::get_db_block]
  set mended {}
  while 1 {
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1} err]
    set text [utl::redirectStringEnd]
    if {$failed && [regexp {DRT-1231\] Pin \S+ does not have access point} $text]} {
      puts -nonewline [string map {{[ERROR DRT-1231]} {[handled DRT-1231]}} $text]
    } else {
      puts -nonewline $text
    }
    if {!$failed} {
      puts "detail_route_changed: [llength $mended] nets routed afresh for pin access: $mended"
      return
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
      error "detail_route_changed: $err"
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "detail_route_changed: no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      error "detail_route_changed: pin $pin has no net"
    }
    set name [$net getName]
    if {$name in $mended || [llength $mended] >= 8} {
      error "detail_route_changed: DRT-1231 again at $pin (net $name) after $mended"
    }
    lappend mended $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "detail_route_changed: DRT-1231 at $pin, wires of net $name destroyed, routing again"
  }
}
