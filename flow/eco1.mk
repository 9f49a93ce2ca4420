# FUNCTIONAL ECO 1
# FORMAT_ERROR becomes write-one-to-clear. The RTL and testbench change is eco/format_error_w1c.patch, applied to a
# copy of rtl/, tb/ and design.json in the grade's ECO folder. The patched RTL is synthesized, and the ECO stage takes
# the changed cones from that netlist into the grade's signed-off layout, which stays as it is.
ECO_DIR := $(BUILD_DIR)/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/format_error_w1c.patch
ECO_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBS := $(sort $(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_*_[LR]VT_SS_nldm_2*.lib*)) \
  $(ECO_LIB_DIR)/fakeram_256x64.lib $(ECO_LIB_DIR)/fakeregfile_64x64.lib
ECO_START := $(FLOW_DIR)/$(SIGNED_LAYOUT)

.PHONY: eco1_src eco1_synth eco1_patch eco1 eco1_bench

# PATCHED COPY
eco1_src: $(ECO_SRC)/design.json

$(ECO_DIR)/src.sha: $(RTL_FILES) $(sort $(shell find tb -type f)) design.json $(ECO_PATCH) scripts/relocate_design.py \
  flow_force
	$(stamp)

$(ECO_SRC)/design.json: $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	$(PYTHON_EXE) scripts/relocate_design.py $@ $(ECO_SRC)

# SYNTHESIS OF THE PATCHED RTL
eco1_synth: $(ECO_DIR)/synth/synth.v

