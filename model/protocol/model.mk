# Murphi protocol models, run with `make model` (outside CI)

MODEL_SOURCE := model/protocol
MODEL_BUILD := build/model
MODEL_NAMES := messages pipeline
MODEL_THREADS := 4
MODEL_TIMEOUT_S := 300
MODEL_MEMORY_KB := 4194304
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# Deadlock is a stuck state in the message model. The pipeline model has no final transition,
# so it checks progress with its own watchdog instead.
MODEL_RUMUR_messages := --deadlock-detection stuttering
MODEL_RUMUR_pipeline := --deadlock-detection off

# One removed rule per model that the checker must catch, so a run that checks nothing fails
MODEL_MUTANT_messages := 1
MODEL_MUTANT_pipeline := 7

model_base = $(firstword $(subst -, ,$(1)))

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier $(MODEL_BUILD)/%-mutant.m

model: $(MODEL_NAMES:%=model-check-%) $(MODEL_NAMES:%=model-selftest-%)

# verifiers
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(@D)
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	rumur --quiet --threads $(MODEL_THREADS) $(MODEL_RUMUR_$*) --output $@ $<

$(MODEL_BUILD)/%-mutant.m: $(MODEL_SOURCE)/%.m
	@mkdir -p $(@D)
	sed 's/^  MUTANT : 0;/  MUTANT : $(MODEL_MUTANT_$*);/' $< > $@
	grep -q '^  MUTANT : $(MODEL_MUTANT_$*);' $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	rumur --quiet --threads $(MODEL_THREADS) $(MODEL_RUMUR_$(call model_base,$*)) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc $(MODEL_CFLAGS) -o $@ $< -lpthread

# The model must pass within the time and memory limits.
model-check-%: $(MODEL_BUILD)/%.verifier
	@ulimit -v $(MODEL_MEMORY_KB); \
	start=$$(date +%s); \
	status=0; timeout $(MODEL_TIMEOUT_S) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	end=$$(date +%s); \
	echo "model $*: $$(grep -E '^[[:space:]]*[0-9]+ states, ' $(MODEL_BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//; s/\.$$//'), $$((end - start)) s wall"; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -A 3 'error trace for' $(MODEL_BUILD)/$*.log; \
	  echo "model $*: FAIL (exit $$status, see $(MODEL_BUILD)/$*.log)"; exit 1; \
	fi; \
	echo "model $*: PASS"

# The mutant must fail with an error trace.
model-selftest-%: $(MODEL_BUILD)/%-mutant.verifier
	@ulimit -v $(MODEL_MEMORY_KB); \
	status=0; timeout $(MODEL_TIMEOUT_S) $< > $(MODEL_BUILD)/$*-mutant.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'error trace for' $(MODEL_BUILD)/$*-mutant.log; then \
	  echo "model $* mutant $(MODEL_MUTANT_$*): caught, $$(grep -A 2 'error trace for' $(MODEL_BUILD)/$*-mutant.log | sed -n '3s/^[[:space:]]*//p')"; \
	else \
	  echo "model $* mutant $(MODEL_MUTANT_$*): NOT CAUGHT (exit $$status)"; exit 1; \
	fi
