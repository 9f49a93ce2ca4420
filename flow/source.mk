# PATCHED SOURCES
# Every level is built from the RTL with its patches applied, in order, to a copy in its own folder. rtl/ and tb/ stay
# as frozen, and the copy's testbench carries the tests that came with each patch.
SOURCE_PATCHES := eco/format_error_w1c.patch eco/ring_status_flag.patch eco/restart_fetch_hresetn.patch

.PHONY: src
src: $(SOURCE_DIR)/design.json

$(BUILD_DIR)/src.sha: $(RTL_FILES) $(sort $(shell find tb -type f)) design.json $(SOURCE_PATCHES) \
  scripts/relocate_design.py flow_force
	$(stamp)

$(SOURCE_DIR)/design.json $(SOURCE_RTL_FILES) &: $(BUILD_DIR)/src.sha
	rm -rf $(SOURCE_DIR)
	mkdir -p $(SOURCE_DIR)
	cp -r rtl tb design.json $(SOURCE_DIR)/
	for patch in $(SOURCE_PATCHES); do patch -p1 -s -d $(SOURCE_DIR) < $$patch || exit 1; done
	$(PYTHON_EXE) scripts/relocate_design.py $(SOURCE_DIR)/design.json $(SOURCE_DIR)

# BENCHES OF THE PATCHED COPY
# The copy's top-level runs, at RETURN_DEPTH 8 and 10, and its unit benches.
.PHONY: src_bench src_unit run_src_bench run_src_unit
SOURCE_BENCH_FILES = $(shell find $(SOURCE_DIR) -type f) $(RVT_MODELS) flow/source.mk

src_bench: $(SOURCE_DIR)/design.json
	$(call recorded_check,src_bench,$(BUILD_DIR),$(SOURCE_BENCH_FILES),,VERILATOR_VERSION)

run_src_bench:
	BENCH_BUILD=$(CURDIR)/$(BUILD_DIR)/bench bash $(SOURCE_DIR)/tb/run_bench.sh

src_unit: $(SOURCE_DIR)/design.json
	$(call recorded_check,src_unit,$(BUILD_DIR),$(SOURCE_BENCH_FILES),,VERILATOR_VERSION)

run_src_unit:
	UNIT_BUILD=$(CURDIR)/$(BUILD_DIR)/unit bash $(SOURCE_DIR)/tb/unit/run_unit.sh

# SPARE FLOPS ON THEIR LEAVES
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

# FOUR-STATE CHECK OF THE PATCHED RTL
.PHONY: src_xcheck
src_xcheck: $(SOURCE_DIR)/design.json
	$(MAKE) xcheck VERIF_RTL="$(SOURCE_RTL_FILES)"
