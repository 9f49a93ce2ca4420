# METAL-ONLY ECO 2
# Bit 27 of RING_STATUS[p] carries port p's format error flag and the ID moves to revision 1.3. The RTL and testbench
# change is eco/ring_status_flag.patch, applied after the ECO 1 patch to a copy in the grade's ECO 2 folder. The
# patched RTL is synthesized for the equivalence checks, and the ECO 2 stage makes the change on the grade's ECO 1
# layout from spare cells and wires alone.
ECO2_DIR := $(BUILD_DIR)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := eco/format_error_w1c.patch eco/ring_status_flag.patch
ECO2_START := $(ECO_DIR)/eco1

.PHONY: eco2_src eco2_synth

# PATCHED COPY
eco2_src: $(ECO2_SRC)/design.json

$(ECO2_DIR)/src.sha: $(RTL_FILES) $(sort $(shell find tb -type f)) design.json $(ECO2_PATCHES) \
  scripts/relocate_design.py flow_force
	$(stamp)

$(ECO2_SRC)/design.json: $(ECO2_DIR)/src.sha
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb design.json $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SRC) < $$patch || exit 1; done
	$(PYTHON_EXE) scripts/relocate_design.py $@ $(ECO2_SRC)

# SYNTHESIS OF THE PATCHED RTL
eco2_synth: $(ECO2_DIR)/synth/synth.v

