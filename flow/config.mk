export DESIGN_NAME     = frd
export DESIGN_NICKNAME = frd
export PLATFORM        = ihp-sg13g2

FRD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM     := RM_IHPSG13_2P_256x32_c2_bm_bist

# SOURCES
# The file list and its order come from design.json.
export VERILOG_FILES = $(addprefix $(FRD_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FRD_ROOT)/design.json))
export SDC_FILE      = $(FRD_ROOT)/constraints/frd.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS      = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# CORNERS
export CORNERS = slow fast

# SYNTHESIS
# ABC maps with the area script, which gives faster multipliers here than the speed script
# (a 24x16 product in 4.2 ns against 5.2 ns at the slow corner). The coefficient adders
# are the exception and are mapped for speed beforehand. The buffers that ABC inserts are
# removed at the floorplan. The SDC sets its periods by mode, so ABC's period is given here.
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1
export ABC_CLOCK_PERIOD_IN_PS = 7272
export SYNTH_HIERARCHICAL     = 0
export SYNTH_CANONICALIZE_TCL = $(FRD_ROOT)/flow/synth_adders.tcl
