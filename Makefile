SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

ROOT     := $(abspath .)

# SPEED GRADE
# GRADE=150 builds the 150 MHz grade: clk at 6.666 ns, its own folder and its own settings
# where a stage has them. The base (GRADE=base) is built as released.
GRADE ?= base
ifeq ($(GRADE),150)
FLOW_DIR ?= build/g150
export FRD_GRADE := 150
export FRD_CLK_PERIOD := 6.666
GRADE_STAMP := "grade 150"
GRADE_SYNTH := flow/synth_grade.tcl
else ifeq ($(GRADE),base)
FLOW_DIR ?= build/flow
GRADE_STAMP :=
else
$(error GRADE is base or 150)
endif
# Layouts repeat exactly only at a fixed thread count, and the recorded ones were built at 6.
# SIGNOFF_THREADS sets signoff run's jobs alone, which do not change its results.
THREADS  ?= 6
SIGNOFF_THREADS ?= $(THREADS)
# FIX_SETUP=1, the default, adds setup repair by sizing to the fix stage (run record Setup
# sizing in the fix stage, a trial); FIX_SETUP=0 builds the fix stage of release 1.1.
FIX_SETUP ?= 1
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

.PHONY: all synth floorplan place groute scan cts route repair fix gds signoff images images-final check-floorplan ci clean-flow FORCE
all: groute gds check-floorplan

# CONTENT STAMPS
# A stage's stamp holds the checksum of its inputs and is rewritten only when that changes,
# so a stage reruns on a change of content and never on a file date alone. Each input is
# named by its file name alone, so that a flow folder keeps its stamps when it is moved.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | awk '{ n = split($$2, part, "/"); print $$1, part[n] }'; printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

TOOL_VERSIONS := $(shell yosys -V; openroad -version)

# SYNTHESIS
# The grade's synthesis script runs the base's and then its own steps.
SYNTH_INPUTS := $(VERILOG_FILES) flow/config.mk flow/synth_adders.tcl design.json $(GRADE_SYNTH)

$(FLOW)/stamps/synth: FORCE
	$(call stamp,$(SYNTH_INPUTS),"$(TOOL_VERSIONS)" $(GRADE_STAMP) "$(VERILOG_FILES)")

$(FLOW)/results/1_synth.v: $(FLOW)/stamps/synth
	rm -rf $(FLOW)/results/1_* $(FLOW)/logs/1_* $(FLOW)/reports/synth_*
	$(ORFS) VERILOG_FILES="$(VERILOG_FILES)" $(if $(GRADE_SYNTH),SYNTH_CANONICALIZE_TCL=$(ROOT)/$(GRADE_SYNTH)) synth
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

STAGE_COMMON := flow/setup.tcl flow/check_constraints.tcl constraints/frd.sdc flow/macro_diodes.tcl \
	flow/eco_reserve_gate.tcl flow/report_timing.tcl

$(FLOW)/stamps/floorplan: $(FLOW)/results/1_synth.v FORCE
	$(call stamp,$(STAGE_COMMON) flow/floorplan.tcl $<,"$(TOOL_VERSIONS)" $(GRADE_STAMP))

$(FLOW)/floorplan.odb: $(FLOW)/stamps/floorplan
	$(call openroad_stage,flow/floorplan.tcl,floorplan)

floorplan: $(FLOW)/floorplan.odb

$(FLOW)/stamps/place: $(FLOW)/floorplan.odb FORCE
	$(call stamp,$(STAGE_COMMON) flow/place.tcl flow/spares.tcl flow/report_timing.tcl $<,"$(TOOL_VERSIONS)" $(GRADE_STAMP))

$(FLOW)/place.odb: $(FLOW)/stamps/place
	$(call openroad_stage,flow/place.tcl,place)

place: $(FLOW)/place.odb

$(FLOW)/stamps/groute: $(FLOW)/place.odb FORCE
	$(call stamp,$(STAGE_COMMON) flow/groute.tcl flow/layer_capacity.tcl flow/report_timing.tcl $<,"$(TOOL_VERSIONS)" $(GRADE_STAMP))

$(FLOW)/groute.odb: $(FLOW)/stamps/groute
	$(call openroad_stage,flow/groute.tcl,groute)
	sed -n '/Final congestion report/,/^Total/p' $(FLOW)/logs/groute.log > $(FLOW)/reports/groute.overflow.txt

