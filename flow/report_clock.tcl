set clock_report $::env(FLOW_DIR)/reports/$stage_name.clock.txt
set report [open $clock_report w]

# SLACK BY CORNER
proc slack_summary {scene delay} {
  set worst ""
  set total 0.0
  foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
    set slack [get_property $path slack]
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  if {$worst eq ""} {
    set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    set worst [get_property $path slack]
  }
  return [format "WNS %.3f ns TNS %.2f ns" $worst $total]
}

foreach corner {slow fast} {
  set line "$stage_name: $corner setup [slack_summary $corner max], hold [slack_summary $corner min]"
  puts $line
  puts $report $line
}

# LEAF SINKS
# A leaf is a clock net that drives register or macro clock pins. Its sink count is what
# an ECO flop can still join.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  foreach pin {CLK A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict incr leaves [[$iterm getNet] getName]
    }
  }
}
set histogram {}
set widest 0
dict for {name sinks} $leaves {
  dict incr histogram $sinks
  set widest [expr {max($widest, $sinks)}]
}
foreach sinks [lsort -integer [dict keys $histogram]] {
  puts $report [format "leaves with %2d sinks: %d" $sinks [dict get $histogram $sinks]]
}
puts "$stage_name: widest clock leaf $widest sinks"
puts $report "widest leaf: $widest sinks"
close $report

report_clock_skew -digits 3 >> $clock_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $clock_report
