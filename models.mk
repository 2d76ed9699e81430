# Timing models of latina_lsu, included by the top Makefile

# Model check
# At a sample of every port class, each mode's model is held to flat timing of the netlist and SPEF in the same
# external environment: setup and the latest clock-to-output at SS and TT, hold and the earliest at TT and FF. The
# model may be pessimistic by at most the bound, in ps.
MODELS_CHECK_DIR := $(BUILD)/check_models
MODEL_PESSIMISM_BOUND := 25
MODEL_CHECK = python3 scripts/check_models.py check $(VIEWS_DIR) --grade $(GRADE_NAME) \
  --classes $(BUILD)/place/port_classes.rpt --also 'rob_flush_age[*]' --bound $(MODEL_PESSIMISM_BOUND)

.PHONY: check-models check-models-bad

check-models: $(VIEWS_DIR)/done
	$(MODEL_CHECK) --work $(MODELS_CHECK_DIR) | tee $(BUILD)/check_models.rpt

# The same check on a functional SS model whose setup at rob_flush_age[2] was made negative, a functional TT model
# whose hold there was made negative, and a shift context file whose library guard names another grade. No other
# functional port may fail.
MODELS_BAD_DIR := $(MODELS_CHECK_DIR)_bad
BAD_MODEL := $(DESIGN)_$(GRADE_NAME)_func_SS.lib
BAD_TT_MODEL := $(DESIGN)_$(GRADE_NAME)_func_TT.lib
BAD_CONTEXT := $(DESIGN)_$(GRADE_NAME)_shift_context.sdc

check-models-bad: $(VIEWS_DIR)/done
	mkdir -p $(MODELS_BAD_DIR)
	sed -f tests/cases/model_optimistic_setup.sed $(VIEWS_DIR)/$(BAD_MODEL) > $(MODELS_BAD_DIR)/$(BAD_MODEL)
	sed -f tests/cases/model_optimistic_hold.sed $(VIEWS_DIR)/$(BAD_TT_MODEL) > $(MODELS_BAD_DIR)/$(BAD_TT_MODEL)
	sed -f tests/cases/model_context_other_grade.sed $(VIEWS_DIR)/$(BAD_CONTEXT) > $(MODELS_BAD_DIR)/$(BAD_CONTEXT)
	! cmp -s $(VIEWS_DIR)/$(BAD_MODEL) $(MODELS_BAD_DIR)/$(BAD_MODEL)
	! cmp -s $(VIEWS_DIR)/$(BAD_TT_MODEL) $(MODELS_BAD_DIR)/$(BAD_TT_MODEL)
	! cmp -s $(VIEWS_DIR)/$(BAD_CONTEXT) $(MODELS_BAD_DIR)/$(BAD_CONTEXT)
	! $(MODEL_CHECK) --modes func shift --work $(MODELS_BAD_DIR) --replace $(BAD_MODEL)=$(MODELS_BAD_DIR)/$(BAD_MODEL) \
	  --replace $(BAD_TT_MODEL)=$(MODELS_BAD_DIR)/$(BAD_TT_MODEL) \
	  --replace $(BAD_CONTEXT)=$(MODELS_BAD_DIR)/$(BAD_CONTEXT) > $(MODELS_BAD_DIR)/check.log
	grep -E 'FAIL func SS: setup at rob_flush_age\[2\]: the model is [0-9.]+ ps more optimistic' $(MODELS_BAD_DIR)/check.log
	grep -E 'FAIL func TT: hold at rob_flush_age\[2\]: the model is [0-9.]+ ps more optimistic' $(MODELS_BAD_DIR)/check.log
	grep -E 'FAIL shift_SS_model: .*latina_lsu_$(GRADE_NAME)_shift_SS/latina_lsu is loaded, not a model of this grade and mode' \
	  $(MODELS_BAD_DIR)/check.log
	! grep -E '^FAIL func' $(MODELS_BAD_DIR)/check.log | grep -v -E '^FAIL func (SS: setup|TT: hold) at rob_flush_age\[2\]: '
