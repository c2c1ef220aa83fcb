SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

ROOT     := $(abspath .)
FLOW_DIR ?= build/flow
THREADS  ?= 8
FLOW     := $(abspath $(FLOW_DIR))

export FRD_ROOT := $(ROOT)
export FLOW_DIR := $(FLOW)
export THREADS

OPENROAD := openroad -exit -no_init -threads $(THREADS)
ORFS     := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW)/orfs \
	RESULTS_DIR=$(FLOW)/results \
	LOG_DIR=$(FLOW)/logs \
	REPORTS_DIR=$(FLOW)/reports \
	OBJECTS_DIR=$(FLOW)/objects \
	NUM_CORES=$(THREADS)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
VERILOG_FILES ?= $(addprefix $(ROOT)/,$(RTL))

.PHONY: all synth floorplan place groute scan cts route repair gds signoff images images-final check-floorplan ci clean-flow FORCE
all: groute gds check-floorplan

# CONTENT STAMPS
# A stage's stamp holds the checksum of its inputs and is rewritten only when that changes,
# so a stage reruns on a change of content and never on a file date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

TOOL_VERSIONS := $(shell yosys -V; openroad -version)

# SYNTHESIS
SYNTH_INPUTS := $(VERILOG_FILES) flow/config.mk flow/synth_adders.tcl design.json

$(FLOW)/stamps/synth: FORCE
	$(call stamp,$(SYNTH_INPUTS),"$(TOOL_VERSIONS)" "$(VERILOG_FILES)")

$(FLOW)/results/1_synth.v: $(FLOW)/stamps/synth
	rm -rf $(FLOW)/results/1_* $(FLOW)/logs/1_* $(FLOW)/reports/synth_*
	$(ORFS) VERILOG_FILES="$(VERILOG_FILES)" synth
	cp $(FLOW)/results/1_2_yosys.v $@

synth: $(FLOW)/results/1_synth.v

# OPENROAD STAGES
# A stage fails on a Tcl error, and also when the timer reports a constraint that matches
# nothing, since OpenSTA only warns about it.
define openroad_stage
	@mkdir -p $(FLOW)/logs $(FLOW)/reports
	$(3) $(OPENROAD) $(1) 2>&1 | tee $(FLOW)/logs/$(2).log
	@! grep -E 'STA-[0-9]+.* (not found|no valid objects)|^\[ERROR' $(FLOW)/logs/$(2).log
endef

STAGE_COMMON := flow/setup.tcl flow/check_constraints.tcl constraints/frd.sdc

$(FLOW)/stamps/floorplan: $(FLOW)/results/1_synth.v FORCE
	$(call stamp,$(STAGE_COMMON) flow/floorplan.tcl $<,"$(TOOL_VERSIONS)")

$(FLOW)/floorplan.odb: $(FLOW)/stamps/floorplan
	$(call openroad_stage,flow/floorplan.tcl,floorplan)

floorplan: $(FLOW)/floorplan.odb

$(FLOW)/stamps/place: $(FLOW)/floorplan.odb FORCE
	$(call stamp,$(STAGE_COMMON) flow/place.tcl flow/report_timing.tcl $<,"$(TOOL_VERSIONS)")

$(FLOW)/place.odb: $(FLOW)/stamps/place
	$(call openroad_stage,flow/place.tcl,place)

place: $(FLOW)/place.odb

$(FLOW)/stamps/groute: $(FLOW)/place.odb FORCE
	$(call stamp,$(STAGE_COMMON) flow/groute.tcl flow/layer_capacity.tcl flow/report_timing.tcl $<,"$(TOOL_VERSIONS)")

$(FLOW)/groute.odb: $(FLOW)/stamps/groute
	$(call openroad_stage,flow/groute.tcl,groute)
	sed -n '/Final congestion report/,/^Total/p' $(FLOW)/logs/groute.log > $(FLOW)/reports/groute.overflow.txt

groute: $(FLOW)/groute.odb

# BACK END
# Scan stitching, clock tree, global route with antenna repair and fill, detailed route,
# and the final views. Each stage starts from the database of the one before.
$(FLOW)/stamps/scan: $(FLOW)/place.odb FORCE
	$(call stamp,$(STAGE_COMMON) flow/scan.tcl $<,"$(TOOL_VERSIONS)")

$(FLOW)/scan.odb: $(FLOW)/stamps/scan
	$(call openroad_stage,flow/scan.tcl,scan)

scan: $(FLOW)/scan.odb

$(FLOW)/stamps/cts: $(FLOW)/scan.odb FORCE
	$(call stamp,$(STAGE_COMMON) flow/cts.tcl flow/report_timing.tcl flow/report_clock.tcl $<,"$(TOOL_VERSIONS)")

$(FLOW)/cts.odb: $(FLOW)/stamps/cts
	$(call openroad_stage,flow/cts.tcl,cts)

cts: $(FLOW)/cts.odb

