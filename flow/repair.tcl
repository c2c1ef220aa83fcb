source $::env(FRD_ROOT)/flow/setup.tcl

# ROUNDS
# Each round reads a routed database (REPAIR_IN, route by default) and writes the repaired
# one (REPAIR_OUT, repair by default). The first round keeps 0.05 ns of setup margin. Its
# ECO routing and diodes cost up to 0.09 ns on the worst path, so a second round, the last
# before sign-off, repairs again from its extraction with SETUP_MARGIN of 0.1 ns.
set repair_in [expr {[info exists ::env(REPAIR_IN)] ? $::env(REPAIR_IN) : "route"}]
set repair_out [expr {[info exists ::env(REPAIR_OUT)] ? $::env(REPAIR_OUT) : "repair"}]
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0.05}]
read_db $::env(FLOW_DIR)/$repair_in.odb
set ::clock_tree_built 1
read_sdc $::env(FRD_ROOT)/constraints/frd.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set stage_name $repair_out
source $::env(FRD_ROOT)/flow/check_constraints.tcl

# REPAIR ON THE EXTRACTED LAYOUT
# Hold, slew and capacitance were repaired before detailed routing on estimated wires, and
# the routed wires moved the clock arrivals by more than the hold margin (0.2 ns between the
# gated and the free-running trees). This stage reads the extracted routed layout, repairs on the
# extracted parasitics at both corners, and routes the change as an ECO: only new and
# resized cells may move, and only the nets on their pins are routed again.
source $::env(FRD_ROOT)/flow/corner_spef.tcl
read_corner_spefs $::env(FLOW_DIR)/$repair_in.spef
read_constraints_on_parasitics
set stage_name ${repair_in}_extracted
source $::env(FRD_ROOT)/flow/report_clock.tcl
# The input's timing table on its extraction; the previous repair round's result must keep
# ECO 1's reserve (flow/eco_reserve_gate.tcl). The routed database before the first round
# is only reported: the first round repairs it.
source $::env(FRD_ROOT)/flow/report_timing.tcl
if {$repair_in ne "route"} {
  source $::env(FRD_ROOT)/flow/eco_reserve_gate.tcl
  eco_reserve_gate $table_file
}

set block [ord::get_db_block]
remove_fillers

# The placement before the repair, to find what it changed.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
source $::env(FRD_ROOT)/flow/electrical.tcl
repair_detoured_nets $repair_out
repair_clock_leaves $repair_out
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence sizeup,swap,buffer
repair_timing -hold -hold_margin 0.05 -repair_tns 100

# POWER RECOVERY
# In the first round only, on its extracted parasitics: cells with slack to spare go one
# size down (flow/recover.tcl), and the electrical limits, setup and hold are repaired
# again after it, at the round's margins. The second round then repairs on the extraction
# of the rerouted nets. In the last round it cost setup margin: the ECO routing of 1,717
# resized cells took the worst slack from 0.104 ns before it to 0.027 ns after it.
if {$repair_out eq "repair"} {
  source $::env(FRD_ROOT)/flow/recover.tcl
  recover_power_step $repair_out $setup_margin 0.05
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence sizeup,swap,buffer
  repair_timing -hold -hold_margin 0.05 -repair_tns 100
  recover_check $repair_out $setup_margin 0.05
}

# Diodes at the macros where the repair left a pin without one (flow/macro_diodes.tcl).
source $::env(FRD_ROOT)/flow/macro_diodes.tcl
macro_diodes $block $repair_out 1

# Unchanged cells are locked while the new and resized ones are legalized.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq $master} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# The wires of every net on a changed or moved cell go, and the router draws them again.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "repair changed or added [llength $changed] cells"
global_route -end_incremental
check_placement -verbose

set stage_name $repair_out
set_thread_count $::env(THREADS)
source $::env(FRD_ROOT)/flow/detail_route.tcl
detail_route_changed $::env(FLOW_DIR)/reports/$repair_out.drc.rpt
source $::env(FRD_ROOT)/flow/antennas.tcl

# FILLER CELLS
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $::env(FLOW_DIR)/$repair_out.odb
