.DEFAULT_GOAL := global_place

include flow/flow.mk
include tb/bench.mk
include tb/verif.mk
include tools/verif.mk
include models/model.mk
include flow/views.mk
include scripts/ci.mk

# SIGN-OFF
# The whole flow to GDS with its ECO stage, the project's own checks, then the
# sign-off command. Every check runs even when an earlier one fails.
OWN_CHECKS := clock_report vt_share utilization bank_report scan_shift xcheck

.PHONY: signoff
signoff:
	$(MAKE) finish eco
	status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || status=1; \
	done; \
	signoff run signoff/harbory_sre.toml -j 8 || status=1; \
	exit $$status
