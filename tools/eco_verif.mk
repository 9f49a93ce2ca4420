# EQUIVALENCE OF THE ECO LAYOUTS
# Rules of the ECO 1 and ECO 2 flows of releases 1.2 and 1.3, which run at commit e790cb2 with flow/eco1.mk and
# flow/eco2.mk. No make file of the present build includes them.

# The ECO layout's netlist against the patched RTL of its copy.
.PHONY: eco1_equivalence run_eco1_equivalence
eco1_equivalence:
	$(call recorded_check,eco1_equivalence,$(ECO_DIR),$(ECO_DIR)/eco1.v $(ECO_SRC)/design.json \
	  $(wildcard $(ECO_SRC)/rtl/*.sv) $(EQUIVALENCE_FILES) $(CHECK_FILES),EQCHECK_BUDGET,\
	  SYNTHESIS_VERSION EQUIVALENCE_VERSION)

run_eco1_equivalence:
	tools/eqcheck/run.sh $(ECO_DIR)/eco1.v $(EQCHECK_DIR)_eco1 $(ECO_SRC)/rtl

# The ECO 2 layout's netlist against the RTL with both patches.
.PHONY: eco2_equivalence run_eco2_equivalence
eco2_equivalence:
	$(call recorded_check,eco2_equivalence,$(ECO2_DIR),$(ECO2_DIR)/eco2.v $(ECO2_SRC)/design.json \
	  $(wildcard $(ECO2_SRC)/rtl/*.sv) $(EQUIVALENCE_FILES) $(CHECK_FILES),EQCHECK_BUDGET,\
	  SYNTHESIS_VERSION EQUIVALENCE_VERSION)

run_eco2_equivalence:
	tools/eqcheck/run.sh $(ECO2_DIR)/eco2.v $(EQCHECK_DIR)_eco2 $(ECO2_SRC)/rtl

