# HAND-OFF VIEWS
# Each revision's views come from its routed folder (final.odb, final.def, final.v, final.gds
# and the SPEF of each corner) into build/views-REV. The LEF and the Liberty files are
# committed under views/REV by views-update, and sign-off's rebuilt check compares them.
VIEWS_REV      ?= A
VIEWS_FLOW_DIR ?= build/flow
VIEWS_THREADS  ?= 3
VIEWS_CONFIG   ?= signoff/frd.toml
VIEWS_DIR      := build/views-$(VIEWS_REV)
VIEWS_COMMIT   := views/$(VIEWS_REV)
VIEWS_FLOW     := $(abspath $(VIEWS_FLOW_DIR))
VIEWS_OUT      := $(abspath $(VIEWS_DIR))
VIEWS_CORNERS  := slow typ fast
VIEWS_MODES    := func shift

VIEWS_PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEWS_SRAM      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
VIEWS_CELLS_slow := $(VIEWS_PLATFORM)/sg13g2_stdcell_slow_1p08V_125C.lib
VIEWS_CELLS_typ  := $(VIEWS_PLATFORM)/sg13g2_stdcell_typ_1p20V_25C.lib
VIEWS_CELLS_fast := $(VIEWS_PLATFORM)/sg13g2_stdcell_fast_1p32V_m40C.lib
VIEWS_SRAM_slow  := $(VIEWS_SRAM)_slow_1p08V_125C.lib
VIEWS_SRAM_typ   := $(VIEWS_SRAM)_typ_1p20V_25C.lib
VIEWS_SRAM_fast  := $(VIEWS_SRAM)_fast_1p32V_m55C.lib
VIEWS_SPEF_slow  := final.slow.spef
VIEWS_SPEF_typ   := final.spef
VIEWS_SPEF_fast  := final.fast.spef

VIEWS_OPENROAD := openroad -exit -no_init -threads $(VIEWS_THREADS)
VIEWS_ENV := FRD_ROOT=$(ROOT) VIEWS_FLOW_DIR=$(VIEWS_FLOW) VIEWS_DIR=$(VIEWS_OUT)
VIEWS_COPIES := frd.lef $(foreach corner,$(VIEWS_CORNERS),frd_$(corner).lib)
VIEWS_FILES := frd.gds frd.v $(VIEWS_COPIES) \
	$(foreach corner,$(VIEWS_CORNERS),frd_$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),frd_$(mode).sdc)

.PHONY: views views-update accept accept-damaged

views: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
	@ls -l $^

views-update: views
	mkdir -p $(VIEWS_COMMIT)
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_COPIES)) $(VIEWS_COMMIT)/

# COPIES
# No prerequisite names final.gds, because the main Makefile has a rule for it that would
# rebuild the flow.
$(VIEWS_DIR)/frd.gds: $(VIEWS_FLOW)/final.odb
	@mkdir -p $(@D)
	cp $(VIEWS_FLOW)/final.gds $@

$(VIEWS_DIR)/frd.v: $(VIEWS_FLOW)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/frd_%.spef: $(VIEWS_FLOW)/final.odb
	@mkdir -p $(@D)
	cp $(VIEWS_FLOW)/$(VIEWS_SPEF_$*) $@

