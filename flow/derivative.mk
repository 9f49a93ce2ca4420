# DERIVATIVE SOURCES
# A derivative is built from RTL with both ECO patches applied, in the order of the releases, to a copy in its own
# folder. The copy's testbench is the one that the ECO 2 configurations run.
ifneq ($(DERIVATIVE),)
DERIVATIVE_PATCHES := eco/format_error_w1c.patch eco/ring_status_flag.patch

.PHONY: derivative_src
derivative_src: $(DERIVATIVE_SRC)/design.json

$(BUILD_DIR)/src.sha: $(RTL_FILES) $(sort $(shell find tb -type f)) design.json $(DERIVATIVE_PATCHES) \
  scripts/relocate_design.py flow_force
	$(stamp)

$(DERIVATIVE_SRC)/design.json $(DERIVATIVE_RTL_FILES) &: $(BUILD_DIR)/src.sha
	rm -rf $(DERIVATIVE_SRC)
	mkdir -p $(DERIVATIVE_SRC)
	cp -r rtl tb design.json $(DERIVATIVE_SRC)/
	for patch in $(DERIVATIVE_PATCHES); do patch -p1 -s -d $(DERIVATIVE_SRC) < $$patch || exit 1; done
	$(PYTHON_EXE) scripts/relocate_design.py $(DERIVATIVE_SRC)/design.json $(DERIVATIVE_SRC)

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

# Every spare flop must sit on a leaf of its own clock's tree in the layout that the checks judge.
.PHONY: spare_leaves run_spare_leaves
# The layout tool reads the database as well as the DEF, since only the database records which cells are held.
spare_leaves: scripts/spare_leaves.tcl flow/eco1_spares.tcl
	$(call recorded_check,spare_leaves,$(FLOW_DIR),$^ $(LAYOUT_CHECK_FILES) $(LAYOUT_DEF:.def=.odb),$(CHECK_VARIABLES),\
	  LAYOUT_VERSION)

run_spare_leaves:
	@CHECK_DEF=$(LAYOUT_DEF) CHECK_DB=$(LAYOUT_DEF:.def=.odb) $(call run_layout,scripts/spare_leaves.tcl) \
	  > $(FLOW_DIR)/spare_leaves.log 2>&1; \
	  status=$$?; awk '/^cluster / { table = 1 } table || /^FAIL/' $(FLOW_DIR)/spare_leaves.log; exit $$status
endif
