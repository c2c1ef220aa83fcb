# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_name RM_IHPSG13_2P_256x32_c2_bm_bist

define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/${sram_name}_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/lib/${sram_name}_fast_1p32V_m55C.lib

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/${sram_name}.lef

# CELLS KEPT OUT OF REPAIR
# The clock gate is on this list too, but the RTL instantiates it, so it stays.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# SPEED GRADE AND REBUFFERS
# The repair names a buffer inside a module after its scope, so the rebuffers in the
# multipliers carry a prefix (u_lane1.rotation/rebuffer29022). The cleanup after the
# placement and tree repairs removes both kinds, in the base as in the 150 MHz grade. Up to
# release 1.3 the base matched top-level names only, and in release 1.4's first builds the
# tree repair left 40 rebuffers inside u_lane0.harmonic[1].update_cos, 29 of them a chain of
# sg13g2_buf_1 ahead of the E5 low bits. That chain took the reserve that the flow-only bound
# keeps there for ECO 1 (-0.197 ns in the flow), and B missed setup by 0.451 ns at ECO 1's
# sticky flop behind it.
set frd_grade [expr {[info exists ::env(FRD_GRADE)] ? $::env(FRD_GRADE) : "base"}]
set rebuffer_pattern {rebuffer* */rebuffer*}
