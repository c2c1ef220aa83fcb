source $::env(FRD_ROOT)/flow/setup.tcl

# A functional ECO on the routed database of the previous revision (ECO_IN, with its
# parasitics ECO_SPEF and synthesized netlist ECO_BASE_SYNTH). tools/eco_patch.py turns the
# resynthesized netlist ECO_SYNTH and the nets that ECO_TARGETS lists into the edits. The
# clock tree and macros stay, unchanged cells are locked, and only the nets on new or
# changed pins are routed again.
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(FRD_ROOT)/constraints/frd.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set eco_name $::env(ECO_NAME)
set eco_out $eco_name
set stage_name ${eco_name}_start
source $::env(FRD_ROOT)/flow/check_constraints.tcl
source $::env(FRD_ROOT)/flow/corner_spef.tcl
read_corner_spefs $::env(ECO_SPEF)
read_constraints_on_parasitics
report_worst_slack -max
report_worst_slack -min

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers

source $::env(FRD_ROOT)/flow/eco_state.tcl
eco_snapshot $block
global_route -start_incremental

# PATCH PRIMITIVES
proc eco_escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_inst {master name} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  if {[$::block findInst [eco_escape $name]] ne "NULL"} {
    error "eco: instance $name exists already"
  }
  set inst [odb::dbInst_create $::block $cell [eco_escape $name]]
  lappend ::eco_new $inst
}

proc eco_net {name} {
  set net [$::block findNet [eco_escape $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [eco_escape $name]]
    dict set ::eco_nets $name 1
  } elseif {![dict exists $::eco_nets $name]} {
    error "eco: new net $name exists in the database"
  }
  return $net
}

# The kept nets and ties of the base are dont_touch, and the change is what they were kept for.
proc eco_base_net {name} {
  set net [$::block findNet [eco_escape $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  if {$net eq "NULL"} {
    error "eco: net $name is not in the database"
  }

  # A port's loads sit behind its input buffer, so new loads join the buffer's output.
  if {[llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm X] getNet]
        break
      }
    }
  }
  $net setDoNotTouch 0
  lappend ::eco_touched $net
  return $net
}

proc eco_pin_net {inst_name pin} {
  set inst [$::block findInst [eco_escape $inst_name]]
  if {$inst eq "NULL"} {
    error "eco: register $inst_name is not in the database"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin has no net"
  }
  $net setDoNotTouch 0
  lappend ::eco_touched $net
  return $net
}

proc eco_connect {inst_name pin net} {
  if {$net eq ""} {
    return
  }
  set inst [$::block findInst [eco_escape $inst_name]]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  $iterm connect $net
}

# The old driver of a re-driven net is taken off, and swept below once nothing reads it.
proc eco_release {name} {
  set net [eco_base_net $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ::eco_released [$iterm getInst]
      $iterm disconnect
    }
  }
}

# A pin of an existing register moves to a new cone, and the old one is swept if unread.
proc eco_repin {inst_name pin net} {
  set inst [$::block findInst [eco_escape $inst_name]]
  if {$inst eq "NULL"} {
    error "eco: $inst_name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_touched $old
    $iterm disconnect
    foreach source [$old getITerms] {
      if {[$source isOutputSignal]} {
        lappend ::eco_released [$source getInst]
      }
    }
  }
  $iterm connect $net
}

proc eco_unread {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

# EDITS
set names_file $::env(FLOW_DIR)/$eco_name.names
set out [open $names_file w]
foreach net [$block getNets] {
  puts $out "net [$net getName]"
}
foreach inst [$block getInsts] {
  puts $out "inst [$inst getName]"
}
close $out
set patch $::env(FLOW_DIR)/$eco_name.patch.tcl
puts [exec python3 $::env(FRD_ROOT)/tools/eco_patch.py $::env(ECO_SYNTH) $::env(ECO_BASE_SYNTH) \
  $names_file $::env(ECO_TARGETS) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $eco_name $patch]

set eco_new {}
set eco_nets [dict create]
set eco_touched {}
set eco_released {}
set eco_flops {}
source $patch

set removed {}
while {[llength $eco_released]} {
  set inst [lindex $eco_released 0]
  set eco_released [lrange $eco_released 1 end]
  if {[lsearch -exact $removed [$inst getName]] >= 0 || ![eco_unread $inst]} {
    continue
  }
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
    continue
  }
  # Spare cells and their ties stay for later metal-only changes (plan, Spare cells).
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      lappend eco_touched $net
      foreach source [$net getITerms] {
        if {[$source isOutputSignal]} {
          lappend eco_released [$source getInst]
        }
      }
    }
  }
  lappend removed [$inst getName]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
puts "$eco_name: [llength $eco_new] cells added, [llength $removed] removed: [join $removed { }]"
odb::dbStringProperty_create $block frd_${eco_name}_cells [lmap inst $eco_new {$inst getName}]

