source $::env(FRD_ROOT)/flow/setup.tcl

# Every build ends with the fix stage's second pass (FINAL_IN=fix2).
read_db $::env(FLOW_DIR)/[expr {[info exists ::env(FINAL_IN)] ? $::env(FINAL_IN) : "fix"}].odb
set ::clock_tree_built 1
read_sdc $::env(FRD_ROOT)/constraints/frd.sdc
source $platform_dir/setRC.tcl

# SUPPLIES
# global_connect leaves dont_touch cells alone, so the spare cells are released for it.
set kept_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept_cells $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept_cells {
  $inst setDoNotTouch 1
}
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# OUTPUTS
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v

# EXTRACTION
# The databases are written first, because extraction drops the router's patches.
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

# ELECTRICAL LIMITS
# The fix stage mends what the repair rounds leave; anything that still misses on this
# extraction stops the flow here, so that no known miss reaches sign-off unremarked.
source $::env(FRD_ROOT)/flow/electrical.tcl
set final_violators [electrical_violators $::env(FLOW_DIR)/reports/final.electrical.txt]
if {[llength $final_violators]} {
  error "final: [llength $final_violators] pins miss a slew or capacitance limit (reports/final.electrical.txt)"
}
puts "final: no pin misses a slew or capacitance limit"
