include tools/tools.mk

ifndef VERIF_TOOLS_MK
VERIF_TOOLS_MK := 1

FLOW_DIR ?= build/flow

# SIMULATION
# poppy simulates in four states. Cell models come in as libraries (-v), and their specify blocks are switched off,
# so a netlist runs without delays. It exits non-zero on $error, $fatal or a failed assertion.
SIM_THREADS ?= 4
simulate = $(SIMULATOR) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify \
  --top $(1) $(addprefix -v ,$(2)) $(3)

# EQUIVALENCE
# eqcheck refuses a path through a symbolic link, so it runs in a folder of its own outside the build link.
EQCHECK_NETLIST ?= $(FLOW_DIR)/global_place.v
EQCHECK_DIR ?= /var/cache/harbory_sre/eqcheck$(if $(GRADE),_$(GRADE))$(if $(DERIVATIVE),_$(DERIVATIVE))

# Every level's netlist is proved against its own patched RTL.
.PHONY: equivalence
equivalence: $(FLOW_DIR)/global_place.def
	tools/eqcheck/run.sh $(EQCHECK_NETLIST) $(EQCHECK_DIR) $(SOURCE_DIR)/rtl

EQUIVALENCE_FILES := tools/eqcheck/run.sh tools/eqcheck/harbory_sre.yaml tools/eqcheck/stages.tcl tools/verif.mk \
  tools/tools.mk

# The signed-off netlist against the level's patched RTL.
.PHONY: layout_equivalence run_layout_equivalence
layout_equivalence:
	$(call recorded_check,layout_equivalence,$(FLOW_DIR),$(FLOW_DIR)/$(SIGNED_LAYOUT).v $(SOURCE_DIR)/design.json \
	  $(SOURCE_RTL_FILES) $(EQUIVALENCE_FILES) $(CHECK_FILES),EQCHECK_BUDGET,SYNTHESIS_VERSION EQUIVALENCE_VERSION)

run_layout_equivalence:
	tools/eqcheck/run.sh $(FLOW_DIR)/$(SIGNED_LAYOUT).v $(EQCHECK_DIR) $(SOURCE_DIR)/rtl

# The decompressor with a surviving mutant of the sign-off draw, against the RTL
# (MUTANT_ITERATION=20 gives a real change, which the job has to find).
EQCHECK_MUTANT_DIR ?= /var/cache/harbory_sre/eqcheck_mutant
MUTANT_ITERATION ?= 7

.PHONY: mutant_equivalence
mutant_equivalence:
	tools/eqcheck/mutant.sh $(EQCHECK_MUTANT_DIR) $(MUTANT_ITERATION)

endif