# PLACEMENT OF NEW CELLS
# Each new cell starts at the mean location of the cells it connects to, in a few passes so
# that cells deep in a new cone follow their neighbours.
proc neighbour_centre {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} {
        continue
      }
      lassign [dict get $placed [$neighbour getName]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_new $inst] < 0} {
    lassign [$inst getLocation] x y
    set box [[$inst getMaster] getWidth]
    dict set placed [$inst getName] [list [expr {$x + $box / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]]
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $eco_new {
    set centre [neighbour_centre $inst $placed]
    if {[llength $centre]} {
      dict set placed [$inst getName] $centre
    }
  }
}
foreach inst $eco_new {
  if {![dict exists $placed [$inst getName]]} {
    error "eco: no location for [$inst getName]"
  }
  lassign [dict get $placed [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# CLOCK LEAVES
# A new register joins the nearest existing leaf of its clock with fewer than 8 sinks.
# The leaves' roots are found by tracing each leaf back through the tree's buffers to the
# net that the synthesized netlist names as the register's clock.
proc leaf_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set leaves [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [lsearch -exact $eco_new $inst] >= 0} {
    continue
  }
  set leaf [$clock_pin getNet]
  if {[dict exists $leaves [$leaf getName]]} {
    continue
  }
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  dict set leaves [$leaf getName] [list $leaf [[leaf_root $leaf] getName] {*}[$driver getLocation]]
}

# A chain runs from a flop's Q to the next scan input, or to a scan_out gate at its end.
proc chain_successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ([$iterm getMTerm] ne "NULL") && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $iterm
    } elseif {[$iterm isInputSignal] && [string match scan_out_gate_* [$inst getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

# A leaf can take a new register only if one of its scan flops drives the next scan input
# directly, since the new register is spliced in there.
proc splice_point {leaf} {
  foreach iterm [$leaf getITerms] {
    set other [$iterm getInst]
    if {[$other findITerm SCD] eq "NULL" || [lsearch -exact $::eco_new $other] >= 0} {
      continue
    }
    if {[llength [chain_successors [[$other findITerm Q] getNet]]] == 1} {
      return 1
    }
  }
  return 0
}

# How far a new register may stand from the middle of its leaf's sinks, in um.
set eco_leaf_reach 60
set leaf_report {}
foreach entry $eco_flops {
  lassign $entry name root
  set inst [$block findInst [eco_escape $name]]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  dict for {leaf_name leaf_entry} $leaves {
    lassign $leaf_entry leaf leaf_root_name leaf_x leaf_y
    if {$leaf_root_name ne [eco_escape $root] || [sink_count $leaf] >= 8 || ![splice_point $leaf]} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no leaf of $root with a free sink for $name"
  }
  # A register that lies far from the leaf's sinks moves beside them: its data wires have
  # slack to spare, while a long leaf wire slows the leaf's clock edges (release 1.1's C had
  # its worst clock-pin slew, 118 ps, at u_lane0.coef_sat, 325 um from its leaf).
  set sink_x 0
  set sink_y 0
  set sinks 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] sx sy
      incr sink_x $sx
      incr sink_y $sy
      incr sinks
    }
  }
  set sink_x [expr {$sink_x / $sinks}]
  set sink_y [expr {$sink_y / $sinks}]
  set sink_distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
  set moved ""
  if {$sink_distance > $eco_leaf_reach * $dbu} {
    $inst setLocation $sink_x $sink_y
    set moved [format ", moved %.0f um to its sinks" [expr {double($sink_distance) / $dbu}]]
  }
  [$inst findITerm CLK] connect $best
  lappend eco_touched $best
  lappend leaf_report [format "%s on %s (%d sinks, %.0f um%s)" $name [$best getName] [sink_count $best] [expr {double($best_distance) / $dbu}] $moved]
}
puts [join $leaf_report "\n"]

# SCAN CHAINS
# Each new register goes into the chain right after a scan flop of its own leaf, so that
# the shift path between them has no skew to speak of.
foreach entry $eco_flops {
  lassign $entry name root
  set inst [$block findInst [eco_escape $name]]
  set leaf [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  set candidates {}
  foreach iterm [$leaf getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || [$other findITerm SCD] eq "NULL" || [lsearch -exact $eco_new $other] >= 0} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    lappend candidates [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
  }
  set previous ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    set other [lindex $candidate 1]
    set successors [chain_successors [[$other findITerm Q] getNet]]
    if {[llength $successors] == 1} {
      set previous $other
      break
    }
  }
  if {$previous eq ""} {
    error "eco: no scan flop on the leaf of $name drives its successor directly"
  }
  set shift_net [[$previous findITerm Q] getNet]
  set q_net [[$inst findITerm Q] getNet]
  [lindex $successors 0] connect $q_net
  [$inst findITerm SCD] connect $shift_net
  [$inst findITerm SCE] connect [[$previous findITerm SCE] getNet]
  lappend eco_touched $shift_net $q_net [[$previous findITerm SCE] getNet]
  puts "$name follows [$previous getName] in its chain"
}

# REPAIR
# Only paths that the change made fail are repaired: the base has positive setup slack in
# the functional mode and at least 0.029 ns of hold slack at every corner. The setup repair
# holds scan_en and test_mode at 0, as the functional mode does: the flow's own mode leaves
# them free and times them at the core period, where the base's scan-enable tree and chain
# ends can miss, and the repair would then size and move the base's cells on them, which
# the ECO keeps frozen. Shift mode is signed off at its own 40 ns.
# A resize that would move a cell of the previous revision is taken back, and the repair
# runs again without that cell, up to three times (flow/eco_state.tcl, eco_keep_places).
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set kept_places {}
for {set round 0} {$round < 3} {incr round} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence sizeup,swap,buffer
  set taken [eco_keep_places $block]
  lappend kept_places {*}$taken
  if {![llength $taken]} {
    break
  }
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin 0.02 -repair_tns 100
set taken [eco_keep_places $block]
foreach inst [concat $kept_places $taken] {
  $inst setDoNotTouch 0
}

source $::env(FRD_ROOT)/flow/eco_route.tcl
