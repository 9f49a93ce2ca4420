.DEFAULT_GOAL := global_place

include flow/flow.mk
include tb/bench.mk
include tb/verif.mk
include tools/verif.mk
include flow/checks.mk
include models/model.mk
include flow/views.mk
include flow/eco1.mk
include flow/eco2.mk
include flow/derivative.mk
include scripts/ci.mk

# SIGN-OFF
# The whole flow to GDS with its ECO stage, the project's own checks, the
# hand-off views of that layout, then the sign-off command, which holds the
# committed views to the rebuilt ones. Every check runs even when an earlier
# one fails, but a check whose inputs are those of its last pass shows that
# pass instead (CHECK RECORDS in flow/flow.mk). The scan shift runs on the
# netlist of that layout.
# SIGNOFF_ARGS=--record renews runs/signoff.csv, and SIGNOFF_ARGS=--release
# applies the release bars; the sign-off command takes one or the other.
# CHECKS_FORCE=1 runs every own check again.
# GRADE=g1250 does all of it for the 1.25 GHz grade, in build/g1250.
# The functional ECO then follows on that layout: the patched copy's synthesis,
# the ECO stage, its own checks, benches, equivalence proof and views, and its
# own sign-off configuration.
# The metal-only ECO 2 follows on the ECO 1 layout in the same way.
# SIGNOFF_LEVELS=released, eco1 or eco2 runs one level alone.
SIGNOFF_LEVELS ?= released eco1 eco2
ECO_SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME)_eco1.toml
ECO2_SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME)_eco2.toml
OWN_CHECKS := clock_report vt_share utilization bank_report scan_shift_check xcheck_check
VIEW_CHECKS := views check_lef check_sdc check_models
SIGNOFF_ARGS ?=
# The simulations of a speed grade or a derivative keep their own folder, and a derivative's four-state check runs its
# own patched RTL.
GRADE_VERIF := $(if $(GRADE)$(DERIVATIVE),VERIF_DIR=$(BUILD_DIR)/verif) \
  $(if $(DERIVATIVE),VERIF_RTL="$(DERIVATIVE_RTL_FILES)")

.PHONY: signoff
ifneq ($(DERIVATIVE),)
# A derivative is one level: its flow to GDS with the ECO stage, the placed design's floorplan and scan check, the own
# checks, its equivalence proof, the spare check, its views, the pin order check on those views, and the sign-off
# command.
DERIVATIVE_CHECKS := spare_leaves derivative_equivalence

signoff:
	$(MAKE) finish eco
	status=0; \
	$(MAKE) check_floorplan || status=1; \
	for check in $(OWN_CHECKS) $(DERIVATIVE_CHECKS) $(VIEW_CHECKS) derivative_pin_order; do \
	  $(MAKE) $$check SCAN_NETLIST=$(FLOW_DIR)/$(SIGNED_LAYOUT).v $(GRADE_VERIF) || status=1; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	exit $$status
else
signoff:
	$(MAKE) finish eco
	status=0; \
	if echo "$(SIGNOFF_LEVELS)" | grep -qw released; then \
	  for check in $(OWN_CHECKS) $(VIEW_CHECKS); do \
	    $(MAKE) $$check SCAN_NETLIST=$(FLOW_DIR)/$(SIGNED_LAYOUT).v $(GRADE_VERIF) || status=1; \
	  done; \
	  signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	fi; \
	if echo "$(SIGNOFF_LEVELS)" | grep -qw eco1; then \
	  $(MAKE) eco1 && $(MAKE) eco1_checks || status=1; \
	  for check in eco1_bench eco1_unit eco1_equivalence; do $(MAKE) $$check || status=1; done; \
	  $(MAKE) eco1_views || status=1; \
	  $(MAKE) eco1_same_abstract || status=1; \
	  signoff run $(ECO_SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	fi; \
	if echo "$(SIGNOFF_LEVELS)" | grep -qw eco2; then \
	  $(MAKE) eco2 && $(MAKE) eco2_checks || status=1; \
	  for check in eco2_bench eco2_unit eco2_equivalence eco2_masks eco2_picture; do $(MAKE) $$check || status=1; done; \
	  $(MAKE) eco2_views || status=1; \
	  $(MAKE) eco2_same_abstract || status=1; \
	  signoff run $(ECO2_SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	fi; \
	exit $$status
endif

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