$(ECO2_DIR)/synth/synth.sha: $(ECO2_SRC)/design.json tools/synth.tcl flow/config.tcl constraints/func.sdc \
  $(GRADE_SCRIPTS) flow_force
	@mkdir -p $(@D)
	@sha256sum $(ECO2_SRC)/rtl/*.sv $(filter-out flow_force $(ECO2_SRC)/design.json,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_DIR)/synth/synth.v: $(ECO2_DIR)/synth/synth.sha
	@mkdir -p $(ECO2_DIR)/synth
	$(call synthesize,$(ECO2_DIR)/synth) $(sort $(wildcard $(ECO2_SRC)/rtl/*.sv)) > $(ECO2_DIR)/synth/synth.log 2>&1 \
	  || { tail -30 $(ECO2_DIR)/synth/synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(ECO2_DIR)/synth/synth_results.txt

# MAPPING ONTO THE SPARE CELLS
# The first step's findings on the two response registers, the spares that take the change, the nets that they tap,
# and the patch of pins that the stage applies. The start's netlist is written with its DEF by the ECO 1 stage.
.PHONY: eco2_map eco2
eco2_map: $(ECO2_DIR)/patch.tsv

$(ECO2_DIR)/patch.sha: $(ECO2_START).def $(ECO2_DIR)/synth/synth.v flow/eco2_map.py flow/eco1_patch.py flow_force
	@mkdir -p $(@D)
	@sha256sum $(ECO2_START).v $(filter-out flow_force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_DIR)/patch.tsv: $(ECO2_DIR)/patch.sha
	$(PYTHON_EXE) flow/eco2_map.py $(ECO2_START).v $(ECO2_START).def $(ECO2_DIR)/synth/synth.v $@.new \
	  $(ECO2_DIR)/findings.rpt $(ECO2_DIR)/mapping.rpt $(ECO_LIBS) > $(ECO2_DIR)/map.log 2>&1 \
	  || { tail -30 $(ECO2_DIR)/map.log; exit 1; }
	@mv $@.new $@
	@grep '^eco2_map:' $(ECO2_DIR)/map.log

# ECO 2 STAGE
# The spares are rewired and the nets whose pins changed are routed again; no cell is added, removed, resized or moved.
eco2: $(ECO2_DIR)/eco2.gds

$(ECO2_DIR)/eco2.sha: $(ECO2_START).odb $(ECO2_DIR)/patch.tsv flow/eco2.tcl $(BACKEND_SCRIPTS) flow_force
	$(stamp)

$(ECO2_DIR)/eco2.odb $(ECO2_DIR)/eco2.def &: $(ECO2_DIR)/eco2.sha
	ECO_START=$(ECO2_START).odb ECO_PATCH=$(ECO2_DIR)/patch.tsv FLOW_DIR=$(ECO2_DIR) \
	  $(call run_layout,flow/eco2.tcl) > $(ECO2_DIR)/eco2.log 2>&1 || { tail -30 $(ECO2_DIR)/eco2.log; exit 1; }
	@cat $(ECO2_DIR)/eco2.summary.rpt $(ECO2_DIR)/eco2.endpoints.rpt

$(ECO2_DIR)/eco2.gds: $(ECO2_DIR)/eco2.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ harbory_sre > $(ECO2_DIR)/eco2.gds.log 2>&1 || { cat $(ECO2_DIR)/eco2.gds.log; exit 1; }
	@grep '^gds:' $(ECO2_DIR)/eco2.gds.log

# BENCHES OF THE DOUBLY PATCHED COPY
# Every run of the release 1.2 bench with the expectations that move, the new directed runs of the flag, and the unit
# benches.
.PHONY: eco2_bench eco2_unit run_eco2_bench run_eco2_unit
ECO2_BENCH_FILES = $(shell find $(ECO2_SRC) -type f) $(RVT_MODELS) flow/eco2.mk

eco2_bench: $(ECO2_SRC)/design.json
	$(call recorded_check,eco2_bench,$(ECO2_DIR),$(ECO2_BENCH_FILES),,VERILATOR_VERSION)

run_eco2_bench:
	BENCH_BUILD=$(CURDIR)/$(ECO2_DIR)/bench bash $(ECO2_SRC)/tb/run_bench.sh

eco2_unit: $(ECO2_SRC)/design.json
	$(call recorded_check,eco2_unit,$(ECO2_DIR),$(ECO2_BENCH_FILES),,VERILATOR_VERSION)

run_eco2_unit:
	UNIT_BUILD=$(CURDIR)/$(ECO2_DIR)/unit bash $(ECO2_SRC)/tb/unit/run_unit.sh

# OWN CHECKS ON THE ECO 2 LAYOUT
# As for ECO 1: the layout checks judge the ECO 2 layout, utilization counts from the grade's floorplan, the scan shift
# runs the released chains on the ECO 2 netlist, and the four-state check runs the doubly patched RTL.
.PHONY: eco2_checks eco2_views eco2_views_commit eco2_same_abstract run_eco2_same_abstract
eco2_checks:
	@ln -sfn $(CURDIR)/$(FLOW_DIR)/floorplan.def $(ECO2_DIR)/floorplan.def
	@status=0; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check FLOW_DIR=$(ECO2_DIR) LAYOUT_DEF=$(ECO2_DIR)/eco2.def || status=1; \
	done; \
	$(MAKE) --no-print-directory scan_shift_check SCAN_NETLIST=$(ECO2_DIR)/eco2.v VERIF_DIR=$(ECO2_DIR)/verif || status=1; \
	$(MAKE) --no-print-directory xcheck_check VERIF_RTL="$(sort $(wildcard $(ECO2_SRC)/rtl/*.sv))" VERIF_DIR=$(ECO2_DIR)/verif \
	  || status=1; \
	exit $$status

# HAND-OFF VIEWS OF THE ECO 2 LAYOUT
ECO2_VIEW_SETTINGS := VIEWS_FROM=$(ECO2_DIR) VIEWS_LAYOUT=eco2 VIEWS_DIR=$(ECO2_DIR)/views \
  COMMITTED_DIR=$(if $(GRADE),views/$(GRADE)/eco2,views/eco2)

eco2_views:
	@status=0; \
	for target in $(VIEW_CHECKS); do \
	  $(MAKE) --no-print-directory $$target $(ECO2_VIEW_SETTINGS) || status=1; \
	done; \
	exit $$status

eco2_views_commit:
	$(MAKE) --no-print-directory views_commit $(ECO2_VIEW_SETTINGS)

# Only wires change, so the abstract and pin order equal the released grade's.
ECO2_ABSTRACT_DIRS := $(if $(GRADE),views/$(GRADE),views) $(if $(GRADE),views/$(GRADE)/eco2,views/eco2)

eco2_same_abstract:
	$(call recorded_check,eco2_same_abstract,$(ECO2_DIR),$(foreach folder,$(ECO2_ABSTRACT_DIRS),\
	  $(folder)/harbory_sre.lef $(folder)/pin_order.csv) flow/views.mk flow/eco2.mk,,)

run_eco2_same_abstract:
	$(MAKE) --no-print-directory check_same_abstract SAME_ABSTRACT_DIRS="$(ECO2_ABSTRACT_DIRS)"

# MASKS AND PICTURE
# The metal and via layers whose wires differ from the ECO 1 layout's, and the layout with the used spares and their
# wires marked.
.PHONY: eco2_masks eco2_picture
eco2_masks: $(ECO2_DIR)/masks.rpt

$(ECO2_DIR)/masks.rpt: $(ECO2_START).def $(ECO2_DIR)/eco2.def flow/eco2_masks.py
	$(PYTHON_EXE) flow/eco2_masks.py $(ECO2_START).def $(ECO2_DIR)/eco2.def $@.new > $(ECO2_DIR)/masks.log 2>&1 \
	  || { tail -30 $(ECO2_DIR)/masks.log; exit 1; }
	@mv $@.new $@
	@cat $@

eco2_picture: $(ECO2_DIR)/eco2.png

$(ECO2_DIR)/eco2.png: $(ECO2_DIR)/eco2.def $(ECO2_DIR)/patch.tsv flow/eco2_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/eco2_picture.py $< $(ECO2_DIR)/patch.tsv $@ harbory_sre \
	  > $(ECO2_DIR)/eco2_picture.log 2>&1 || { tail -30 $(ECO2_DIR)/eco2_picture.log; exit 1; }
	@grep '^eco2_picture:' $(ECO2_DIR)/eco2_picture.log
