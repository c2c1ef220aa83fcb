# USEFUL SKEW, 150 MHZ GRADE
# The lane multipliers fill their cycles at 6.666 ns, while E6 and E9 have time to spare. The
# product registers are therefore clocked late, so that E3 to E5 borrow from E6 and E7 and E8
# borrow from E9, and the sine tables' magnitude registers borrow from the reference
# registers that they feed (plan, 150 MHz speed grade). Each group is given a target after the mean
# register arrival of the two lane trees, at the slow corner on placement estimates. The
# registers of a group that share a leaf net get a chain of sg13g2_buf_4 beside them, one
# buffer a round, until their mean arrival is within 0.07 ns of the target. The tree alone
# spreads a lane's registers over about 0.3 ns, so a fixed number of buffers would leave
# some capture registers ahead of their launch registers.
set skew_targets {
  {u_lane*.e3_rotation*} 0.15
  {u_lane*.e4_gain* u_lane*.harmonic*.e4_harmonic_gain/q*} 0.30
  {u_lane*.harmonic*.e5_sin_delta* u_lane*.harmonic*.e5_cos_delta*} 0.60
  {u_lane*.e7_sin_term* u_lane*.e7_cos_term*} 0.35
  {u_lane*.e8_sum*} 0.55
  {u_ramp_ref.g_harmonic*.u_*.magnitude*} 0.30
}
estimate_parasitics -placement
set lane_mean [expr {([mean_register_arrival [lindex $lane_roots 0]] + [mean_register_arrival [lindex $lane_roots 1]]) / 2}]

# GROUPS BY LEAF NET
set skew_groups [dict create]
set matched [dict create]
set skewed 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  foreach {patterns offset} $skew_targets {
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {$hit} {
      dict lappend skew_groups [list [[$clock_pin getNet] getName] $offset] $clock_pin
      dict incr matched $patterns
      incr skewed
      break
    }
  }
}
foreach {patterns offset} $skew_targets {
  if {![dict exists $matched $patterns]} {
    error "no register matches the skew group $patterns"
  }
}

# BUFFER ROUNDS
set skew_buffers 0
for {set round 0} {$round < 10} {incr round} {
  set added 0
  dict for {key pins} $skew_groups {
    lassign $key net_name offset
    set arrival 0.0
    set x 0
    set y 0
    foreach pin $pins {
      set arrival [expr {$arrival + [pin_arrival $pin] / [llength $pins]}]
      lassign [$pin getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    if {$arrival >= $lane_mean + $offset - 0.07} {
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [lmap pin $pins {pin_name $pin}]] \
      -buffer_name clkbuf_skew_$skew_buffers -net_name clknet_skew_$skew_buffers \
      -location [list [expr {double($x) / [llength $pins] / $dbu}] [expr {double($y) / [llength $pins] / $dbu}]]
    incr skew_buffers
    incr added
  }
  puts "skew round $round: $added buffers"
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
puts [format "registers clocked late: %d in %d groups, %d buffers, lane mean %.3f ns" \
  $skewed [dict size $skew_groups] $skew_buffers $lane_mean]
