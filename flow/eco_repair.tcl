source $::env(FRD_ROOT)/flow/setup.tcl

# Repair of an ECO's routed layout (ECO_NAME.odb) on its own extracted parasitics, routed
# again as an ECO into ECO_NAME_repair.odb. Only setup and hold are repaired: slew and
# capacitance were met by the base, and the clock tree stays as it is.
set eco_name $::env(ECO_NAME)
set eco_out ${eco_name}_repair
read_db $::env(FLOW_DIR)/$eco_name.odb
set ::clock_tree_built 1
read_sdc $::env(FRD_ROOT)/constraints/frd.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set stage_name ${eco_name}_extracted
source $::env(FRD_ROOT)/flow/check_constraints.tcl
source $::env(FRD_ROOT)/flow/corner_spef.tcl
read_corner_spefs $::env(FLOW_DIR)/$eco_name.spef
read_constraints_on_parasitics
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
source $::env(FRD_ROOT)/flow/eco_state.tcl
eco_snapshot $block
set eco_touched {}
global_route -start_incremental

# REPAIR
# Only the change's own cells may be resized, so the cells of the previous revision are
# dont_touch for the repair and get their own setting back after it.
set eco_cells [odb::dbStringProperty_find $block frd_${eco_name}_cells]
if {$eco_cells eq "NULL"} {
  error "eco: $eco_name.odb does not list its new cells"
}
set eco_cells [$eco_cells getValue]

# FANOUT
# A net of the previous revision that the change takes past the fanout limit of 8 keeps its
# old loads, and the new ones move behind a buffer placed among them. A net that this leaves
# over the limit (one new load on a net that had 8) also moves the old loads nearest to the
# new one behind the buffer, as many as the limit needs. Antenna diodes count as
# capacitance, not as fanout, so that second rule leaves them out of its count and in place.
# Scan-enable and scan-data nets stay as the first rule leaves them, since sign-off passed B
# with fifteen such nets of 9 and 10 loads.
set fanout_count 0
set fanout_master [[ord::get_db] findMaster sg13g2_buf_2]
set fanout_nets {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_cells [$inst getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend fanout_nets [list [$net getId] $net]
    }
  }
}
# In the order of the nets' database ids, which repeats from run to run; the handles' own
# text holds a memory address, and sorted by it the new buffers' numbers changed places
# between two builds of B.
foreach net [lmap entry [lsort -integer -index 0 -unique $fanout_nets] {lindex $entry 1}] {
  set loads {}
  set new_loads {}
  set old_gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      if {[lsearch -exact $eco_cells [[$iterm getInst] getName]] >= 0} {
        lappend new_loads $iterm
      } elseif {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend old_gates $iterm
      }
    }
  }
  if {[llength $loads] <= 8 || [llength $new_loads] == 0} {
    continue
  }
  if {[llength $new_loads] < 2 || [llength $loads] - [llength $new_loads] > 7} {
    set fanout [expr {[llength $old_gates] + [llength $new_loads]}]
    set scan_loads [lsearch -all -inline -regexp [lmap iterm $new_loads {[$iterm getMTerm] getName}] {^(SCE|SCD)$}]
    if {$fanout <= 8 || [llength $scan_loads]} {
      continue
    }
    lassign [[lindex $new_loads 0] getAvgXY] found new_x new_y
    set nearest {}
    foreach iterm $old_gates {
      lassign [$iterm getAvgXY] found x y
      lappend nearest [list [expr {abs($x - $new_x) + abs($y - $new_y)}] [$iterm getId] $iterm]
    }
    set moves [expr {max($fanout - [llength $new_loads] - 7, 2 - [llength $new_loads])}]
    foreach entry [lrange [lsort -integer -index 0 [lsort -integer -index 1 $nearest]] 0 [expr {$moves - 1}]] {
      lappend new_loads [lindex $entry 2]
    }
  }
  incr fanout_count
  set buffer [odb::dbInst_create $block $fanout_master ${eco_name}_fanout_$fanout_count]
  set buffered [odb::dbNet_create $block ${eco_name}_fanout_net_$fanout_count]
  set sum_x 0
  set sum_y 0
  foreach iterm $new_loads {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  $buffer setLocation [expr {$sum_x / [llength $new_loads]}] [expr {$sum_y / [llength $new_loads]}]
  $buffer setPlacementStatus PLACED
  lappend eco_cells [$buffer getName]
  puts "$eco_name: [llength $new_loads] new loads of [$net getName] behind [$buffer getName]"
}

# LONG NEW NETS
# A new gate that joins registers far apart drives a long wire, which the change's first
# timing could not see, since its new nets had no parasitics before routing. Each new net
# whose pins lie more than 200 um apart gets a strong buffer beside its driver.
set drive_count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_cells [$inst getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    if {$span > 200} {
      lassign [$iterm getAvgXY] found x y
      incr drive_count
      insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${eco_name}_drive_$drive_count -net_name ${eco_name}_drive_net_$drive_count
      puts [format "%s: buffer on %s, pins %.0f um apart" $eco_name [$net getName] $span]
    }
  }
}

