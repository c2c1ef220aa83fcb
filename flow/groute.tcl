source $::env(FRD_ROOT)/flow/setup.tcl

read_db $::env(FLOW_DIR)/place.odb
read_sdc $::env(FRD_ROOT)/constraints/frd.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set stage_name groute

source $::env(FRD_ROOT)/flow/layer_capacity.tcl

# GLOBAL ROUTE
# Congestion is allowed here, so that a first route always reports where it overflows.
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(FLOW_DIR)/reports/groute.congestion.rpt
write_db $::env(FLOW_DIR)/groute.odb

# REPORTS
estimate_parasitics -global_routing
source $::env(FRD_ROOT)/flow/report_timing.tcl
