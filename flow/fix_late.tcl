# LATE CLOCKS AND HOLD, SECOND PASS
# Registers under 0.1 ns of setup slack, the margin of the sizing above, each take up to
# three buffers in a row, which drive their clock pins alone.
set late_total 0
for {set round 0} {$round < 3} {incr round} {
  set late_cells {}
  # Pin slacks, not paths: reading the endpoint of some paths crashed the timer.
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == D"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack >= 0.1} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set output [get_pins -quiet -of_objects $cell -filter "name == Q"]
    if {[llength [get_pins -quiet -of_objects $cell -filter "name == CLK"]] && [llength $output]
        && [get_property $output slack_max] >= 0.3} {
      lappend late_cells [get_full_name $cell]
    }
  }
  # The registers are chosen before any buffer goes in.
  foreach name [lsort -unique $late_cells] {
    set clock_pin [get_pins $name/CLK]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $clock_pin -location [pin_location $clock_pin] \
      -buffer_name clkbuf_fix_0 -net_name clknet_fix_0
    puts "fix: $name clocked one more buffer late"
  }
  incr late_total [llength [lsort -unique $late_cells]]
  if {![llength $late_cells]} {
    break
  }
}
puts "fix: $late_total late clock buffers"

# A clock wire that takes over 0.25 ns to one of its loads (a leaf of lane 0's E0
# registers 0.55 ns away put them 0.60 ns after the mean, against the port registers'
# 0.5 ns) gets an sg13g2_buf_8 halfway, which drives the loads that are over 0.15 ns away.
set splits {}
foreach driver [get_pins -quiet clkbuf*/X] {
  set net [get_nets -of_objects $driver]
  set start [get_property $driver arrival_max_rise]
  set far {}
  set worst 0.0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set wire [expr {[get_property $load arrival_max_rise] - $start}]
    set worst [expr {max($worst, $wire)}]
    if {$wire > 0.15} {
      lappend far $load
    }
  }
  if {$worst <= 0.25} {
    continue
  }
  lassign [pin_location $driver] driver_x driver_y
  set sum_x 0.0
  set sum_y 0.0
  foreach load $far {
    lassign [pin_location $load] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set location [list [expr {($driver_x + $sum_x / [llength $far]) / 2}] [expr {($driver_y + $sum_y / [llength $far]) / 2}]]
  puts [format "fix: clock net %s reaches its farthest load in %.3f ns, a buffer drives %d loads" [get_full_name $net] $worst [llength $far]]
  lappend splits [list $far $location]
}
foreach entry $splits {
  lassign $entry far location
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $far -location $location \
    -buffer_name clkbuf_fix_split_0 -net_name clknet_fix_split_0
}
repair_timing -hold -hold_margin 0.03 -repair_tns 100
