MODEL_BUILD ?= $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

MODEL_RUNS := messages messages_without_rule bank_pipeline

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.m

.PHONY: model $(addprefix model-,$(MODEL_RUNS))
model: model-test $(addprefix model-,$(MODEL_RUNS))

$(MODEL_BUILD)/messages.m: model/murphi/plu_messages.m
	mkdir -p $(@D)
	cp $< $@

# with two tags a core the cores can't exhaust a pool sized for the rule, so
# this run also cuts the pool to four entries and uses one quad
$(MODEL_BUILD)/messages_without_rule.m: model/murphi/plu_messages.m
	mkdir -p $(@D)
	sed -e 's/^  ACQUIRE_RULE: true;/  ACQUIRE_RULE: false;/' \
	    -e 's/^  QUADS: 2;/  QUADS: 1;/' \
	    -e 's/^  POOL: 8;/  POOL: 4;/' $< > $@
	grep -q '^  ACQUIRE_RULE: false;' $@
	grep -q '^  POOL: 4;' $@

$(MODEL_BUILD)/bank_pipeline.m: model/murphi/plu_bank_pipeline.m
	mkdir -p $(@D)
	cp $< $@

# stuck states are expected without the rule, where a release waits behind an
# acquire of its own port, so that run relies on its liveness property
model_deadlock_messages := stuck
model_deadlock_messages_without_rule := off
model_deadlock_bank_pipeline := stuck

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(model_deadlock_$*) \
	    --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

$(addprefix model-,$(MODEL_RUNS)): model-%: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 \
	    || { tail -n 40 $(MODEL_BUILD)/$*.log; echo "model $* failed"; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'
