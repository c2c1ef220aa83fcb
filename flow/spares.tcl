# SPARE CELLS
# Sourced by the placement stage right after global placement. Each region where late changes
# land (plan, section Spare cells) gets its groups of spare cells beside its anchor registers,
# which are found by name. The anchors of a region are sorted along the longer side of their
# spread and cut into as many slices as the region has groups; each group is created at the
# median anchor of its slice, and detailed placement legalizes it there.
#
# A group: two inverters, two NAND2, two NOR2, two AOI21, two OAI21, a mux, a strong buffer and
# a scan flop, with every input tied low through four tie-low cells (at most seven inputs
# each), and the flop's reset tied high. The flop is clocked like the nearest anchor, so the
# tree builder puts it on a leaf beside it, and the scan stage stitches it into a chain.

# region name, groups, anchor pattern (a regular expression on the register name without
# escapes), pattern of anchors to leave out ("" for none)
set spare_regions {
  {lane0_coef_c0  1 {^u_lane0\.wb_offset_q\[}                                        {}}
  {lane0_coef_a1  1 {^u_lane0\.harmonic\[0\]\.e6_pair\[(1[6-9]|2[0-9]|3[01])\]}      {}}
  {lane0_coef_b1  1 {^u_lane0\.harmonic\[0\]\.e6_pair\[([0-9]|1[0-5])\]}             {}}
  {lane0_coef_a2  1 {^u_lane0\.harmonic\[1\]\.e6_pair\[(1[6-9]|2[0-9]|3[01])\]}      {}}
  {lane0_coef_b2  1 {^u_lane0\.harmonic\[1\]\.e6_pair\[([0-9]|1[0-5])\]}             {}}
  {lane1_coef_c0  1 {^u_lane1\.wb_offset_q\[}                                        {}}
  {lane1_coef_a1  1 {^u_lane1\.harmonic\[0\]\.e6_pair\[(1[6-9]|2[0-9]|3[01])\]}      {}}
  {lane1_coef_b1  1 {^u_lane1\.harmonic\[0\]\.e6_pair\[([0-9]|1[0-5])\]}             {}}
  {lane1_coef_a2  1 {^u_lane1\.harmonic\[1\]\.e6_pair\[(1[6-9]|2[0-9]|3[01])\]}      {}}
  {lane1_coef_b2  1 {^u_lane1\.harmonic\[1\]\.e6_pair\[([0-9]|1[0-5])\]}             {}}
  {lane0_restart  1 {^u_lane0\.(e1_zero_gain|zero_left_q|restart_pending_q)}        {}}
  {lane0_gain     1 {^u_lane0\.(e2_zero_gain|e3_mu_digits|e4_gain)}                  {}}
  {lane1_restart  1 {^u_lane1\.(e1_zero_gain|zero_left_q|restart_pending_q)}        {}}
  {lane1_gain     1 {^u_lane1\.(e2_zero_gain|e3_mu_digits|e4_gain)}                  {}}
  {core_regs      4 {^u_core_regs\.}                                                 {^u_core_regs\.(st_|u_st_|mask|flags)}}
  {status_core    2 {^u_core_regs\.(st_|u_st_|mask|flags)}                           {}}
  {status_apb     2 {^u_apb\.(st_|u_st_|shadow)}                                     {}}
  {apb_read       3 {^u_apb\.apb_rdata\[}                                            {}}
  {lane0_tone     2 {^u_lane0\.(tone_freq\[|tone_valid)}                                        {}}
  {lane1_tone     2 {^u_lane1\.(tone_freq\[|tone_valid)}                                        {}}
  {frame          3 {^u_frame\.}                                                     {}}
}

# cell kind, master, count in a group, input pins tied low
set spare_group {
  {inv   sg13g2_inv_1      2 {A}}
  {nand2 sg13g2_nand2_1    2 {A B}}
  {nor2  sg13g2_nor2_1     2 {A B}}
  {a21oi sg13g2_a21oi_1    2 {A1 A2 B1}}
  {o21ai sg13g2_o21ai_1    2 {A1 A2 B1}}
  {mux2  sg13g2_mux2_1     1 {A0 A1 S}}
  {buf   sg13g2_buf_4      1 {A}}
  {flop  sg13g2_sdfrbpq_1  1 {D}}
}
set spare_tie_fanout 7
set spare_tie_low_cells 4

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

proc spare_anchors {block pattern leave_out} {
  set anchors {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp $pattern $name]} {
      continue
    }
    if {$leave_out ne "" && [regexp $leave_out $name]} {
      continue
    }
    lappend anchors $inst
  }
  return $anchors
}

proc spare_median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# The anchors of a region, cut into slices along the longer side of their spread. Each slice is
# a list of {x y inst}, sorted by position and then by database id, so the cut never depends on
# the order in which the database lists its instances.
proc spare_slices {anchors groups} {
  set points {}
  foreach inst $anchors {
    lassign [$inst getLocation] x y
    lappend points [list $x $y [$inst getId] $inst]
  }
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set points [lsort -integer -index 2 $points]
  set points [lsort -integer -index $axis $points]
  set slices {}
  set total [llength $points]
  for {set index 0} {$index < $groups} {incr index} {
    set first [expr {$index * $total / $groups}]
    set last [expr {($index + 1) * $total / $groups - 1}]
    lappend slices [lrange $points $first $last]
  }
  return $slices
}

set block [ord::get_db_block]
set created 0
set group_count 0
foreach region $spare_regions {
  lassign $region region_name groups pattern leave_out
  set anchors [spare_anchors $block $pattern $leave_out]
  if {[llength $anchors] < $groups} {
    error "spares: region $region_name has [llength $anchors] anchor registers for $groups groups"
  }
  set slice_index 0
  foreach slice [spare_slices $anchors $groups] {
    set x [spare_median [lmap p $slice {lindex $p 0}]]
    set y [spare_median [lmap p $slice {lindex $p 1}]]
    # The clock of the anchor nearest the group's point.
    set nearest ""
    set best -1
    foreach point $slice {
      lassign $point px py id inst
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest $inst
      }
    }
    set clock_net [[$nearest findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      error "spares: anchor [$nearest getName] of $region_name has no clock"
    }
    set prefix "spare_${region_name}_${slice_index}"

    # Tie cells. Tie-low outputs are filled in turn, seven inputs each.
    set group_insts {}
    set low_nets {}
    for {set index 0} {$index < $spare_tie_low_cells} {incr index} {
      set tie [odb::dbInst_create $block [spare_master sg13g2_tielo] "${prefix}_tielo_$index"]
      set net [odb::dbNet_create $block "${prefix}_low_$index"]
      [$tie findITerm L_LO] connect $net
      lappend low_nets $net
      lappend group_insts $tie
    }
    set high_tie [odb::dbInst_create $block [spare_master sg13g2_tiehi] "${prefix}_tiehi"]
    set high_net [odb::dbNet_create $block "${prefix}_high"]
    [$high_tie findITerm L_HI] connect $high_net
    lappend group_insts $high_tie

    set tied 0
    foreach cell $spare_group {
      lassign $cell kind master_name count inputs
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block [spare_master $master_name] "${prefix}_${kind}_$index"]
        foreach pin $inputs {
          set net [lindex $low_nets [expr {$tied / $spare_tie_fanout}]]
          [$inst findITerm $pin] connect $net
          incr tied
        }
        if {$kind eq "flop"} {
          [$inst findITerm RESET_B] connect $high_net
          [$inst findITerm CLK] connect $clock_net
        }
        lappend group_insts $inst
      }
    }
    if {$tied > $spare_tie_fanout * $spare_tie_low_cells} {
      error "spares: $tied tied inputs in $prefix exceed the tie cells' fanout"
    }

    # All cells of the group start at its point. Gates and ties are kept from repair; the flop
    # stays free for the tree builder.
    foreach inst $group_insts {
      set width [[$inst getMaster] getWidth]
      $inst setLocation [expr {$x - $width / 2}] $y
      $inst setPlacementStatus PLACED
      if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
        $inst setDoNotTouch 1
      }
      incr created
    }
    foreach net [concat $low_nets [list $high_net]] {
      $net setDoNotTouch 1
    }
    puts [format "spares: %-14s group %d at (%.1f, %.1f) um, %d anchors, clock %s" $region_name $slice_index \
      [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}] \
      [llength $slice] [$clock_net getName]]
    incr slice_index
    incr group_count
  }
}
puts "spares: $group_count groups, $created cells with their ties"
