source $::env(FRD_ROOT)/flow/setup.tcl

# EXTRACTION OF THE ROUTED LAYOUT
# In a session of its own: extraction leaves wires that the detailed router cannot read
# again (DRT-1010, a diagonal segment at a pin), so the repair that follows reads the
# database fresh and takes the parasitics from this file. REPAIR_IN names the routed
# database of the round, route by default.
set repair_in [expr {[info exists ::env(REPAIR_IN)] ? $::env(REPAIR_IN) : "route"}]
read_db $::env(FLOW_DIR)/$repair_in.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(FLOW_DIR)/$repair_in.spef
source $::env(FRD_ROOT)/flow/corner_spef.tcl
write_corner_spefs $::env(FLOW_DIR)/$repair_in.spef