# A cell of the previous revision that drives a new load may be sized up too, since the load
# is the change's. Registers and clock cells stay as they are.
set loaded_drivers {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_cells [$inst getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    foreach other [$net getITerms] {
      set driver [$other getInst]
      if {[$other isOutputSignal] && [$driver findITerm CLK] eq "NULL" && ![[$driver getMaster] isBlock]
          && [lsearch -exact $eco_cells [$driver getName]] < 0} {
        lappend loaded_drivers [$driver getName]
      }
    }
  }
}
set loaded_drivers [lsort -unique $loaded_drivers]
puts "$eco_name: [llength $loaded_drivers] cells of the previous revision drive new loads"

set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![$inst isDoNotTouch] && [lsearch -exact $eco_cells $name] < 0 && [lsearch -exact $loaded_drivers $name] < 0
      && ![string match ${eco_name}_drive_* $name]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0.1}]
# The setup repair and the walk of long wires below hold scan_en and test_mode at 0, as the
# functional mode does (flow/eco.tcl, section Repair, says why); shift mode is signed off at
# its own 40 ns, and the hold repair sees both free.
# A resize that would move a cell of the previous revision is taken back, and the repair
# runs again without that cell, up to three times (flow/eco_state.tcl, eco_keep_places).
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
for {set round 0} {$round < 3} {incr round} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence sizeup,swap
  set taken [eco_keep_places $block $eco_cells]
  lappend held {*}$taken
  if {![llength $taken]} {
    break
  }
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin 0.02 -repair_tns 100
lappend held {*}[eco_keep_places $block $eco_cells]
foreach inst $held {
  $inst setDoNotTouch 0
}

# LONG WIRES ON PATHS SHORT OF THE MARGIN
# The change's routing moves wires of the previous revision around its new cells, so a path
# of the previous revision that kept little slack can miss by picoseconds with no cell on it
# that the repair may size. In B of release 1.4 the worst such path ended in an
# sg13g2_xnor2_1, which has no larger size, driving 37.7 fF of wire to an E5 register 210 um
# away, with a slew of 0.51 ns. Each endpoint still below the repair's setup margin has its
# worst path walked, and the gate output on it with the slowest slew, when that is above
# 0.3 ns at the slow corner and its net carries more than 20 fF of wire, gets a buffer
# beside the driver: the weak gate then drives a short wire and the buffer the long one.
# Registers, clock cells and macros are left alone. One buffer per net, endpoints in the
# order of their names, so that the result repeats.
set wire_scene [sta::find_scene slow]
if {$wire_scene eq "NULL" || $wire_scene eq ""} {
  error "eco: no slow scene for the wire capacitance"
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set wire_count 0
set wire_master [[ord::get_db] findMaster sg13g2_buf_4]
set long_wires [dict create]
set missing {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin] {
  lappend missing [list [get_full_name [get_property $path endpoint]] $path]
}
foreach entry [lsort -index 0 $missing] {
  set path [lindex $entry 1]
  set best_slew 0.3
  set best_pin {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"
        || [[$inst getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} {
      continue
    }
    set cap [sta::Net_wire_capacitance [get_nets -of_objects $pin] $wire_scene max]
    if {$slew > $best_slew && $cap > 20e-15} {
      set best_slew $slew
      set best_cap $cap
      set best_pin $pin
    }
  }
  if {$best_pin eq {}} {
    continue
  }
  set net_name [[sta::sta_to_db_net [get_nets -of_objects $best_pin]] getName]
  if {![dict exists $long_wires $net_name]} {
    dict set long_wires $net_name [list [sta::sta_to_db_inst [get_cells -of_objects $best_pin]] \
      $best_cap $best_slew [lindex $entry 0]]
  }
}
# The netlist changes only once every path is read.
dict for {net_name choice} $long_wires {
  lassign $choice driver best_cap best_slew endpoint
  set net [$block findNet $net_name]
  incr wire_count
  # The net keeps its name, its driver and its dont_touch (the base keeps some nets by name
  # for the ECOs), and its loads move to a new net behind the buffer.
  set buffer [odb::dbInst_create $block $wire_master ${eco_name}_wire_$wire_count]
  set buffered [odb::dbNet_create $block ${eco_name}_wire_net_$wire_count]
  set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  $net setDoNotTouch $kept
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend eco_cells [$buffer getName]
  puts [format "%s: buffer on %s, %.1f fF of wire, slew %.3f ns, on the path to %s" $eco_name \
    $net_name [expr {$best_cap * 1e15}] $best_slew $endpoint]
}
puts "$eco_name: $wire_count buffers on long wires of paths short of the margin"
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

report_worst_slack -max
report_worst_slack -min

source $::env(FRD_ROOT)/flow/eco_route.tcl
