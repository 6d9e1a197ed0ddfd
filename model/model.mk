# MODEL CHECKING

MODEL_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODELS      := messages tracker
RUMUR       ?= rumur
MODEL_CC    ?= cc
MODEL_LIMIT ?= 300

.PHONY: model model-tools
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.checker

model: $(foreach name,$(MODELS),$(MODEL_BUILD)/$(name).log)

model-tools:
	@command -v $(RUMUR) > /dev/null || { apt-get update && apt-get install -y rumur; }

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads 2 --output $@ $<

# The message model under the old rst_n rule must fail (make model MODELS=messages-old-reset)
$(MODEL_BUILD)/messages-old-reset.m: $(MODEL_DIR)/messages.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^\(  OLD_RESET_RULE : \)false;/\1true;/' $< > $@.tmp
	grep -q "^  OLD_RESET_RULE : true;" $@.tmp
	mv $@.tmp $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tools
	$(RUMUR) --threads 2 --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# The checker stops at its first error with a non-zero exit; a run past the
# limit is killed and counts as a failure, because the model must be cut down.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.checker
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $(abspath $<) > $@.run 2>&1; status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	grep -E "states, .* rules fired" $@.run | tail -n 1 | sed "s/^[[:space:]]*/$*: /"; \
	if [ $$status -eq 124 ]; then echo "$*: ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  grep -A 3 "error trace for" $@.run; echo "$*: failed, trace in $@.run"; exit 1; \
	fi; \
	echo "$*: no error in $$elapsed s"; \
	mv $@.run $@
