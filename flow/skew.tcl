# USEFUL SKEW, 150 MHZ GRADE
# The lane multipliers fill their cycles at 6.666 ns, while the stages after E5 and E8 have
# over a nanosecond to spare. The product registers are therefore clocked late, in steps of
# one sg13g2_buf_4 (about 0.15 ns at the slow corner), so that E3 to E5 borrow from E6 and
# E7 and E8 borrow from E9 (plan, 150 MHz speed grade). Each group of registers on a leaf
# net gets a chain of buffers, one for each step, beside the registers. The port registers
# keep their places on the tree, since the port budgets count from the mean arrival.
set skew_steps {
  {u_lane*.e3_rotation*} 1
  {u_lane*.e4_gain* u_lane*.harmonic*.e4_harmonic_gain/q*} 2
  {u_lane*.harmonic*.e5_sin_delta* u_lane*.harmonic*.e5_cos_delta*} 3
  {u_lane*.e7_sin_term* u_lane*.e7_cos_term*} 1
  {u_lane*.e8_sum*} 2
}

set skew_groups [dict create]
set skewed 0
set matched [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  foreach {patterns steps} $skew_steps {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict lappend skew_groups [list [[$clock_pin getNet] getName] $steps] $clock_pin
        dict incr matched $patterns
        incr skewed
        break
      }
    }
  }
}

set skew_buffers 0
dict for {key pins} $skew_groups {
  lassign $key net_name steps
  set x 0
  set y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set location [list [expr {double($x) / [llength $pins] / $dbu}] [expr {double($y) / [llength $pins] / $dbu}]]
  set load_pins [get_pins [lmap pin $pins {pin_name $pin}]]
  for {set step 0} {$step < $steps} {incr step} {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $load_pins \
      -buffer_name clkbuf_skew_$skew_buffers -net_name clknet_skew_$skew_buffers -location $location
    incr skew_buffers
  }
}
puts "registers clocked late: $skewed in [dict size $skew_groups] groups, $skew_buffers buffers"
foreach {patterns steps} $skew_steps {
  if {![dict exists $matched $patterns]} {
    error "no register matches the skew group $patterns"
  }
}
