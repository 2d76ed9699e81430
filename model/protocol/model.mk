# Murphi protocol models, run with `make model` (outside CI)

MODEL_SOURCE := model/protocol
MODEL_BUILD := build/model
MODEL_NAMES := messages pipeline pipeline-pair
MODEL_THREADS := 4
MODEL_TIMEOUT_S := 300
MODEL_MEMORY_KB := 4194304
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# Deadlock is a stuck state in the message model. The pipeline model has no final transition,
# so it checks progress with its own watchdog instead.
MODEL_RUMUR_messages := --deadlock-detection stuttering
MODEL_RUMUR_pipeline := --deadlock-detection off

# A second run of the pipeline model with two snoops, on a shorter program to stay within the time limit
MODEL_CONSTANTS_pipeline-pair := SNOOPS=2 PROG=2 PRELOAD=true

# One removed rule per run that the checker must catch, so a run that checks nothing fails
MODEL_MUTANT_messages := 1
MODEL_MUTANT_pipeline := 10
MODEL_MUTANT_pipeline-pair := 11

model_base = $(firstword $(subst -, ,$(1)))
model_name = $(word 1,$(subst =, ,$(1)))
model_value = $(word 2,$(subst =, ,$(1)))
model_set = $(foreach c,$(1),-e 's/^  $(call model_name,$(c)) : [^;]*;/  $(call model_name,$(c)) : $(call model_value,$(c));/')
model_check = $(if $(1),$(foreach c,$(1),grep -q '^  $(call model_name,$(c)) : $(call model_value,$(c));' $(2) &&) true)

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%-mutant.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODEL_NAMES:%=model-check-%) $(MODEL_NAMES:%=model-selftest-%)

# model sources with their constants set
$(MODEL_BUILD)/%-mutant.m: $(wildcard $(MODEL_SOURCE)/*.m)
	@mkdir -p $(@D)
	sed -e '' $(call model_set,$(MODEL_CONSTANTS_$*) MUTANT=$(MODEL_MUTANT_$*)) $(MODEL_SOURCE)/$(call model_base,$*).m > $@
	$(call model_check,$(MODEL_CONSTANTS_$*) MUTANT=$(MODEL_MUTANT_$*),$@)

$(MODEL_BUILD)/%.m: $(wildcard $(MODEL_SOURCE)/*.m)
	@mkdir -p $(@D)
	sed -e '' $(call model_set,$(MODEL_CONSTANTS_$*)) $(MODEL_SOURCE)/$(call model_base,$*).m > $@
	$(call model_check,$(MODEL_CONSTANTS_$*),$@)

# verifiers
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
