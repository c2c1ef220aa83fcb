source $::env(FRD_ROOT)/flow/setup.tcl

read_db $::env(FLOW_DIR)/$::env(ECO_LAST).odb
set ::clock_tree_built 1
read_sdc $::env(FRD_ROOT)/constraints/frd.sdc
source $platform_dir/setRC.tcl

# SUPPLIES
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# OUTPUTS
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(FLOW_DIR)/final.spef
source $::env(FRD_ROOT)/flow/corner_spef.tcl
write_corner_spefs $::env(FLOW_DIR)/final.spef
read_corner_spefs $::env(FLOW_DIR)/final.spef
read_constraints_on_parasitics

# REPORTS
set stage_name final
source $::env(FRD_ROOT)/flow/report_timing.tcl
source $::env(FRD_ROOT)/flow/report_clock.tcl
