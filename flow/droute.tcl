source $::env(FRD_ROOT)/flow/setup.tcl

read_db $::env(FLOW_DIR)/route_global.odb
set ::clock_tree_built 1
read_sdc $::env(FRD_ROOT)/constraints/frd.sdc
source $platform_dir/setRC.tcl

# DETAILED ROUTE
set_thread_count $::env(THREADS)
detailed_route \
  -output_drc $::env(FLOW_DIR)/reports/route.drc.rpt -verbose 1
write_db $::env(FLOW_DIR)/route.odb

# REPORTS
check_antennas -report_file $::env(FLOW_DIR)/reports/route.antenna.rpt
