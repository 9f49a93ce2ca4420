include tools/tools.mk

# SPEED GRADES
# Without GRADE, every target builds the released 1.125 GHz grade, harbory_sre. GRADE=g1250 builds the 1.25 GHz grade
# in build/g1250/ from the same sources, with the core period and layout settings of flow/grade_g1250.tcl, and judges
# it with its own sign-off configuration.
GRADE ?=
ifeq ($(GRADE),)
BUILD_DIR := build
SIGNOFF_NAME := harbory_sre
GRADE_SCRIPTS :=
else
GRADE_SCRIPTS := flow/grade_$(GRADE).tcl
ifeq ($(wildcard $(GRADE_SCRIPTS)),)
$(error GRADE=$(GRADE) has no settings in $(GRADE_SCRIPTS))
endif
BUILD_DIR := build/$(GRADE)
SIGNOFF_NAME := harbory_sre_$(GRADE)
# The constraints read the grade's core period, in ps, from the environment, as sign-off's configuration sets it.
export SPEED_GRADE := $(GRADE)
export CORE_PERIOD := $(shell sed -n 's/^set core_period \([0-9][0-9]*\).*/\1/p' $(GRADE_SCRIPTS))
ifeq ($(CORE_PERIOD),)
$(error $(GRADE_SCRIPTS) sets no core_period)
endif
endif

# DERIVATIVES
# DERIVATIVE=compact builds the compact derivative, harbory_sre_compact, in build/compact/: the patched RTL at the
# released period, in the outline and with the layout settings of flow/derivative_compact.tcl, judged by its own
# sign-off configuration. A derivative has no speed grade.
DERIVATIVE ?=
ifneq ($(DERIVATIVE),)
ifneq ($(GRADE),)
$(error DERIVATIVE=$(DERIVATIVE) is built at the released period, without GRADE)
endif
# Its settings file holds layout settings alone, so synthesis does not read it as an input.
DERIVATIVE_SCRIPTS := flow/derivative_$(DERIVATIVE).tcl
ifeq ($(wildcard $(DERIVATIVE_SCRIPTS)),)
$(error DERIVATIVE=$(DERIVATIVE) has no settings in $(DERIVATIVE_SCRIPTS))
endif
BUILD_DIR := build/$(DERIVATIVE)
SIGNOFF_NAME := harbory_sre_$(DERIVATIVE)
export DERIVATIVE
endif
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml

