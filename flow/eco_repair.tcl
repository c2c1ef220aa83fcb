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
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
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
set held {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && [lsearch -exact $eco_cells [$inst getName]] < 0} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0.1}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence sizeup,swap
repair_timing -hold -hold_margin 0.02 -repair_tns 100
foreach inst $held {
  $inst setDoNotTouch 0
}
report_worst_slack -max
report_worst_slack -min

source $::env(FRD_ROOT)/flow/eco_route.tcl
