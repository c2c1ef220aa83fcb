# USEFUL SKEW, 150 MHZ GRADE
# The lane multipliers fill their cycles at 6.666 ns, while E6 and E9 have time to spare. The
# product registers and the sine tables' magnitude registers are therefore clocked late where
# the paths into them are shorter of time than the paths out of them (plan, 150 MHz speed
# grade). The registers of one class on one leaf net form a group. A round reads the setup
# slack into each group (its D pins) and out of it (its Q pins), at the slow corner on
# placement estimates, and puts one sg13g2_buf_4 ahead of the group's clock pins, beside
# them, where the slack in is under 0.1 ns and worse than the slack out by more than two
# buffers (0.25 ns).
# The rounds end when no group takes a buffer, at most ten of them. Fixed offsets from the
# lane mean missed: the tree spreads a lane's registers over about 0.3 ns, and the E2
# registers that launch E3 came up to 0.24 ns after the mean.
set skew_classes {
  {u_lane*.e3_rotation*}
  {u_lane*.e4_gain* u_lane*.harmonic*.e4_harmonic_gain/q*}
  {u_lane*.harmonic*.e5_sin_delta* u_lane*.harmonic*.e5_cos_delta*}
  {u_lane*.e7_sin_term* u_lane*.e7_cos_term*}
  {u_lane*.e8_sum*}
  {u_ramp_ref.g_harmonic*.u_*.magnitude*}
}

# GROUPS BY CLASS AND LEAF NET
set skew_groups [dict create]
set matched [dict create]
set skewed 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  foreach patterns $skew_classes {
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {$hit} {
      dict lappend skew_groups [list [[$clock_pin getNet] getName] $patterns] $inst
      dict incr matched $patterns
      incr skewed
      break
    }
  }
}
foreach patterns $skew_classes {
  if {![dict exists $matched $patterns]} {
    error "no register matches the skew class $patterns"
  }
}

proc group_slack {insts pin_name} {
  set worst 1e30
  foreach inst $insts {
    set slack [get_property [get_pins "[string map {\\ ""} [$inst getName]]/$pin_name"] slack_max]
    if {$slack ne "INF" && $slack ne ""} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# BUFFER ROUNDS
estimate_parasitics -placement
set skew_buffers 0
for {set round 0} {$round < 10} {incr round} {
  set late {}
  dict for {key insts} $skew_groups {
    set slack_in [group_slack $insts D]
    if {$slack_in < 0.1 && [group_slack $insts Q] - $slack_in > 0.25} {
      lappend late $insts
    }
  }
  foreach insts $late {
    set x 0
    set y 0
    set pins {}
    foreach inst $insts {
      set clock_pin [$inst findITerm CLK]
      lassign [$clock_pin getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      lappend pins [pin_name $clock_pin]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pins] \
      -buffer_name clkbuf_skew_$skew_buffers -net_name clknet_skew_$skew_buffers \
      -location [list [expr {double($x) / [llength $insts] / $dbu}] [expr {double($y) / [llength $insts] / $dbu}]]
    incr skew_buffers
  }
  puts "skew round $round: [llength $late] buffers"
  if {![llength $late]} {
    break
  }
  estimate_parasitics -placement
}
puts "registers clocked late: $skewed in [dict size $skew_groups] groups, $skew_buffers buffers"