$(FLOW)/stamps/route_global: $(FLOW)/cts.odb FORCE
	$(call stamp,$(STAGE_COMMON) flow/route.tcl flow/layer_capacity.tcl flow/report_timing.tcl flow/report_clock.tcl $<,"$(TOOL_VERSIONS)")

$(FLOW)/route_global.odb: $(FLOW)/stamps/route_global
	$(call openroad_stage,flow/route.tcl,route_global)

$(FLOW)/stamps/route: $(FLOW)/route_global.odb FORCE
	$(call stamp,flow/setup.tcl flow/droute.tcl $<,"$(TOOL_VERSIONS)")

$(FLOW)/route.odb: $(FLOW)/stamps/route
	$(call openroad_stage,flow/droute.tcl,route)

route: $(FLOW)/route.odb

# Repair on the extracted routed layout, routed again as an ECO, with antenna diodes and fill.
$(FLOW)/stamps/repair: $(FLOW)/route.odb FORCE
	$(call stamp,$(STAGE_COMMON) flow/extract.tcl flow/corner_spef.tcl flow/repair.tcl flow/electrical.tcl flow/antennas.tcl flow/report_clock.tcl $<,"$(TOOL_VERSIONS)")

$(FLOW)/repair.odb: $(FLOW)/stamps/repair
	$(call openroad_stage,flow/extract.tcl,extract)
	$(call openroad_stage,flow/repair.tcl,repair)

# A second round from the first one's database, with more setup margin.
$(FLOW)/stamps/repair2: $(FLOW)/repair.odb FORCE
	$(call stamp,$(STAGE_COMMON) flow/extract.tcl flow/corner_spef.tcl flow/repair.tcl flow/electrical.tcl flow/antennas.tcl flow/report_clock.tcl $<,"$(TOOL_VERSIONS)" "repair repair2 0.1")

# The round's settings go on the command lines. Target-specific exports would also reach
# the first round whenever make builds it as a prerequisite of this one.
ROUND2 := REPAIR_IN=repair REPAIR_OUT=repair2 SETUP_MARGIN=0.1

$(FLOW)/repair2.odb: $(FLOW)/stamps/repair2
	$(call openroad_stage,flow/extract.tcl,extract2,$(ROUND2))
	$(call openroad_stage,flow/repair.tcl,repair2,$(ROUND2))

repair: $(FLOW)/repair2.odb

$(FLOW)/stamps/final: $(FLOW)/repair2.odb FORCE
	$(call stamp,$(STAGE_COMMON) flow/final.tcl flow/corner_spef.tcl flow/report_timing.tcl flow/report_clock.tcl flow/stream.py $<,"$(TOOL_VERSIONS)")

$(FLOW)/final.gds: $(FLOW)/stamps/final
	$(call openroad_stage,flow/final.tcl,final)
	klayout -b -zz -rd in_def=$(FLOW)/final.def -rd out_gds=$(FLOW)/final.new.gds -r flow/stream.py 2>&1 \
		| grep -v '^Warning: No mapping' | tee $(FLOW)/logs/stream.log
	mv $(FLOW)/final.new.gds $@

gds: $(FLOW)/final.gds

# SIGN-OFF
# The whole sign-off run and the project's own checks on the final layout. Every step runs,
# and the target fails at the end if any of them failed.
# RELEASE=1 adds the release bars, under which nothing may be open.
SIGNOFF_OUT ?= $(FLOW)/signoff
RELEASE ?= 0
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release,)

signoff: $(FLOW)/final.gds
	@failed=0; \
	signoff run signoff/frd.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || failed=1; \
	tools/run_xcheck.sh $(FLOW)/xcheck $(FLOW)/final.v || failed=1; \
	tools/run_scan_shift.sh $(FLOW)/final.v $(FLOW)/scan_shift || failed=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_CHAINS=1 CHECK_DB=$(FLOW)/final.odb || failed=1; \
	test $$failed -eq 0

# PICTURES
# The GUI renders off screen. Pictures are made on request, not in CI.
GUI := QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -no_init -exit

images: $(FLOW)/place.odb
	IMAGE_ODB=$< IMAGE_FILE=$(FLOW)/reports/place.png \
		CONGESTION_FILE=$(FLOW)/reports/congestion.png $(GUI) flow/images.tcl

images-final: $(FLOW)/final.gds
	IMAGE_ODB=$(FLOW)/final.odb IMAGE_FILE=$(FLOW)/reports/final.png $(GUI) flow/images.tcl

# FLOORPLAN AND SCAN CHECK
# CHECK_CHAINS=1 also requires the scan chains, once a later stage stitches them.
CHECK_CHAINS ?= 0
CHECK_DB ?= $(FLOW)/place.odb

check-floorplan: $(CHECK_DB)
	CHECK_ODB=$< CHECK_CHAINS=$(CHECK_CHAINS) openroad -exit -no_init tools/check_floorplan.tcl

# CI
# The README's test command: function checks, the flow through placement, and the
# project's own checks of the netlist and the floorplan.
ci:
	tools/ci.sh

clean-flow:
	rm -rf $(FLOW)

FORCE:
