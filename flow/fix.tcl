source $::env(FRD_ROOT)/flow/setup.tcl

# LAST ELECTRICAL VIOLATIONS, AS AN ECO ON THE ROUTED DATABASE
# The second repair round decides on the extraction of the first round's wires, and the
# nets that its own buffers make have no extracted wires while it decides (EST-0027). In
# the rebuilt A of release 1.1 that left, on the extraction of its result, two long-wire
# buffers driving 335 and 320 fF against the limit of 300 fF and one SRAM data pin at
# 0.605 ns of slew against 0.595 ns. This stage reads the second round's database with the
# extraction of that very database (repair2.spef) and mends each net that still misses:
#  - a load pin whose slew misses gets an sg13g2_buf_4 beside it that drives it alone;
#  - a driver whose capacitance or slew misses keeps its nearer loads, and an sg13g2_buf_8
#    halfway to the middle of the farther half drives the rest.
# Only the new cells are placed, and only the nets on their pins are routed again. The
# stage fails if it finds a violation it cannot mend, or one that it has already mended.
read_db $::env(FLOW_DIR)/repair2.odb
set ::clock_tree_built 1
read_sdc $::env(FRD_ROOT)/constraints/frd.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set stage_name fix
source $::env(FRD_ROOT)/flow/check_constraints.tcl
source $::env(FRD_ROOT)/flow/corner_spef.tcl
read_corner_spefs $::env(FLOW_DIR)/repair2.spef
source $::env(FRD_ROOT)/flow/electrical.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

set violators [electrical_violators $::env(FLOW_DIR)/reports/fix.electrical.txt]
puts "fix: [llength $violators] pins miss a slew or capacitance limit on the extracted layout"
set mended_nets {}
set count 0
foreach name $violators {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  if {[dict exists $mended_nets $net_name]} {
    continue
  }
  set driver [driver_pin_of $net]
  if {$driver eq ""} {
    error "fix: $name is on a net without a driver"
  }
  if {[string match clkbuf_* [get_full_name [get_cells -of_objects $driver]]]} {
    error "fix: $name is on a clock net, which this stage leaves to the tree"
  }
  if {[get_property $pin direction] eq "input"} {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [pin_location $pin] \
      -buffer_name fix_load_$count -net_name fix_load_net_$count
    puts "fix: $name gets a buffer beside it"
  } else {
    lassign [pin_location $driver] driver_x driver_y
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      lassign [pin_location $load] x y
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $load]
    }
    set loads [lsort -real -index 0 $loads]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach load $far {
      lassign $load distance x y load_pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins $load_pin
    }
    # Halfway between the driver and the middle of the farther loads, so that each of the
    # two drivers takes about half of the wire.
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -location [list [expr {($driver_x + $sum_x / [llength $far]) / 2}] [expr {($driver_y + $sum_y / [llength $far]) / 2}]] \
      -buffer_name fix_split_$count -net_name fix_split_net_$count
    puts "fix: $net_name keeps [expr {[llength $loads] - [llength $far]}] loads, a buffer drives the other [llength $far]"
  }
  dict set mended_nets $net_name 1
  incr count
}
puts "fix: $count nets mended"

# Unchanged cells are locked while the new ones are legalized.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set wire_net [$iterm getNet]
    if {$wire_net ne "NULL" && ![$wire_net isSpecial] && [$wire_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$wire_net getWire]
    }
  }
}
global_route -end_incremental
check_placement -verbose

set_thread_count $::env(THREADS)
detailed_route -output_drc $::env(FLOW_DIR)/reports/fix.drc.rpt -verbose 1
source $::env(FRD_ROOT)/flow/antennas.tcl

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $::env(FLOW_DIR)/fix.odb
