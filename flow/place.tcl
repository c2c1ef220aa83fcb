source $::env(FRD_ROOT)/flow/setup.tcl

read_db $::env(FLOW_DIR)/floorplan.odb
read_sdc $::env(FRD_ROOT)/constraints/frd.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set stage_name place
source $::env(FRD_ROOT)/flow/check_constraints.tcl

# GLOBAL PLACEMENT
# The target density of 0.6 is well above the 0.33 of the free core, so each multiplier
# stays compact and the rest of each band is left to the wires.
global_placement -density 0.60 -timing_driven -routability_driven
estimate_parasitics -placement

# TIMING REPAIR
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 0.05

# Rebuffering strings chains of small buffers onto side paths of critical nets, and the
# chains then lie on the worst paths themselves (17 in a row on E7 in the first placement).
# They are removed and the repair runs again without the buffering move. An empty list
# would make remove_buffers strip every buffer, so it is guarded.
set rebuffers [get_cells -quiet rebuffer*]
if {[llength $rebuffers]} {
  remove_buffers {*}$rebuffers
  repair_timing -setup -repair_tns 100 -setup_margin 0.05 -sequence unbuffer,sizeup,swap,clone,split
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
write_db $::env(FLOW_DIR)/place.odb

# REPORTS
source $::env(FRD_ROOT)/flow/report_timing.tcl
