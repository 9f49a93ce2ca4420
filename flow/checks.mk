# SIMULATION CHECKS
# The scan shift and the four-state check of tb/verif.mk, keyed on the netlist, chains, RTL, cell models and
# testbench that they read. tb/ is the locked one, so its targets keep their recipes and are run from here.
SIMULATION_FILES := tb/verif.mk tools/verif.mk tools/tools.mk flow/flow.mk flow/checks.mk

.PHONY: scan_shift_check xcheck_check run_scan_shift run_xcheck
scan_shift_check: $(FLOW_DIR)/scan_chains.tsv $(CELL_MODELS) $(SRAM_MODELS) tb/scan_shift_tb.sv
	$(call recorded_check,scan_shift,$(VERIF_DIR),$^ $(SCAN_NETLIST) $(SCAN_CHAINS) $(SIMULATION_FILES),,\
	  SIMULATOR_VERSION)

run_scan_shift:
	@$(MAKE) --no-print-directory scan_shift

xcheck_check: $(VERIF_RTL) $(SRAM_MODELS) tb/xcheck_tb.sv
	$(call recorded_check,xcheck,$(VERIF_DIR),$^ $(RVT_MODELS) $(SIMULATION_FILES),XCHECK_ARGS,SIMULATOR_VERSION)

run_xcheck:
	@$(MAKE) --no-print-directory xcheck
