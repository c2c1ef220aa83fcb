# POWER RECOVERY ON THE EXTRACTED LAYOUT
# The repair stages size cells up for paths that are critical in one round and may not be
# in the next; release 1.0 ended with 214 sg13g2_nand2_2, 196 sg13g2_buf_2 and 96
# sg13g2_buf_4 on paths with slack to spare. This step, run in the first repair round on
# that round's extracted parasitics, takes such cells one size down:
#  - only cells with a smaller size of the same function that is not on the dont-use list;
#  - never a clock cell, a macro, a tie, a fill or an antenna cell, nor a cell on a clock net;
#  - only where the worst setup slack through the cell's output is at least
#    RECOVER_SLACK (0.5 ns by default) at the slow corner.
# Every downsized cell that then lies on a path below the floor is put back. The floor is
# the lower of the round's setup margin and the worst slack before the step, for setup, and
# the lower of the hold margin and the worst hold slack before it, for hold, so the step
# never takes the margin. The round then repairs the electrical limits, setup and hold
# again, and recover_check stops it if either is still under its floor.
# Sizing leaves the wires where they are; the round's ECO routing redraws the nets of the
# resized cells.

proc recover_master_ladder {} {
  set ladder {}
  foreach cell [get_lib_cells */sg13g2_*] {
    set name [get_name $cell]
    if {[regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> base size]} {
      dict lappend ladder $base $size
    }
  }
  return $ladder
}

proc recover_worst_slack {delay} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  return [get_property $path slack]
}

proc recover_power_step {tag setup_margin hold_margin} {
  set floor_slack [expr {[info exists ::env(RECOVER_SLACK)] ? $::env(RECOVER_SLACK) : 0.5}]
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ladder [recover_master_ladder]
  set dont_use $::dont_use_cells
  set setup_before [recover_worst_slack max]
  set hold_before [recover_worst_slack min]
  set setup_floor [expr {min($setup_margin, $setup_before)}]
  set hold_floor [expr {min($hold_margin, $hold_before)}]

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base size] || $size == 1} {
      continue
    }
    if {[string match clk* $name] || [string match delaybuf* $name] || [regexp {^(tie|fill|decap|antenna)} [string range $base 7 end]]} {
      continue
    }
    # Kept cells, the spare cells among them, keep their size (plan, Spare cells).
    if {[$inst isDoNotTouch]} {
      continue
    }
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    if {$on_clock || ![dict exists $ladder $base]} {
      continue
    }
    set smaller ""
    foreach candidate [lsort -integer -decreasing [dict get $ladder $base]] {
      if {$candidate < $size && [lsearch -exact $dont_use ${base}_$candidate] < 0} {
        set smaller ${base}_$candidate
        break
      }
    }
    if {$smaller eq ""} {
      continue
    }
    # A name that ABC gave in a speed-mapped adder holds a backslash of its own
    # (sum\[0\]\\sg13g2_xor2_1), which only the name as stored finds.
    set cell [get_cells -quiet [string map {\\ ""} $name]]
    if {![llength $cell]} {
      set cell [get_cells $name]
    }
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF"} {
        set worst [expr {min($worst, $slack)}]
      }
    }
    if {$worst < $floor_slack} {
      continue
    }
    lappend changed [list $inst $master]
    $inst swapMaster [$db findMaster $smaller]
  }
  puts "$tag: [llength $changed] cells with at least $floor_slack ns of setup slack taken one size down"

  # Put back every downsized cell on a path below the floor, until none is left.
  set ::recover_downsized {}
  foreach entry $changed {
    dict set ::recover_downsized [[lindex $entry 0] getName] $entry
  }
  set restored [recover_put_back $setup_floor $hold_floor]
  set setup_after [recover_worst_slack max]
  set hold_after [recover_worst_slack min]
  puts [format "%s: %d cells put back; %d stay downsized; setup WNS %.3f -> %.3f ns, hold WNS %.3f -> %.3f ns" \
    $tag $restored [dict size $::recover_downsized] $setup_before $setup_after $hold_before $hold_after]
  set ::recover_floors [list $setup_floor $hold_floor]
  return [dict size $::recover_downsized]
}

# Puts back every cell of ::recover_downsized that lies on a path below a floor, until none
# is left, and returns how many it put back.
proc recover_put_back {setup_floor hold_floor} {
  set db [ord::get_db]
  set restored 0
  for {set round 0} {$round < 10} {incr round} {
    set back 0
    foreach {delay floor} [list max $setup_floor min $hold_floor] {
      foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$floor - 1e-4}]] {
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
          if {$inst eq "NULL" || ![dict exists $::recover_downsized [$inst getName]]} {
            continue
          }
          lassign [dict get $::recover_downsized [$inst getName]] inst master
          $inst swapMaster [$db findMaster $master]
          dict unset ::recover_downsized [$inst getName]
          incr back
        }
      }
    }
    incr restored $back
    if {$back == 0} {
      break
    }
  }
  return $restored
}

# A resized cell loses the extracted parasitics of its nets until the round's ECO routing
# and extraction, so the put-back can still leave a path a few picoseconds under the floor
# (0.100 to 0.099 ns in the first run). The round therefore repairs setup and hold again at
# its margins after the step, and this check, run after that repair, stops the stage if
# either worst slack is still under its floor.
# Where a worst slack is under its floor after that repair, the downsized cells on the paths
# under it are put back once more and setup and hold repaired again at the round's margins
# before the check is made, since the repair can stop a picosecond short of its margin.
proc recover_check {tag {setup_margin ""} {hold_margin ""}} {
  lassign $::recover_floors setup_floor hold_floor
  set setup [recover_worst_slack max]
  set hold [recover_worst_slack min]
  if {($setup < $setup_floor - 1e-4 || $hold < $hold_floor - 1e-4) && $setup_margin ne ""} {
    set back [recover_put_back $setup_floor $hold_floor]
    puts [format "%s: setup WNS %.3f ns, hold WNS %.3f ns under the floors; %d more cells put back" $tag $setup $hold $back]
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence sizeup,swap,buffer
    repair_timing -hold -hold_margin $hold_margin -repair_tns 100
    set setup [recover_worst_slack max]
    set hold [recover_worst_slack min]
  }
  puts [format "%s: after power recovery and repair, setup WNS %.3f ns (floor %.3f), hold WNS %.3f ns (floor %.3f)" \
    $tag $setup $setup_floor $hold $hold_floor]
  if {$setup < $setup_floor - 1e-4 || $hold < $hold_floor - 1e-4} {
    error "$tag: power recovery left slack below its floor"
  }
}