groute: $(FLOW)/groute.odb

# BACK END
# Scan stitching, clock tree, global route with antenna repair and fill, detailed route,
# and the final views. Each stage starts from the database of the one before.
$(FLOW)/stamps/scan: $(FLOW)/place.odb FORCE
	$(call stamp,$(STAGE_COMMON) flow/scan.tcl $<,"$(TOOL_VERSIONS)" $(GRADE_STAMP))

$(FLOW)/scan.odb: $(FLOW)/stamps/scan
	$(call openroad_stage,flow/scan.tcl,scan)

scan: $(FLOW)/scan.odb

$(FLOW)/stamps/cts: $(FLOW)/scan.odb FORCE
	$(call stamp,$(STAGE_COMMON) flow/cts.tcl flow/skew.tcl flow/skew_e5.tcl flow/report_timing.tcl flow/report_clock.tcl $<,"$(TOOL_VERSIONS)" $(GRADE_STAMP))

$(FLOW)/cts.odb: $(FLOW)/stamps/cts
	$(call openroad_stage,flow/cts.tcl,cts)

cts: $(FLOW)/cts.odb

$(FLOW)/stamps/route_global: $(FLOW)/cts.odb FORCE
	$(call stamp,$(STAGE_COMMON) flow/route.tcl flow/corner_spef.tcl flow/layer_capacity.tcl flow/report_timing.tcl flow/report_clock.tcl $<,"$(TOOL_VERSIONS)" $(GRADE_STAMP))

$(FLOW)/route_global.odb: $(FLOW)/stamps/route_global
	$(call openroad_stage,flow/route.tcl,route_global)

$(FLOW)/stamps/route: $(FLOW)/route_global.odb FORCE
	$(call stamp,flow/setup.tcl flow/droute.tcl $<,"$(TOOL_VERSIONS)" $(GRADE_STAMP))

$(FLOW)/route.odb: $(FLOW)/stamps/route
	$(call openroad_stage,flow/droute.tcl,route)

route: $(FLOW)/route.odb

# Repair on the extracted routed layout, routed again as an ECO, with antenna diodes and fill.
$(FLOW)/stamps/repair: $(FLOW)/route.odb FORCE
	$(call stamp,$(STAGE_COMMON) flow/extract.tcl flow/corner_spef.tcl flow/repair.tcl flow/recover.tcl flow/electrical.tcl flow/antennas.tcl flow/detail_route.tcl flow/report_clock.tcl $<,"$(TOOL_VERSIONS)" $(GRADE_STAMP))

$(FLOW)/repair.odb: $(FLOW)/stamps/repair
	$(call openroad_stage,flow/extract.tcl,extract)
	$(call openroad_stage,flow/repair.tcl,repair)

# A second round from the first one's database, with more setup margin.
$(FLOW)/stamps/repair2: $(FLOW)/repair.odb FORCE
	$(call stamp,$(STAGE_COMMON) flow/extract.tcl flow/corner_spef.tcl flow/repair.tcl flow/recover.tcl flow/electrical.tcl flow/antennas.tcl flow/detail_route.tcl flow/report_clock.tcl $<,"$(TOOL_VERSIONS)" $(GRADE_STAMP) "repair repair2 0.1")

# The round's settings go on the command lines. Target-specific exports would also reach
# the first round whenever make builds it as a prerequisite of this one.
ROUND2 := REPAIR_IN=repair REPAIR_OUT=repair2 SETUP_MARGIN=0.1

$(FLOW)/repair2.odb: $(FLOW)/stamps/repair2
	$(call openroad_stage,flow/extract.tcl,extract2,$(ROUND2))
	$(call openroad_stage,flow/repair.tcl,repair2,$(ROUND2))

repair: $(FLOW)/repair2.odb

# The last slew and capacitance misses, mended as an ECO on the second round's database with
# the extraction of that database.
$(FLOW)/stamps/fix: $(FLOW)/repair2.odb FORCE
	$(call stamp,$(STAGE_COMMON) flow/extract.tcl flow/corner_spef.tcl flow/fix.tcl flow/electrical.tcl flow/antennas.tcl flow/detail_route.tcl $<,"$(TOOL_VERSIONS)" $(GRADE_STAMP) $(if $(filter 1,$(FIX_SETUP)),"fix_setup 1"))