$(ECO_DIR)/synth/synth.sha: $(ECO_SRC)/design.json tools/synth.tcl flow/config.tcl constraints/func.sdc $(GRADE_SCRIPTS) \
  flow_force
	@mkdir -p $(@D)
	@sha256sum $(ECO_SRC)/rtl/*.sv $(filter-out flow_force $(ECO_SRC)/design.json,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/synth/synth.v: $(ECO_DIR)/synth/synth.sha
	@mkdir -p $(ECO_DIR)/synth
	$(call synthesize,$(ECO_DIR)/synth) $(sort $(wildcard $(ECO_SRC)/rtl/*.sv)) > $(ECO_DIR)/synth/synth.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/synth/synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(ECO_DIR)/synth/synth_results.txt

# PATCH OF THE LAYOUT'S NETLIST
eco1_patch: $(ECO_DIR)/patch.tsv

# The start's netlist is written with its DEF by the same stage.
$(ECO_DIR)/patch.sha: $(ECO_START).def $(ECO_DIR)/synth/synth.v flow/eco1_patch.py flow_force
	@mkdir -p $(@D)
	@sha256sum $(ECO_START).v $(filter-out flow_force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/patch.tsv: $(ECO_DIR)/patch.sha
	$(PYTHON_EXE) flow/eco1_patch.py $(ECO_START).v $(ECO_START).def $(ECO_DIR)/synth/synth.v $@.new $(ECO_LIBS) \
	  > $(ECO_DIR)/patch.log 2>&1 || { tail -30 $(ECO_DIR)/patch.log; exit 1; }
	@mv $@.new $@
	@grep -E '^(eco1_patch|endpoint)' $(ECO_DIR)/patch.log

# ECO STAGE
eco1: $(ECO_DIR)/eco1.gds

$(ECO_DIR)/eco1.sha: $(ECO_START).odb $(ECO_DIR)/patch.tsv flow/eco1.tcl flow/eco1_spares.tcl $(BACKEND_SCRIPTS) \
  flow_force
	$(stamp)

$(ECO_DIR)/eco1.odb $(ECO_DIR)/eco1.def &: $(ECO_DIR)/eco1.sha
	ECO_START=$(ECO_START).odb ECO_PATCH=$(ECO_DIR)/patch.tsv FLOW_DIR=$(ECO_DIR) \
	  $(call run_layout,flow/eco1.tcl) > $(ECO_DIR)/eco1.log 2>&1 || { tail -30 $(ECO_DIR)/eco1.log; exit 1; }
	@cat $(ECO_DIR)/eco1.summary.rpt $(ECO_DIR)/eco1.endpoints.rpt

$(ECO_DIR)/eco1.gds: $(ECO_DIR)/eco1.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ harbory_sre > $(ECO_DIR)/eco1.gds.log 2>&1 || { cat $(ECO_DIR)/eco1.gds.log; exit 1; }
	@grep '^gds:' $(ECO_DIR)/eco1.gds.log

# BENCHES OF THE PATCHED COPY
# Every run of the patched top-level bench, the released runs and the new directed ones, and the unit benches, one of
# which drives the clear in the parse cycle of a delta-0 record. Each reads the whole copy and the kit's cell models.
.PHONY: eco1_unit run_eco1_bench run_eco1_unit
ECO_BENCH_FILES = $(shell find $(ECO_SRC) -type f) $(RVT_MODELS) flow/eco1.mk

eco1_bench: $(ECO_SRC)/design.json
	$(call recorded_check,eco1_bench,$(ECO_DIR),$(ECO_BENCH_FILES),,VERILATOR_VERSION)

run_eco1_bench:
	BENCH_BUILD=$(CURDIR)/$(ECO_DIR)/bench bash $(ECO_SRC)/tb/run_bench.sh

eco1_unit: $(ECO_SRC)/design.json
	$(call recorded_check,eco1_unit,$(ECO_DIR),$(ECO_BENCH_FILES),,VERILATOR_VERSION)

run_eco1_unit:
	UNIT_BUILD=$(CURDIR)/$(ECO_DIR)/unit bash $(ECO_SRC)/tb/unit/run_unit.sh

# OWN CHECKS ON THE ECO LAYOUT
# The layout checks write into the ECO folder and judge its layout. Utilization counts from the grade's floorplan, and
# the scan shift runs the chains of the start, which the ECO leaves as they are, on the ECO's netlist. The four-state
# check runs the patched RTL.
ECO_CHECKS := clock_report vt_share utilization bank_report

.PHONY: eco1_checks eco1_views eco1_same_abstract run_eco1_same_abstract
eco1_checks:
	@ln -sfn $(CURDIR)/$(FLOW_DIR)/floorplan.def $(ECO_DIR)/floorplan.def
	@status=0; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check FLOW_DIR=$(ECO_DIR) LAYOUT_DEF=$(ECO_DIR)/eco1.def || status=1; \
	done; \
	$(MAKE) --no-print-directory scan_shift_check SCAN_NETLIST=$(ECO_DIR)/eco1.v VERIF_DIR=$(ECO_DIR)/verif || status=1; \
	$(MAKE) --no-print-directory xcheck_check VERIF_RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" VERIF_DIR=$(ECO_DIR)/verif \
	  || status=1; \
	exit $$status

# HAND-OFF VIEWS OF THE ECO LAYOUT
# Written and checked as the grade's released views, and kept under views/eco1/ (views/GRADE/eco1/).
ECO_VIEW_SETTINGS := VIEWS_FROM=$(ECO_DIR) VIEWS_LAYOUT=eco1 VIEWS_DIR=$(ECO_DIR)/views \
  COMMITTED_DIR=$(if $(GRADE),views/$(GRADE)/eco1,views/eco1)

eco1_views:
	@status=0; \
	for target in $(VIEW_CHECKS); do \
	  $(MAKE) --no-print-directory $$target $(ECO_VIEW_SETTINGS) || status=1; \
	done; \
	exit $$status

eco1_views_commit:
	$(MAKE) --no-print-directory views_commit $(ECO_VIEW_SETTINGS)

# The ECO changes no pin and no outline, so its abstract and pin order equal the released grade's.
ECO_ABSTRACT_DIRS := $(if $(GRADE),views/$(GRADE),views) $(if $(GRADE),views/$(GRADE)/eco1,views/eco1)

eco1_same_abstract:
	$(call recorded_check,eco1_same_abstract,$(ECO_DIR),$(foreach folder,$(ECO_ABSTRACT_DIRS),\
	  $(folder)/harbory_sre.lef $(folder)/pin_order.csv) flow/views.mk flow/eco1.mk,,)

run_eco1_same_abstract:
	$(MAKE) --no-print-directory check_same_abstract SAME_ABSTRACT_DIRS="$(ECO_ABSTRACT_DIRS)"

# PICTURE OF THE ECO LAYOUT
# The patch cells and their wires in red, the spare cells in cyan.
.PHONY: eco1_picture
eco1_picture: $(ECO_DIR)/eco1.png

$(ECO_DIR)/eco1.png: $(ECO_DIR)/eco1.def $(ECO_DIR)/patch.tsv flow/eco1_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/eco1_picture.py $< $(ECO_DIR)/patch.tsv $@ harbory_sre \
	  > $(ECO_DIR)/eco1_picture.log 2>&1 || { tail -30 $(ECO_DIR)/eco1_picture.log; exit 1; }
	@grep '^eco1_picture:' $(ECO_DIR)/eco1_picture.log
