MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODELS := token_messages issue_pipeline

.PHONY: model
model: $(foreach name,$(MODELS),$(MODEL_BUILD)/$(name).pass)

# A verifier that stops at the time limit has not checked the model, so it fails like an error.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; echo "$*: model check failed or timed out"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep "rules fired" $(MODEL_BUILD)/$*.log | tail -n 1 > $@
	@echo "$*: $$(cat $@)"

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@command -v rumur > /dev/null || { echo "rumur is missing (apt-get install rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