# ABSTRACT
$(VIEWS_DIR)/frd.lef: $(VIEWS_FLOW)/final.odb flow/views_abstract.tcl flow/views_lef.py
	@mkdir -p $(@D)/logs
	$(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views_abstract.tcl > $(@D)/logs/abstract.log 2>&1 \
		|| { tail -20 $(@D)/logs/abstract.log; exit 1; }
	python3 flow/views_lef.py $(@D)/frd.abstract.lef $(@D)/frd.outline $@ $(VIEWS_REV)

# TIMING MODELS
# One OpenROAD session a corner, then the driving cells that the top will count, from the
# wrapper that the acceptance uses too.
$(VIEWS_DIR)/frd_%.lib: $(VIEWS_FLOW)/final.odb flow/views.sdc constraints/frd.sdc flow/views_liberty.tcl \
		flow/views_drive.tcl flow/views_liberty.py tools/accept_wrapper.py
	@mkdir -p $(@D)/logs
	$(VIEWS_ENV) VIEWS_CORNER=$* $(VIEWS_OPENROAD) flow/views_liberty.tcl > $(@D)/logs/liberty_$*.log 2>&1 \
		|| { tail -20 $(@D)/logs/liberty_$*.log; exit 1; }
	python3 tools/accept_wrapper.py $(@D)/frd_$*.model.lib $(VIEWS_CONFIG) func \
		$(@D)/frd_$*.wrapper.v $(@D)/frd_$*.wrapper.sdc
	VIEWS_CELL_LIB=$(VIEWS_CELLS_$*) VIEWS_MODEL_LIB=$(@D)/frd_$*.model.lib VIEWS_WRAPPER=$(@D)/frd_$*.wrapper \
		VIEWS_DRIVES=$(@D)/frd_$*.drives sta -no_init -exit flow/views_drive.tcl > $(@D)/logs/drive_$*.log 2>&1 \
		|| { tail -20 $(@D)/logs/drive_$*.log; exit 1; }
	python3 flow/views_liberty.py $(@D)/frd_$*.model.lib $(@D)/frd_$*.checks $(@D)/frd_$*.drives $@ $(VIEWS_REV) $*

# CONSTRAINTS
$(VIEWS_DIR)/frd_%.sdc: $(VIEWS_FLOW)/final.odb constraints/frd.sdc flow/views_sdc.tcl
	@mkdir -p $(@D)/logs
	$(VIEWS_ENV) VIEWS_MODE=$* $(VIEWS_OPENROAD) flow/views_sdc.tcl > $(@D)/logs/sdc_$*.log 2>&1 \
		|| { tail -20 $(@D)/logs/sdc_$*.log; exit 1; }

# ACCEPTANCE
# The revision's committed LEF and Liberty as the top reads them, against the flat block on
# its final layout. ACCEPT_VIEWS names another folder of views, such as a damaged copy.
ACCEPT_VIEWS     ?= $(VIEWS_COMMIT)
ACCEPT_DIR       ?= build/accept-$(VIEWS_REV)
# A view may differ from the flat timing by 20 ps at any port.
ACCEPT_TOLERANCE ?= 0.020

define accept_corner
	python3 tools/accept_wrapper.py $(ACCEPT_VIEWS)/frd_$(1).lib $(VIEWS_CONFIG) func \
		$(ACCEPT_DIR)/frd_top_$(1).v $(ACCEPT_DIR)/frd_top_$(1).sdc
	ACCEPT_LIBERTY="$(VIEWS_CELLS_$(1)) $(ACCEPT_VIEWS)/frd_$(1).lib" ACCEPT_NETLIST=$(ACCEPT_DIR)/frd_top_$(1).v \
		ACCEPT_TOP=frd_top ACCEPT_SDC=$(ACCEPT_DIR)/frd_top_$(1).sdc ACCEPT_TABLE=$(ACCEPT_DIR)/view_$(1).txt \
		sta -no_init -exit tools/accept_timing.tcl > $(ACCEPT_DIR)/view_$(1).log 2>&1
	grep -q '^wrote ' $(ACCEPT_DIR)/view_$(1).log
	python3 tools/accept_compare.py $(1) $(ACCEPT_DIR)/flat_$(1).txt $(ACCEPT_DIR)/view_$(1).txt \
		$(ACCEPT_DIR)/frd_top_$(1).sdc $(ACCEPT_TOLERANCE) | tee $(ACCEPT_DIR)/compare_$(1).txt

endef

# The flat block's port times, once a revision and corner.
build/accept-$(VIEWS_REV)/flat_%.txt: $(VIEWS_FLOW)/final.v flow/views.sdc constraints/frd.sdc tools/accept_timing.tcl
	@mkdir -p $(@D)
	ACCEPT_LIBERTY="$(VIEWS_CELLS_$*) $(VIEWS_SRAM_$*)" ACCEPT_NETLIST=$(VIEWS_FLOW)/final.v ACCEPT_TOP=frd \
		ACCEPT_SPEF=$(VIEWS_FLOW)/$(VIEWS_SPEF_$*) ACCEPT_SDC=flow/views.sdc FRD_MODE=func ACCEPT_TABLE=$@.new \
		sta -no_init -exit tools/accept_timing.tcl > $(@D)/flat_$*.log 2>&1
	grep -q '^wrote ' $(@D)/flat_$*.log
	mv $@.new $@

accept: $(foreach corner,$(VIEWS_CORNERS),build/accept-$(VIEWS_REV)/flat_$(corner).txt) $(VIEWS_DIR)/frd.lef
	@mkdir -p $(ACCEPT_DIR)
	ACCEPT_LEF=$(ACCEPT_VIEWS)/frd.lef ACCEPT_OUTLINE=$(VIEWS_DIR)/frd.outline \
		openroad -exit -no_init tools/accept_abstract.tcl 2>&1 | grep -v '^\[INFO ODB-0227\]' | tee $(ACCEPT_DIR)/abstract.txt
	$(foreach corner,$(VIEWS_CORNERS),$(call accept_corner,$(corner)))

# The acceptance must fail on a LEF with an obstruction in the notch, and on a Liberty with
# one setup value 100 ps short. Each damaged copy is accepted on its own.
ACCEPT_DAMAGED := build/accept-$(VIEWS_REV)/damaged
VIEWS_MAKEFILES := $(foreach file,$(MAKEFILE_LIST),-f $(file))

accept-damaged: $(foreach corner,$(VIEWS_CORNERS),build/accept-$(VIEWS_REV)/flat_$(corner).txt) $(VIEWS_DIR)/frd.lef
	rm -rf $(ACCEPT_DAMAGED)
	python3 tests/cases/damage_views.py $(ACCEPT_VIEWS) $(ACCEPT_DAMAGED)
	for case in lef lib; do \
		cp build/accept-$(VIEWS_REV)/flat_*.txt $(ACCEPT_DAMAGED)/$$case/; \
		if $(MAKE) --no-print-directory $(VIEWS_MAKEFILES) accept ACCEPT_VIEWS=$(ACCEPT_DAMAGED)/$$case \
			ACCEPT_DIR=$(ACCEPT_DAMAGED)/$$case > $(ACCEPT_DAMAGED)/$$case.log 2>&1; then \
			echo "FAIL the acceptance passed the damaged $$case"; exit 1; \
		fi; \
		grep -E '^(FAIL|MISMATCH|ACCEPT FAIL)' $(ACCEPT_DAMAGED)/$$case.log; \
		echo "damaged $$case: rejected"; \
	done
