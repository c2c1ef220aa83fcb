SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

ROOT     := $(abspath .)
FLOW_DIR ?= build/flow
THREADS  ?= 6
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

.PHONY: all synth floorplan place groute images check-floorplan ci clean-flow FORCE
all: groute check-floorplan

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
	$(OPENROAD) $(1) 2>&1 | tee $(FLOW)/logs/$(2).log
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

# PICTURES
# The GUI renders off screen. Pictures are made on request, not in CI.
GUI := QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -no_init -exit

images: $(FLOW)/place.odb
	IMAGE_ODB=$< IMAGE_FILE=$(FLOW)/reports/place.png \
		CONGESTION_FILE=$(FLOW)/reports/congestion.png $(GUI) flow/images.tcl

# FLOORPLAN AND SCAN CHECK
# CHECK_CHAINS=1 also requires the scan chains, once a later stage stitches them.
CHECK_CHAINS ?= 0

check-floorplan: $(FLOW)/place.odb
	CHECK_ODB=$< CHECK_CHAINS=$(CHECK_CHAINS) openroad -exit -no_init tools/check_floorplan.tcl

# CI
# The README's test command: function checks, the flow through placement, and the
# project's own checks of the netlist and the floorplan.
ci:
	tools/ci.sh

clean-flow:
	rm -rf $(FLOW)

FORCE:
