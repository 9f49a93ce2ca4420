.DEFAULT_GOAL := global_place

include flow/flow.mk
include tb/bench.mk
include tb/verif.mk
include tools/verif.mk
include flow/checks.mk
include models/model.mk
include flow/views.mk
include flow/source.mk
include scripts/ci.mk

# SIGN-OFF
# The level's patched copy, its flow to GDS with the ECO stage, the placed design's floorplan and scan check, the
# copy's benches, the own checks, the equivalence proof of the signed-off netlist, the spare check, the hand-off views
# of that layout, then the sign-off command, which holds the committed views to the rebuilt ones. Every check runs even
# when an earlier one fails, but a check whose inputs are those of its last pass shows that pass instead (CHECK
# RECORDS in flow/flow.mk). The scan shift runs on the netlist of that layout.
# SIGNOFF_ARGS=--record renews runs/signoff.csv, and SIGNOFF_ARGS=--release applies the release bars; the sign-off
# command takes one or the other. CHECKS_FORCE=1 runs every own check again.
# GRADE=g1250 does all of it for the 1.25 GHz grade in build/g1250, and DERIVATIVE=compact for the compact derivative
# in build/compact, which also checks its pin order against the released one.
OWN_CHECKS := clock_report vt_share utilization bank_report scan_shift_check xcheck_check
LEVEL_CHECKS := src_bench src_unit spare_leaves layout_equivalence
VIEW_CHECKS := views check_lef check_sdc check_models $(if $(DERIVATIVE),derivative_pin_order)
SIGNOFF_ARGS ?=
# The simulations of a speed grade or a derivative keep their own folder, and the four-state check runs the level's
# patched RTL.
GRADE_VERIF := $(if $(GRADE)$(DERIVATIVE),VERIF_DIR=$(BUILD_DIR)/verif) VERIF_RTL="$(SOURCE_RTL_FILES)"

.PHONY: signoff
signoff:
	$(MAKE) src
	$(MAKE) finish eco
	status=0; \
	$(MAKE) check_floorplan || status=1; \
	for check in $(LEVEL_CHECKS) $(OWN_CHECKS) $(VIEW_CHECKS); do \
	  $(MAKE) $$check SCAN_NETLIST=$(FLOW_DIR)/$(SIGNED_LAYOUT).v $(GRADE_VERIF) || status=1; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# DERIVATIVE PIN ORDER
# A derivative keeps the released ports on the same edges in the same order and layers, at positions of its own.
.PHONY: derivative_pin_order
DERIVATIVE_PIN_ORDER ?= $(BUILD_DIR)/views/pin_order.csv
derivative_pin_order:
	@for file in views/pin_order.csv $(DERIVATIVE_PIN_ORDER); do \
	  test -s $$file || { echo "FAIL derivative_pin_order: $$file is missing"; exit 1; }; \
	done
	@grep -v '^#' views/pin_order.csv | cut -d, -f1-4 | sed 1d > $(BUILD_DIR)/views/pin_order.released
	@grep -v '^#' $(DERIVATIVE_PIN_ORDER) | cut -d, -f1-4 | sed 1d > $(BUILD_DIR)/views/pin_order.derivative
	@test $$(wc -l < $(BUILD_DIR)/views/pin_order.released) -eq $(VIEW_SIGNAL_PINS) \
	  || { echo "FAIL derivative_pin_order: views/pin_order.csv does not list $(VIEW_SIGNAL_PINS) pins"; exit 1; }
	@diff $(BUILD_DIR)/views/pin_order.released $(BUILD_DIR)/views/pin_order.derivative > $(BUILD_DIR)/views/pin_order.diff \
	  || { head -6 $(BUILD_DIR)/views/pin_order.diff; echo "FAIL derivative_pin_order: edges, order or layers differ"; exit 1; }
	@echo "derivative_pin_order: PASS, $(VIEW_SIGNAL_PINS) pins on the released edges in the released order and layers"
