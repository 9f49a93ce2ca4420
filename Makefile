.DEFAULT_GOAL := global_place

include flow/flow.mk
include tb/bench.mk
include tb/verif.mk
include tools/verif.mk
include models/model.mk
include flow/views.mk
include scripts/ci.mk

# SIGN-OFF
# The whole flow to GDS with its ECO stage, the project's own checks, the
# hand-off views of that layout, then the sign-off command, which holds the
# committed views to the rebuilt ones. Every check runs even when an earlier
# one fails. The scan shift runs on the netlist of that layout.
# SIGNOFF_ARGS=--record renews runs/signoff.csv, and SIGNOFF_ARGS=--release
# applies the release bars; the sign-off command takes one or the other.
# GRADE=g1250 does all of it for the 1.25 GHz grade, in build/g1250.
OWN_CHECKS := clock_report vt_share utilization bank_report scan_shift xcheck
VIEW_CHECKS := views check_lef check_sdc check_models
SIGNOFF_ARGS ?=
# The simulations of a speed grade keep their own folder.
GRADE_VERIF := $(if $(GRADE),VERIF_DIR=$(BUILD_DIR)/verif)

.PHONY: signoff
signoff:
	$(MAKE) finish eco
	status=0; \
	for check in $(OWN_CHECKS) $(VIEW_CHECKS); do \
	  $(MAKE) $$check SCAN_NETLIST=$(FLOW_DIR)/$(SIGNED_LAYOUT).v $(GRADE_VERIF) || status=1; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	exit $$status
