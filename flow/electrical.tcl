# ELECTRICAL REPAIR OF DETOURED NETS
# repair_design judges a net by its Steiner estimate, so a net that the router takes round a
# macro row keeps its slew or capacitance miss: a ramp-reference register drove 350 fF into
# a net of 470 um span that was routed 1.7 mm long, and small placement buffers drove SRAM
# data pins at 0.9 ns against their 0.6 ns limit. On the extracted layout, every net that
# still misses gets an sg13g2_buf_8 beside its driver, which then drives only that buffer.
# A register clock leaf whose slew at the slow corner is over 150 ps (sign-off's limit at the
# typical corner) gets an sg13g2_buf_16 at the middle of its sinks instead, in the first
# round only.
#
# The violators come from report_check_types. Every line of its report is read, and a line
# that is neither a heading, a rule, a blank nor a violation stops the stage.
proc electrical_violators {report_file} {
  report_check_types -max_slew -max_capacitance -violators > $report_file
  set in [open $report_file]
  set pins {}
  while {[gets $in line] >= 0} {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {![regexp {^\s*$|^max (slew|capacitance)$|^Pin\s+Limit|^-+$} $line]} {
      close $in
      error "unread line in $report_file: $line"
    }
  }
  close $in
  return [lsort -unique $pins]
}

proc driver_pin_of {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return $pin
  }
  return ""
}

proc pin_location {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc repair_detoured_nets {tag} {
  set report_file $::env(FLOW_DIR)/reports/$tag.electrical.txt
  set nets {}
  foreach name [electrical_violators $report_file] {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver [driver_pin_of $net]
    # A clock net is left to the leaf repair, a port net to the port buffers.
    if {$driver eq "" || [string match clkbuf_* [get_full_name [get_cells -of_objects $driver]]]} {
      continue
    }
    dict set nets [get_full_name $net] $driver
  }
  set count 0
  dict for {name driver} $nets {
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] -location [pin_location $driver] \
      -buffer_name eco_drive_$count -net_name eco_drive_net_$count
    incr count
  }
  puts "$tag: $count detoured nets given a buffer at their driver"
  return $count
}

proc repair_clock_leaves {tag} {
  # Only the first round adds clock buffers. The hold repair that follows still sees a new
  # leaf net without wires, and in a second round no later round would time it routed: one
  # such buffer there clocked a leaf 0.39 ns after its neighbour, and a scan path between
  # them missed hold by 0.117 ns at the fast corner.
  if {$tag ne "repair"} {
    puts "$tag: clock leaves are repaired in the first round only"
    return 0
  }
  set leaves {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {[get_property $pin slew_max] > 0.15} {
      dict set leaves [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  set count 0
  foreach name [dict keys $leaves] {
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      lassign [pin_location $pin] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr sinks
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $name] \
      -location [list [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]] \
      -buffer_name clkbuf_eco_leaf_$count -net_name clknet_eco_leaf_$count
    incr count
  }
  puts "$tag: $count clock leaves given a buffer at their sinks"
  return $count
}
