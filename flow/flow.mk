include tools/tools.mk

FLOW_DIR := build/flow
RTL_FILES := $(sort $(wildcard rtl/*.sv))
OPENROAD ?= openroad

COMMON_SCRIPTS := flow/config.tcl flow/common.tcl constraints/func.sdc

.PHONY: synth floorplan global_place place picture check_floorplan flow_force
flow_force:

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a stage runs again for new
# content and never for a newer date alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out flow_force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one layout stage with its log, and shows the end of the log if it fails.
define layout_stage
	@mkdir -p $(FLOW_DIR)
	$(call run_layout,flow/$(1).tcl) > $(FLOW_DIR)/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/$(1).log; exit 1; }
endef

# SYNTHESIS
synth: $(FLOW_DIR)/synth.v

$(FLOW_DIR)/synth.sha: $(RTL_FILES) tools/synth.tcl flow/config.tcl constraints/func.sdc flow_force
	$(stamp)

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.sha
	$(call synthesize,$(FLOW_DIR)) > $(FLOW_DIR)/synth.log 2>&1 || { tail -30 $(FLOW_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(FLOW_DIR)/synth_results.txt

# FLOORPLAN
floorplan: $(FLOW_DIR)/floorplan.def

$(FLOW_DIR)/floorplan.sha: $(FLOW_DIR)/synth.v flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(COMMON_SCRIPTS) flow_force
	$(stamp)

$(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/floorplan.def &: $(FLOW_DIR)/floorplan.sha
	$(call layout_stage,floorplan)

# GLOBAL PLACEMENT AND SCAN CHAINS
global_place: $(FLOW_DIR)/global_place.def

$(FLOW_DIR)/global_place.sha: $(FLOW_DIR)/floorplan.def flow/global_place.tcl flow/scan_stitch.tcl $(COMMON_SCRIPTS) flow_force
	$(stamp)

$(FLOW_DIR)/global_place.odb $(FLOW_DIR)/global_place.def $(FLOW_DIR)/scan_chains.tsv &: $(FLOW_DIR)/global_place.sha
	$(call layout_stage,global_place)

# PLACEMENT WITH TIMING REPAIR
place: $(FLOW_DIR)/place.def

$(FLOW_DIR)/place.sha: $(FLOW_DIR)/global_place.def flow/place.tcl $(COMMON_SCRIPTS) flow_force
	$(stamp)

$(FLOW_DIR)/place.odb $(FLOW_DIR)/place.def &: $(FLOW_DIR)/place.sha
	$(call layout_stage,place)
	@cat $(FLOW_DIR)/place.summary.rpt

# PICTURE
picture: $(FLOW_DIR)/place.png

$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/picture.log; exit 1; }

# FLOORPLAN AND SCAN CHECK
# Judges the placed design, by default that of global placement, which CI builds.
CHECK_DEF ?= $(FLOW_DIR)/global_place.def

check_floorplan: $(CHECK_DEF) scripts/check_floorplan.tcl
	CHECK_DEF=$(CHECK_DEF) $(OPENROAD) -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|  |utilization|chain lengths|check_floorplan)' $(FLOW_DIR)/check_floorplan.log; exit $$status