$(FLOW)/fix.odb: $(FLOW)/stamps/fix
	$(call openroad_stage,flow/extract.tcl,extract3,REPAIR_IN=repair2)
	$(call openroad_stage,flow/fix.tcl,fix,FIX_SETUP=$(FIX_SETUP))

fix: $(FLOW)/fix.odb

# The second pass of the fix stage, on the first pass's database with its own extraction
# (flow/fix.tcl, section Second pass). The grade adds late clocks and hold repair to it. The
# base ends with it too from release 1.4: the first pass's own buffers and sizes have no
# extracted wires while it decides (EST-0027), and in A's first build with the bypass gates
# its result still had a driver at 340 fF against the limit of 300 fF.
$(FLOW)/stamps/fix2: $(FLOW)/fix.odb FORCE
	$(call stamp,$(STAGE_COMMON) flow/extract.tcl flow/corner_spef.tcl flow/fix.tcl flow/fix_late.tcl flow/electrical.tcl flow/antennas.tcl flow/detail_route.tcl $<,"$(TOOL_VERSIONS)" $(GRADE_STAMP) "fix2")

$(FLOW)/fix2.odb: $(FLOW)/stamps/fix2
	$(call openroad_stage,flow/extract.tcl,extract4,REPAIR_IN=fix)
	$(call openroad_stage,flow/fix.tcl,fix2,FIX_SETUP=$(FIX_SETUP) FIX_IN=fix FIX_OUT=fix2)

FINAL_IN := fix2

$(FLOW)/stamps/final: $(FLOW)/$(FINAL_IN).odb FORCE
	$(call stamp,$(STAGE_COMMON) flow/final.tcl flow/corner_spef.tcl flow/report_timing.tcl flow/report_clock.tcl flow/stream.py $<,"$(TOOL_VERSIONS)" $(GRADE_STAMP))

$(FLOW)/final.gds: $(FLOW)/stamps/final
	$(call openroad_stage,flow/final.tcl,final,FINAL_IN=$(FINAL_IN))
	klayout -b -zz -rd in_def=$(FLOW)/final.def -rd out_gds=$(FLOW)/final.new.gds -r flow/stream.py 2>&1 \
		| grep -v '^Warning: No mapping' | tee $(FLOW)/logs/stream.log
	mv $(FLOW)/final.new.gds $@

gds: $(FLOW)/final.gds

# ECO REVISIONS
# Revision A is the base above. Revision B is A with ECO 1 and revision C is B with ECO 2.
# An ECO's RTL, model and bench change is a patch in eco/, applied to a copy of the previous
# revision's sources in build/NAME/src, and its script edits the previous revision's
# routed database in build/NAME/flow. eco/NAME.targets lists the existing nets that the
# change drives anew.
# The generated net names of every revision's database are those of the base synthesis, so
# the patch matches new logic against the base's netlist, never against a resynthesized one.
ECO_SCRIPTS := $(STAGE_COMMON) flow/eco.tcl flow/eco_state.tcl flow/eco_route.tcl flow/antennas.tcl flow/detail_route.tcl flow/corner_spef.tcl \
	tools/eco_patch.py

# $(1) ECO name, $(2) previous sources (. for the base), $(3) their stamp, $(4) previous flow
# folder; $(5) the patch and $(6) the target list, eco/NAME.patch and eco/NAME.targets if empty
define eco_revision
$(1)_DIR := $(ROOT)/build/$(1)
$(1)_FLOW := $(ROOT)/build/$(1)/flow
$(1)_PATCH := $(or $(5),eco/$(1).patch)
$(1)_TARGETS := $(or $(6),eco/$(1).targets)

$$($(1)_DIR)/stamps/src: $(3) $$($(1)_PATCH) FORCE
	$$(call stamp,$$($(1)_PATCH) tools/eco_src.sh $(3),"$(2)")

$$($(1)_DIR)/src/design.json: $$($(1)_DIR)/stamps/src
	tools/eco_src.sh $(2) $$($(1)_PATCH) build/$(1)/src

$(1)-src: $$($(1)_DIR)/src/design.json

$(1)-synth: $$($(1)_DIR)/src/design.json
	$$(MAKE) --no-print-directory synth FLOW_DIR=build/$(1)/flow THREADS=$$(THREADS) ECO_INNER=1 \
		VERILOG_FILES="$$(addprefix $$($(1)_DIR)/src/,$$(RTL))"
