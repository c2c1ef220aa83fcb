source $::env(FRD_ROOT)/flow/setup.tcl

read_db $::env(FLOW_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(FRD_ROOT)/constraints/frd.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set stage_name route_global
source $::env(FRD_ROOT)/flow/check_constraints.tcl

source $::env(FRD_ROOT)/flow/layer_capacity.tcl

# GLOBAL ROUTE
# No congestion is allowed from here on: an overflow stops the stage before the
# detailed router starts.
global_route -verbose -congestion_report_file $::env(FLOW_DIR)/reports/route_global.congestion.rpt
estimate_parasitics -global_routing
source $::env(FRD_ROOT)/flow/corner_spef.tcl
read_constraints_on_parasitics

# REPAIR ON ROUTED WIRES
# Slew and capacitance are repaired on the global-route parasitics, with 20% margin, so that
# long nets get their buffers before detailed routing; the repair on the extracted layout
# then has little left to route again. Hold is repaired again too, since these wires move
# the clock arrivals. Setup is left alone, since these parasitics read about 0.5 ns
# pessimistic on this kit.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.05 -repair_tns 100
# Diodes at the macros where the repair or the clock tree left a pin without one
# (flow/macro_diodes.tcl), the macros' clock pins among them.
source $::env(FRD_ROOT)/flow/macro_diodes.tcl
macro_diodes [ord::get_db_block] route_global 1
detailed_placement
# The 150 MHz grade's incremental route of the repaired nets ended with congestion in
# release 1.4 (GRT-0116, after about 35 minutes of extra iterations), since it reroutes the
# changed nets alone among the others' fixed routes. A full global route of the same
# repaired design had no overflow on any layer (21.9% of the resources used). The grade
# therefore ends the incremental route allowing congestion and then routes the whole design
# again, which stops the stage on any overflow as the first route does. The base keeps the
# incremental route, which meets no congestion.
if {$frd_grade eq "150"} {
  global_route -end_incremental -allow_congestion
  global_route -verbose -congestion_report_file $::env(FLOW_DIR)/reports/route_global.repaired_congestion.rpt
} else {
  global_route -end_incremental
}
estimate_parasitics -global_routing
source $::env(FRD_ROOT)/flow/report_timing.tcl
source $::env(FRD_ROOT)/flow/report_clock.tcl

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose

# FILLER CELLS
# Plain fill only: the decap cells break Metal1 spacing (M1.b) beside their neighbours.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $::env(FLOW_DIR)/route_global.odb
