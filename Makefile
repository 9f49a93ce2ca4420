.DEFAULT_GOAL := global_place

include flow/flow.mk
include tb/bench.mk
include tb/verif.mk
include tools/verif.mk
include scripts/ci.mk
