# The state of every instance before an ECO round: master and place, and the net on each pin.
# The ECO routing compares the database with it to find the wires that must go.
proc eco_pin_nets {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}

proc eco_snapshot {block} {
  global before before_pins
  set before [dict create]
  set before_pins [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    dict set before_pins [$inst getName] [eco_pin_nets $inst]
  }
}

# PLACES KEPT
# The ECO keeps every cell of the previous revision where it is (sign-off's frozen check).
# A repair may size such a cell up, and the legalization would then move it off a
# neighbour. After each repair, a cell of the previous revision that the repair resized and
# that now overlaps a cell that stays in place (a cell of the previous revision with its old
# size, or one already taken back) gets its old size back and is held dont_touch, so that the
# next repair finds another move. Returns the cells taken back. The cells of the previous
# revision are those of the snapshot (eco_snapshot) but the names in free, the change's own
# cells where the snapshot already holds them, which may move.
proc eco_keep_places {block {free {}}} {
  global before
  set free_names [dict create]
  foreach name $free {
    dict set free_names $name 1
  }
  set rows [dict create]
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    if {[dict exists $free_names $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      continue
    }
    set box [$inst getBBox]
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    } else {
      lappend resized $inst
    }
  }
  set taken {}
  foreach inst $resized {
    set box [$inst getBBox]
    set overlap 0
    if {[dict exists $rows [$box yMin]]} {
      foreach span [dict get $rows [$box yMin]] {
        lassign $span x1 x2
        if {$x1 < [$box xMax] && [$box xMin] < $x2} {
          set overlap 1
          break
        }
      }
    }
    if {$overlap} {
      set old [lindex [dict get $before [$inst getName]] 0]
      $inst swapMaster [[ord::get_db] findMaster $old]
      $inst setDoNotTouch 1
      lappend taken $inst
      set box [$inst getBBox]
    }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  puts "eco: [llength $resized] cells of the previous revision resized, [llength $taken] of them taken back to keep their places"
  return $taken
}