endef

# The layout of an ECO that adds cells: $(1) ECO name, $(4) previous flow folder, $(6) the
# target list as above.
define eco_layout

$$($(1)_FLOW)/stamps/eco: $(1)-synth $(4)/final.gds FORCE
	$$(call stamp,$$(ECO_SCRIPTS) $$($(1)_TARGETS) $$($(1)_FLOW)/results/1_synth.v $(FLOW)/results/1_synth.v \
		$(4)/final.odb $(4)/final.spef,"$$(TOOL_VERSIONS)")

$$($(1)_FLOW)/$(1).odb: $$($(1)_FLOW)/stamps/eco
	@mkdir -p $$($(1)_FLOW)/logs $$($(1)_FLOW)/reports
	ECO_NAME=$(1) ECO_IN=$(4)/final.odb ECO_SPEF=$(4)/final.spef ECO_TARGETS=$$($(1)_TARGETS) \
		ECO_SYNTH=$$($(1)_FLOW)/results/1_synth.v ECO_BASE_SYNTH=$(FLOW)/results/1_synth.v \
		FLOW_DIR=$$($(1)_FLOW) $$(OPENROAD) flow/eco.tcl 2>&1 | tee $$($(1)_FLOW)/logs/$(1).log
	@! grep -E '^\[ERROR|^Error' $$($(1)_FLOW)/logs/$(1).log

$$($(1)_FLOW)/stamps/eco_repair: $$($(1)_FLOW)/$(1).odb FORCE
	$$(call stamp,$$(STAGE_COMMON) flow/extract.tcl flow/corner_spef.tcl flow/eco_repair.tcl flow/eco_state.tcl flow/eco_route.tcl \
		flow/antennas.tcl $$<,"$$(TOOL_VERSIONS)")

$$($(1)_FLOW)/$(1)_repair.odb: $$($(1)_FLOW)/stamps/eco_repair
	REPAIR_IN=$(1) FLOW_DIR=$$($(1)_FLOW) $$(OPENROAD) flow/extract.tcl 2>&1 | tee $$($(1)_FLOW)/logs/$(1)_extract.log
	ECO_NAME=$(1) FLOW_DIR=$$($(1)_FLOW) $$(OPENROAD) flow/eco_repair.tcl 2>&1 | tee $$($(1)_FLOW)/logs/$(1)_repair.log
	@! grep -E '^\[ERROR|^Error' $$($(1)_FLOW)/logs/$(1)_extract.log $$($(1)_FLOW)/logs/$(1)_repair.log

$$($(1)_FLOW)/stamps/final: $$($(1)_FLOW)/$(1)_repair.odb FORCE
	$$(call stamp,$$(STAGE_COMMON) flow/eco_final.tcl flow/corner_spef.tcl flow/report_timing.tcl \
		flow/report_clock.tcl flow/stream.py $$<,"$$(TOOL_VERSIONS)")

$$($(1)_FLOW)/final.gds: $$($(1)_FLOW)/stamps/final
	ECO_NAME=$(1) ECO_LAST=$(1)_repair FLOW_DIR=$$($(1)_FLOW) $$(OPENROAD) flow/eco_final.tcl 2>&1 \
		| tee $$($(1)_FLOW)/logs/final.log
	@! grep -E '^\[ERROR|^Error' $$($(1)_FLOW)/logs/final.log
	klayout -b -zz -rd in_def=$$($(1)_FLOW)/final.def -rd out_gds=$$($(1)_FLOW)/final.new.gds -r flow/stream.py 2>&1 \
		| grep -v '^Warning: No mapping' | tee $$($(1)_FLOW)/logs/stream.log
	mv $$($(1)_FLOW)/final.new.gds $$@

$(1): $$($(1)_FLOW)/final.gds
endef

