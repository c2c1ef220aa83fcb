set timing_report $::env(FLOW_DIR)/reports/$stage_name.timing.rpt
set table_file $::env(FLOW_DIR)/reports/$stage_name.stages.csv

# WORST SLACK AND TNS
set worst 1e30
set total 0.0
set failing 0
foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
  set slack [get_property $path slack]
  set worst [expr {min($worst, $slack)}]
  set total [expr {$total + $slack}]
  incr failing
}
if {$failing == 0} {
  set path [lindex [find_timing_paths -scenes slow -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set worst [get_property $path slack]
}
set summary [format "%s: slow setup WNS %.3f ns, TNS %.2f ns, %d failing endpoints" $stage_name $worst $total $failing]
puts $summary

# WORST PATH PER PIPELINE STAGE
# Lane stages are named by their registers, E6 by the write-back registers. Shared logic is
# grouped by unit, and the macro inputs (port A address at E1, port B write-back after E6)
# form a group of their own.
set groups {
  E0 {u_lane*.e0_*}
  E1 {u_lane*.e1_*}
  E2 {u_lane*.e2_* u_lane*.*.e2_*}
  E3 {u_lane*.e3_* u_lane*.*.e3_*}
  E4 {u_lane*.e4_* u_lane*.*.e4_*}
  E5 {u_lane*.e5_* u_lane*.*.e5_*}
  E6 {u_lane*.e6_* u_lane*.wb_* u_lane*.*.wb_*}
  E7 {u_lane*.e7_* u_lane*.*.e7_*}
  E8 {u_lane*.e8_*}
  E9 {u_lane*.tone_*}
  ramp_ref {u_ramp_ref.*}
  frame {u_frame.*}
  core_regs {u_core_regs.*}
  apb {u_apb.*}
  lane_control {u_lane*.cal_pending_q* u_lane*.cal_port_enable_q* u_lane*.channel_q*}
  clock_gates {}
  macro_pins {}
  outputs {}
}
set table [open $table_file w]
puts $table "group,slack_ns,startpoint,endpoint"
foreach {group patterns} $groups {
  if {$group eq "outputs"} {
    set endpoints [all_outputs]
  } elseif {$group eq "clock_gates"} {
    set endpoints [get_pins -quiet {u_lane*.lane_gate.gate/GATE u_lane*.bypass_gate.gate/GATE}]
  } elseif {$group eq "macro_pins"} {
    set endpoints [get_pins -of_objects [get_cells -quiet u_lane*.*_memory.macro] -filter "direction == input"]
  } else {
    set endpoints [get_cells -quiet $patterns]
  }
  if {![llength $endpoints]} {
    error "no registers match the $group group"
  }
  set path [lindex [find_timing_paths -scenes slow -path_delay max -to $endpoints -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts $table "$group,,,"
    continue
  }
  set slack [get_property $path slack]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts $table [format "%s,%.3f,%s,%s" $group $slack $from $to]
  puts [format "  %-10s %8.3f  %s -> %s" $group $slack $from $to]
  set endpoint($group) [get_property $path endpoint]
}

# E5 LOW-BIT CONES
# The rounding change registers a sticky OR of the discarded low bits of each update
# product in E5, that is the kept product bits below the lowest bit that E5 reads. Their
# cones are held against the required time at the worst E5 register. Synthesis can share
# the lowest product bit with other logic, so loaded bits below the first unread one are
# skipped.
set pin $endpoint(E5)
set e5_required [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) + [get_property $pin slack_max]}]
set buses {}
foreach net [get_nets -quiet {u_lane*.update_*_product* u_lane*.*.update_*_product*}] {
  if {[regexp {^(.*)\[([0-9]+)\]$} [get_full_name $net] -> bus bit]} {
    dict lappend buses $bus [list $bit $net]
  }
}
set low_arrival 0.0
set low_bits 0
dict for {bus bits} $buses {
  set bits [lsort -integer -index 0 $bits]
  set found 0
  foreach entry $bits {
    lassign $entry bit net
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      if {$found} {
        break
      }
      continue
    }
    incr found
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set low_arrival [expr {max($low_arrival, [get_property $driver arrival_max_rise], [get_property $driver arrival_max_fall])}]
      incr low_bits
    }
  }
}
if {$low_bits == 0} {
  error "no discarded update product bits found"
}
set low_slack [expr {$e5_required - $low_arrival}]
puts $table [format "E5_low_bits,%.3f,%d discarded product bits,latest at %.3f ns" $low_slack $low_bits $low_arrival]
puts [format "  %-10s %8.3f  %d discarded product bits, latest at %.3f ns" E5_low_bits $low_slack $low_bits $low_arrival]
close $table

# PATHS
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $timing_report
report_checks -scenes slow -path_delay max -to [get_cells -quiet {u_lane*.wb_* u_lane*.*.wb_*}] -group_path_count 3 -format full_clock_expanded -fields {slew fanout} -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