FLOW_DIR := $(BUILD_DIR)/flow
export FLOW_DIR
RTL_FILES := $(sort $(wildcard rtl/*.sv))
# Every level synthesizes its own patched copy of the RTL (flow/source.mk).
SOURCE_DIR := $(BUILD_DIR)/src
SOURCE_RTL_FILES := $(patsubst rtl/%,$(SOURCE_DIR)/rtl/%,$(RTL_FILES))
OPENROAD ?= openroad

COMMON_SCRIPTS := flow/config.tcl flow/common.tcl constraints/func.sdc $(GRADE_SCRIPTS) $(DERIVATIVE_SCRIPTS)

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

# CHECK RECORDS
# A check that passes leaves a record in records/ of the folder that it writes: a key, which holds the hashes of the
# files that it read, the make variables that select them and its tools' versions, and the lines that it printed. While
# the key holds, the check is not run again, and make prints those lines instead. A check that fails, or whose key
# cannot be made because a file or tool is missing, fails and leaves no record, so it runs again the next time.
# CHECKS_FORCE=1 runs every check. A release run takes the records as they stand, since a record holds only for the
# same files, settings and tool versions, and the sign-off command itself always runs whole.
CHECKS_FORCE ?=

# $(call recorded_check,NAME,FOLDER,FILES,VARIABLES,VERSIONS) makes run_NAME, the check itself, unless
# FOLDER/records holds a pass of NAME under the same key. VARIABLES names make variables, and VERSIONS names variables
# that hold a tool's version query.
define recorded_check
	@record=$(2)/records/$(1); mkdir -p $(2)/records; \
	{ sha256sum $(sort $(3)) < /dev/null && \
	  printf 'variable %s\n' $(foreach variable,$(4),'$(subst ','\'',$(variable)=$($(variable)))') && \
	  $(foreach version,$(5),text=$$($(or $($(version)),false) 2>&1) && echo version $(version) $$text &&) true; \
	} > $$record.key.new || { \
	  echo "FAIL $(1): a file or tool that it reads is missing"; \
	  rm -f $$record.key.new $$record.key $$record.summary; \
	  exit 1; \
	}; \
	if [ -z "$(CHECKS_FORCE)" ] && [ -f $$record.summary ] && cmp -s $$record.key.new $$record.key; then \
	  rm $$record.key.new; \
	  echo "$(1): inputs unchanged since its pass of $$(date -r $$record.summary '+%F %H:%M'), not run again"; \
	  cat $$record.summary; \
	  exit 0; \
	fi; \
	if [ -z "$(CHECKS_FORCE)" ] && [ -f $$record.summary ]; then \
	  echo "$(1): run again, changed since its last pass:" \
	    $$({ sort -u $$record.key; sort -u $$record.key.new; } | sort | uniq -u | awk '{ print $$2 }' | sort -u); \
	fi; \
	rm -f $$record.key $$record.summary; \
	{ $(MAKE) --no-print-directory run_$(1) 2>&1; echo $$? > $$record.status; } | tee $$record.summary.new; \
	if [ "$$(cat $$record.status)" = 0 ]; then \
	  mv $$record.key.new $$record.key; mv $$record.summary.new $$record.summary; rm $$record.status; exit 0; \
	fi; \
	rm -f $$record.key.new $$record.summary.new $$record.status; \
	exit 1
endef

# Version queries of the open tools
OPENROAD_VERSION = $(OPENROAD) -version
STA_VERSION = $(STA) -version
PYTHON_VERSION = $(PYTHON_EXE) --version
VERILATOR_VERSION = verilator --version

# Read by every layout and view check
KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_FILES = $(sort $(wildcard $(KIT_DIR)/lef/*.lef $(KIT_DIR)/lib/NLDM/*.lib*)) $(KIT_DIR)/rcx_patterns.rules \
  $(KIT_DIR)/setRC.tcl
CHECK_FILES = flow/config.tcl $(GRADE_SCRIPTS) $(DERIVATIVE_SCRIPTS) $(KIT_FILES)
CHECK_VARIABLES := GRADE CORE_PERIOD $(if $(DERIVATIVE),DERIVATIVE)
# The constraints source the sign-off command's own helpers.
CONSTRAINT_FILES := constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl

# Runs one layout stage with its log, and shows the end of the log if it fails.
define layout_stage
	@mkdir -p $(FLOW_DIR)
	$(call run_layout,flow/$(1).tcl) > $(FLOW_DIR)/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/$(1).log; exit 1; }
endef

# SYNTHESIS
synth: $(FLOW_DIR)/synth.v

$(FLOW_DIR)/synth.sha: $(SOURCE_RTL_FILES) tools/synth.tcl flow/config.tcl constraints/func.sdc $(GRADE_SCRIPTS) flow_force
	$(stamp)

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.sha
	$(call synthesize,$(FLOW_DIR)) $(SOURCE_RTL_FILES) > $(FLOW_DIR)/synth.log 2>&1 || { tail -30 $(FLOW_DIR)/synth.log; exit 1; }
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

# SPARE CELLS
# The spare cells and their tie cells stand among their units' registers before the clock tree, so that the spare
# flops become sinks of the tree like any other register.
.PHONY: spares
spares: $(FLOW_DIR)/spares.def

$(FLOW_DIR)/spares.sha: $(FLOW_DIR)/place.def flow/spares.tcl flow/eco1_spares.tcl $(COMMON_SCRIPTS) flow_force
	$(stamp)

$(FLOW_DIR)/spares.odb $(FLOW_DIR)/spares.def &: $(FLOW_DIR)/spares.sha
	$(call layout_stage,spares)
	@cat $(FLOW_DIR)/spares.summary.rpt

# CLOCK TREE WITH TIMING REPAIR AT BOTH CORNERS
BACKEND_SCRIPTS := $(COMMON_SCRIPTS) flow/corners.tcl flow/extraction.tcl
CTS_START := spares
export CTS_START

.PHONY: cts
cts: $(FLOW_DIR)/cts.def

$(FLOW_DIR)/cts.sha: $(FLOW_DIR)/$(CTS_START).def flow/cts.tcl $(BACKEND_SCRIPTS) flow_force
	$(stamp)

$(FLOW_DIR)/cts.odb $(FLOW_DIR)/cts.def &: $(FLOW_DIR)/cts.sha
	$(call layout_stage,cts)
	@cat $(FLOW_DIR)/cts.summary.rpt

# ROUTING
.PHONY: route
route: $(FLOW_DIR)/route.def

$(FLOW_DIR)/route.sha: $(FLOW_DIR)/cts.def flow/route.tcl $(BACKEND_SCRIPTS) flow_force
	$(stamp)

$(FLOW_DIR)/route.odb $(FLOW_DIR)/route.def &: $(FLOW_DIR)/route.sha
	$(call layout_stage,route)
	@cat $(FLOW_DIR)/route.summary.rpt

# FILL, FINAL LAYOUT AND GDS
PYTHON_EXE ?= python3

.PHONY: finish
finish: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.sha: $(FLOW_DIR)/route.def flow/finish.tcl $(BACKEND_SCRIPTS) flow_force
	$(stamp)

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def &: $(FLOW_DIR)/final.sha
	$(call layout_stage,finish)
	@cat $(FLOW_DIR)/final.summary.rpt

$(FLOW_DIR)/%.gds: $(FLOW_DIR)/%.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ harbory_sre > $(FLOW_DIR)/$*.gds.log 2>&1 || { cat $(FLOW_DIR)/$*.gds.log; exit 1; }
	@grep '^gds:' $(FLOW_DIR)/$*.gds.log

# ECO ON THE ROUTED LAYOUT
# The layout after the ECO stage is the one that is signed off, pictured and handed over.
SIGNED_LAYOUT := eco

.PHONY: eco
eco: $(FLOW_DIR)/eco.gds

$(FLOW_DIR)/eco.sha: $(FLOW_DIR)/final.def flow/eco.tcl $(BACKEND_SCRIPTS) flow_force
	$(stamp)

$(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco.def &: $(FLOW_DIR)/eco.sha
	$(call layout_stage,eco)
	@cat $(FLOW_DIR)/eco.summary.rpt

# PICTURE OF THE ROUTED LAYOUT
.PHONY: route_picture
route_picture: $(FLOW_DIR)/route.png

$(FLOW_DIR)/route.png: $(FLOW_DIR)/$(SIGNED_LAYOUT).def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(FLOW_DIR)/route_picture.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/route_picture.log; exit 1; }

# FLOORPLAN PICTURE OF THE ROUTED LAYOUT
# Cells coloured by unit, the SRAMs and the pins, without wires.
.PHONY: floorplan_picture
floorplan_picture: $(FLOW_DIR)/floorplan.png

$(FLOW_DIR)/floorplan.png: $(FLOW_DIR)/$(SIGNED_LAYOUT).def flow/floorplan_picture.py
	$(PYTHON_EXE) flow/floorplan_picture.py $< $@ harbory_sre > $(FLOW_DIR)/floorplan_picture.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/floorplan_picture.log; exit 1; }
	@grep '^floorplan_picture:' $(FLOW_DIR)/floorplan_picture.log

# LAYOUT CHECKS
# Each judges the signed-off layout unless told another, and fails when its target is missed or an input is missing.
LAYOUT_DEF ?= $(FLOW_DIR)/$(SIGNED_LAYOUT).def
LAYOUT_CHECK_FILES = flow/flow.mk $(CHECK_FILES) $(LAYOUT_DEF)

.PHONY: clock_report vt_share utilization bank_report run_clock_report run_vt_share run_utilization run_bank_report
clock_report: scripts/clock_report.tcl
	$(call recorded_check,clock_report,$(FLOW_DIR),$^ flow/common.tcl $(CONSTRAINT_FILES) $(LAYOUT_CHECK_FILES),\
	  $(CHECK_VARIABLES),OPENROAD_VERSION)

# Both corners run side by side, and each must end its own report with a pass.
run_clock_report:
	@for corner in slow fast; do \
	  rm -f $(FLOW_DIR)/clock_report.$$corner.rpt; \
	  CHECK_DEF=$(LAYOUT_DEF) CHECK_CORNER=$$corner CHECK_REPORT=$(FLOW_DIR)/clock_report.$$corner.rpt \
	    $(OPENROAD) -exit scripts/clock_report.tcl > $(FLOW_DIR)/clock_report.$$corner.log 2>&1 & \
	done; wait
	@status=0; for corner in slow fast; do \
	  report=$(FLOW_DIR)/clock_report.$$corner.rpt; \
	  if [ -f $$report ]; then sed -n '1,6p;/^FAIL/p;$$p' $$report; \
	  else echo "FAIL clock_report $$corner: no report, see $(FLOW_DIR)/clock_report.$$corner.log"; fi; \
	  tail -1 $$report 2>/dev/null | grep -q ': PASS$$' || status=1; \
	done; exit $$status

vt_share: scripts/vt_share.tcl
	$(call recorded_check,vt_share,$(FLOW_DIR),$^ $(LAYOUT_CHECK_FILES),$(CHECK_VARIABLES),OPENROAD_VERSION)

run_vt_share:
	@CHECK_DEF=$(LAYOUT_DEF) $(OPENROAD) -exit scripts/vt_share.tcl > $(FLOW_DIR)/vt_share.log 2>&1; \
	  status=$$?; grep -E '^(L |R |SL |FAIL|vt_share)' $(FLOW_DIR)/vt_share.log; exit $$status

utilization: scripts/utilization.tcl
	$(call recorded_check,utilization,$(FLOW_DIR),$^ $(FLOW_DIR)/floorplan.def $(LAYOUT_CHECK_FILES),$(CHECK_VARIABLES),\
	  OPENROAD_VERSION)

run_utilization:
	@START_DEF=$(FLOW_DIR)/floorplan.def FINAL_DEF=$(LAYOUT_DEF) $(OPENROAD) -exit scripts/utilization.tcl \
	  > $(FLOW_DIR)/utilization.log 2>&1; status=$$?; grep -E '^(start|final|FAIL|utilization)' $(FLOW_DIR)/utilization.log; \
	  exit $$status

bank_report: scripts/bank_report.tcl
	$(call recorded_check,bank_report,$(FLOW_DIR),$^ flow/common.tcl $(CONSTRAINT_FILES) $(LAYOUT_CHECK_FILES),\
	  $(CHECK_VARIABLES),OPENROAD_VERSION)

run_bank_report:
	@CHECK_DEF=$(LAYOUT_DEF) CHECK_REPORT=$(FLOW_DIR)/bank_report.rst $(OPENROAD) -exit scripts/bank_report.tcl \
	  > $(FLOW_DIR)/bank_report.log 2>&1; status=$$?; awk '/^====/ { table = 1 } table || /^FAIL/' $(FLOW_DIR)/bank_report.log; \
	  exit $$status

# REGION REPORT
# Cell area and room by region of the floorplan, and a global route of the placed design, to judge a floorplan.
.PHONY: region_report
REGION_STAGE ?= place
region_report: $(FLOW_DIR)/$(REGION_STAGE).odb scripts/region_report.tcl
	REGION_STAGE=$(REGION_STAGE) $(call run_layout,scripts/region_report.tcl) > $(FLOW_DIR)/$(REGION_STAGE).regions.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/$(REGION_STAGE).regions.log; exit 1; }
	@cat $(FLOW_DIR)/$(REGION_STAGE).regions.rpt