ifeq ($(ECO_INNER),)
BASE_SOURCES := $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/model/*.sv $(ROOT)/tb/*.sv* $(ROOT)/doc/*.rst) $(ROOT)/design.json

$(eval $(call eco_revision,eco1,.,$(BASE_SOURCES),$(FLOW)))
$(eval $(call eco_layout,eco1,.,$(BASE_SOURCES),$(FLOW)))
$(eval $(call eco_revision,eco2,build/eco1/src,$(eco1_DIR)/stamps/src,$(eco1_FLOW)))
$(eval $(call eco_layout,eco2,build/eco1/src,$(eco1_DIR)/stamps/src,$(eco1_FLOW)))
# Revision D: ECO 3's sources on C's, and a metal-only layout stage of its own (below).
$(eval $(call eco_revision,eco3,build/eco2/src,$(eco2_DIR)/stamps/src,$(eco2_FLOW)))
$(eco3_DIR)/src/design.json: $(eco2_DIR)/src/design.json
# ECO 2's copy is made from ECO 1's, so under make -j it waits until that copy exists.
$(eco2_DIR)/src/design.json: $(eco1_DIR)/src/design.json

# REVISION D: ECO 3, METAL-ONLY
# flow/eco3.tcl rewires spare cells of revision C's routed database and routes the changed
# nets again; flow/eco_final.tcl then writes the final views as for the other revisions.
ECO3_SCRIPTS := $(STAGE_COMMON) flow/eco3.tcl flow/eco_state.tcl flow/detail_route.tcl

$(eco3_FLOW)/stamps/eco: eco3-synth $(eco2_FLOW)/final.gds FORCE
	$(call stamp,$(ECO3_SCRIPTS) $(eco3_FLOW)/results/1_synth.v $(eco2_FLOW)/final.odb,"$(TOOL_VERSIONS)")

$(eco3_FLOW)/eco3.odb: $(eco3_FLOW)/stamps/eco
	@mkdir -p $(eco3_FLOW)/logs $(eco3_FLOW)/reports
	ECO_IN=$(eco2_FLOW)/final.odb FLOW_DIR=$(eco3_FLOW) $(OPENROAD) flow/eco3.tcl 2>&1 | tee $(eco3_FLOW)/logs/eco3.log
	@! grep -E '^\[ERROR|^Error' $(eco3_FLOW)/logs/eco3.log

$(eco3_FLOW)/stamps/final: $(eco3_FLOW)/eco3.odb FORCE
	$(call stamp,$(STAGE_COMMON) flow/eco_final.tcl flow/corner_spef.tcl flow/report_timing.tcl \
		flow/report_clock.tcl flow/stream.py $<,"$(TOOL_VERSIONS)")

$(eco3_FLOW)/final.gds: $(eco3_FLOW)/stamps/final
	ECO_NAME=eco3 ECO_LAST=eco3 FLOW_DIR=$(eco3_FLOW) $(OPENROAD) flow/eco_final.tcl 2>&1 \
		| tee $(eco3_FLOW)/logs/final.log
	@! grep -E '^\[ERROR|^Error' $(eco3_FLOW)/logs/final.log
	klayout -b -zz -rd in_def=$(eco3_FLOW)/final.def -rd out_gds=$(eco3_FLOW)/final.new.gds -r flow/stream.py 2>&1 \
		| grep -v '^Warning: No mapping' | tee $(eco3_FLOW)/logs/stream.log
	mv $(eco3_FLOW)/final.new.gds $@

eco3: $(eco3_FLOW)/final.gds

# ECO 2 ON REVISION A, A TRIAL
# Whether ECO 2's script applies to revision A alone. The copy takes the RTL and model parts
# of ECO 2's patch; its bench part extends ECO 1's rounding cases and does not apply to A, so
# the copy keeps A's bench. The layout starts from A's routed database with ECO 2's target
# nets. make eco2a-signoff runs the whole sign-off on a configuration written from
# ECO 2's. The trial is not a revision, is not part of make signoff and has no views. Its
# recorded run (runs/eco2-on-a-trial.rst) was built with THREADS=4.
eco2a_PATCH := build/eco2a/eco2a.patch

$(eco2a_PATCH): eco/eco2.patch tools/patch_subset.py
	@mkdir -p $(@D)
	python3 tools/patch_subset.py $< rtl/ model/ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call eco_revision,eco2a,.,$(BASE_SOURCES),$(FLOW),$(eco2a_PATCH),eco/eco2.targets))
$(eval $(call eco_layout,eco2a,.,$(BASE_SOURCES),$(FLOW),$(eco2a_PATCH),eco/eco2.targets))

build/eco2a/frd_eco2a.toml: signoff/frd_eco2.toml tools/eco_trial_config.py
	python3 tools/eco_trial_config.py $< $@

eco2a-signoff: eco2a build/eco2a/frd_eco2a.toml
	signoff run build/eco2a/frd_eco2a.toml -j $(SIGNOFF_THREADS) --out build/eco2a/signoff

.PHONY: eco1 eco2 eco3 eco1-src eco2-src eco3-src eco1-synth eco2-synth eco3-synth eco2a eco2a-src eco2a-synth eco2a-signoff
endif

# SIGN-OFF
# The whole sign-off run and the project's own checks on the final layout of each
# revision. Every step runs, and the target fails at the end if any of them failed.
# RELEASE=1 adds the release bars, under which nothing may be open.
RELEASE ?= 0
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release,)

# $(1) revision, $(2) configuration, $(3) flow folder, $(4) what builds the layout, $(5) the
# views' settings beyond the base's, $(6) a check of the revision's own (A checks the ECO 1
# reserve that its flow keeps at the E5 low bits, plan, ECO provisions). The views come
# first, since the rebuilt check compares the committed ones with them. The strict antenna
# check (tools/antenna_strict.sh) reads the GDS with the macros' own metal and gates, which
# neither check_antennas nor sign-off's antenna count sees, and takes up to an hour on one
# revision. Each revision runs
# every step and leaves its result in build/signoff-REV.rc, so that `make -j3 signoff` judges
# A while the ECO layouts are built, and the target fails at the end if anything did.
define signoff_revision
signoff-$(1): $(4)
	@failed=0; \
	$$(MAKE) --no-print-directory views accept VIEWS_REV=$(1) VIEWS_FLOW_DIR=$(3) $(5) || failed=1; \
	signoff run $(2) -j $$(SIGNOFF_THREADS) $$(SIGNOFF_FLAGS) --out $(3)/signoff || failed=1; \
	tools/run_xcheck.sh $(3)/xcheck $(3)/final.v || failed=1; \
	tools/run_scan_shift.sh $(3)/final.v $(3)/scan_shift || failed=1; \
	$$(MAKE) --no-print-directory check-floorplan CHECK_CHAINS=1 CHECK_DB=$(3)/final.odb || failed=1; \
	tools/antenna_strict.sh $(3)/final.gds frd $(3)/antenna_strict || failed=1; \
	$(if $(6),$(6) || failed=1;) \
	echo $$$$failed > build/signoff-$(1).rc
endef

$(eval $(call signoff_revision,A,signoff/frd.toml,build/flow,$(FLOW)/final.gds,,tools/check_eco_reserve.py build/flow/reports/final.stages.csv))
$(eval $(call signoff_revision,B,signoff/frd_eco1.toml,build/eco1/flow,eco1))
$(eval $(call signoff_revision,C,signoff/frd_eco2.toml,build/eco2/flow,eco2))
$(eval $(call signoff_revision,D,signoff/frd_eco3.toml,build/eco3/flow,eco3))
$(eval $(call signoff_revision,G150,signoff/frd_150.toml,build/g150,g150,GRADE=150 VIEWS_CONFIG=signoff/frd_150.toml))

SIGNED := A B C D G150

signoff: $(addprefix signoff-,$(SIGNED))
	@for rev in $(SIGNED); do echo "revision $$rev: $$(test "$$(cat build/signoff-$$rev.rc)" = 0 && echo pass || echo FAILED)"; done
	@test -z "$$(cat $(foreach rev,$(SIGNED),build/signoff-$(rev).rc) | grep -v '^0$$')"

# 150 MHZ GRADE
# Revision A's RTL with clk at 6.666 ns, built with the grade's settings in its own folder.
# FLOW_DIR goes on the command line, because this make exports the base's.
g150:
	$(MAKE) --no-print-directory gds GRADE=150 FLOW_DIR=build/g150 THREADS=$(THREADS)

.PHONY: g150

# PICTURES
# The GUI renders off screen. Pictures are made on request, not in CI.
GUI := QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -no_init -exit

images: $(FLOW)/place.odb
	IMAGE_ODB=$< IMAGE_FILE=$(FLOW)/reports/place.png \
		CONGESTION_FILE=$(FLOW)/reports/congestion.png $(GUI) flow/images.tcl

images-final: $(FLOW)/final.gds
	IMAGE_ODB=$(FLOW)/final.odb IMAGE_FILE=$(FLOW)/reports/final.png \
		SPARES_FILE=$(FLOW)/reports/spares.png $(GUI) flow/images.tcl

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

# HAND-OFF VIEWS
include flow/views.mk
