.DEFAULT_GOAL := global_place

include flow/flow.mk
include tb/bench.mk
include tb/verif.mk
include tools/verif.mk
include models/model.mk
include flow/views.mk
include flow/eco1.mk
include scripts/ci.mk

# SIGN-OFF
# The whole flow to GDS with its ECO stage, the project's own checks, the
# hand-off views of that layout, then the sign-off command, which holds the
# committed views to the rebuilt ones. Every check runs even when an earlier
# one fails. The scan shift runs on the netlist of that layout.
# SIGNOFF_ARGS=--record renews runs/signoff.csv, and SIGNOFF_ARGS=--release
# applies the release bars; the sign-off command takes one or the other.
# GRADE=g1250 does all of it for the 1.25 GHz grade, in build/g1250.
# The functional ECO then follows on that layout: the patched copy's synthesis,
# the ECO stage, its own checks, benches, equivalence proof and views, and its
# own sign-off configuration.
# SIGNOFF_LEVELS=released or eco1 runs one of the two alone.
SIGNOFF_LEVELS ?= released eco1
ECO_SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME)_eco1.toml
OWN_CHECKS := clock_report vt_share utilization bank_report scan_shift xcheck
VIEW_CHECKS := views check_lef check_sdc check_models
SIGNOFF_ARGS ?=
# The simulations of a speed grade keep their own folder.
GRADE_VERIF := $(if $(GRADE),VERIF_DIR=$(BUILD_DIR)/verif)

.PHONY: signoff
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
	exit $$status
