# DIODES AT THE MACROS
# Where the change left a pin without one (flow/macro_diodes.tcl).
source $::env(FRD_ROOT)/flow/macro_diodes.tcl
macro_diodes $block $eco_out 1

# LEGALIZATION
# Cells that the change left as they were are locked, so only new and resized ones move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# ROUTING
# The wires of every net on a new, moved or reconnected pin go, and the router draws them
# again.
# A cell in its old place keeps its wires, except on a pin whose net changed, as after a pin
# swap.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    foreach {pin old_name} [dict get $before_pins $name] {pin new_name} [eco_pin_nets $inst] {
      if {$old_name eq $new_name} {
        continue
      }
      foreach net_name [list $old_name $new_name] {
        set net [$block findNet $net_name]
        if {$net_name ne "" && $net ne "NULL" && ![$net isSpecial]} {
          lappend eco_touched $net
        }
      }
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend eco_touched $net
    }
  }
}
# In the order of the nets' database ids, not of the handles' text, which holds a memory
# address.
set destroyed 0
set touched_by_id [lsort -integer -index 0 -unique [lmap net $eco_touched {list [$net getId] $net}]]
foreach net [lmap entry $touched_by_id {lindex $entry 1}] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "$eco_out: wires of $destroyed nets routed again"
global_route -end_incremental
check_placement -verbose

set stage_name $eco_out
set_thread_count $::env(THREADS)
source $::env(FRD_ROOT)/flow/detail_route.tcl
detail_route_changed $::env(FLOW_DIR)/reports/$eco_out.drc.rpt
source $::env(FRD_ROOT)/flow/antennas.tcl

# FILLER CELLS
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $::env(FLOW_DIR)/$eco_out.odb
