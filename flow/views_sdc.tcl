# One session a mode, with the sign-off constraints as sign-off reads them at the slow corner.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set flow_dir $::env(VIEWS_FLOW_DIR)

define_corners slow
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $flow_dir/final.odb
read_spef $flow_dir/final.slow.spef
set ::clock_tree_built 1
set ::FRD_MODE $::env(VIEWS_MODE)
read_sdc $::env(FRD_ROOT)/constraints/frd.sdc
write_sdc -no_timestamp $::env(VIEWS_DIR)/frd_$::env(VIEWS_MODE).sdc
