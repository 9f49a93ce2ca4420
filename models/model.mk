MODEL_MAKEFILE := $(lastword $(MAKEFILE_LIST))
MODEL_SOURCE  := $(patsubst %/,%,$(dir $(MODEL_MAKEFILE)))
MODEL_BUILD   ?= /var/cache/harbory_sre/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

# Models that must pass, and variants that must fail with the named check.
MODEL_PASS := ring release
MODEL_FAIL := ring_free_at_request release_ne_only release_ne2_only release_back_to_back

.PHONY: model model_tools
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

model: model_tools $(MODEL_PASS:%=$(MODEL_BUILD)/%.pass) $(MODEL_FAIL:%=$(MODEL_BUILD)/%.fail)
	@cat $(filter-out model_tools,$^)

model_tools:
	@command -v rumur > /dev/null || { echo "model: rumur is not on PATH (Debian package rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "model: cc is not on PATH"; exit 1; }

# VARIANTS
# Each variant changes one constant of its model, and the recipe fails if the
# line to change is missing.
define model_variant
	@mkdir -p $(@D)
	sed '$(2)' $(1) > $@
	@if cmp -s $(1) $@; then rm $@; echo "model: $(notdir $@) is the same as $(notdir $(1))"; exit 1; fi
endef

$(MODEL_BUILD)/ring_free_at_request.m: $(MODEL_SOURCE)/ring.m
	$(call model_variant,$<,s/^  FREE_AT_REQUEST : false;/  FREE_AT_REQUEST : true;/)

$(MODEL_BUILD)/release_ne_only.m: $(MODEL_SOURCE)/release.m
	$(call model_variant,$<,s/^  FLAG_RULE   : 0;/  FLAG_RULE   : 1;/)

$(MODEL_BUILD)/release_ne2_only.m: $(MODEL_SOURCE)/release.m
	$(call model_variant,$<,s/^  FLAG_RULE   : 0;/  FLAG_RULE   : 2;/)

$(MODEL_BUILD)/release_back_to_back.m: $(MODEL_SOURCE)/release.m
	$(call model_variant,$<,s/^  COMMAND_GAP : 2;/  COMMAND_GAP : 1;/)

$(MODEL_BUILD)/ring_free_at_request.fail: MODEL_EXPECT = fill overwrites a word whose read is not granted
$(MODEL_BUILD)/release_ne_only.fail: MODEL_EXPECT = advance from an empty skew buffer
$(MODEL_BUILD)/release_ne2_only.fail: MODEL_EXPECT = running group with ready lanes and vectors does not advance
$(MODEL_BUILD)/release_back_to_back.fail: MODEL_EXPECT = ports of a group advance together

# VERIFIERS
$(MODEL_BUILD)/%.m: $(MODEL_SOURCE)/%.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model_tools
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# RUNS
# The runs are chained so that a parallel make never runs two verifiers at
# once. A time-out fails in both kinds of run.
$(MODEL_BUILD)/ring.pass: $(MODEL_BUILD)/ring.bin
$(MODEL_BUILD)/ring_free_at_request.fail: $(MODEL_BUILD)/ring_free_at_request.bin | $(MODEL_BUILD)/ring.pass
$(MODEL_BUILD)/release.pass: $(MODEL_BUILD)/release.bin | $(MODEL_BUILD)/ring_free_at_request.fail
$(MODEL_BUILD)/release_ne_only.fail: $(MODEL_BUILD)/release_ne_only.bin | $(MODEL_BUILD)/release.pass
$(MODEL_BUILD)/release_ne2_only.fail: $(MODEL_BUILD)/release_ne2_only.bin | $(MODEL_BUILD)/release_ne_only.fail
$(MODEL_BUILD)/release_back_to_back.fail: $(MODEL_BUILD)/release_back_to_back.bin | $(MODEL_BUILD)/release_ne2_only.fail

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin $(MODEL_MAKEFILE)
	@rm -f $@
	@echo "model $*: running"
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(@:.pass=.log) 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model $*: no result within $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(@:.pass=.log); then \
	  grep -A3 -E 'error trace for|not hit|deadlock' $(@:.pass=.log) | head -20; \
	  echo "model $*: failed, log in $(@:.pass=.log)"; exit 1; \
	fi
	@echo "model $*: passed, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(@:.pass=.log))" > $@

$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.bin $(MODEL_MAKEFILE)
	@rm -f $@
	@echo "model $*: running"
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(@:.fail=.log) 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model $*: no result within $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -q '$(MODEL_EXPECT)' $(@:.fail=.log); then \
	  echo "model $*: expected the check \"$(MODEL_EXPECT)\" to fail, log in $(@:.fail=.log)"; exit 1; \
	fi
	@echo "model $*: failed as expected, $(MODEL_EXPECT)" > $@
