# Reference model and test cases

PYTHON ?= python3
MODEL_CASES := tests/cases
MODEL_RUN := PYTHONDONTWRITEBYTECODE=1 $(PYTHON)

.PHONY: model
model:
	@test -n "$(LANES)" || { echo "model: no LANES default found in rtl/cde.sv"; exit 1; }
	@echo "model: writing cases for LANES $(LANES) into $(MODEL_CASES)"
	$(MODEL_RUN) model/gen_cases.py --lanes $(LANES) --out $(MODEL_CASES)
	@echo "model: checking the model and the case files"
	$(MODEL_RUN) model/check_model.py --lanes $(LANES) --cases $(MODEL_CASES)
	@echo "model: corrupting one step at a time, every fault must be caught"
	$(MODEL_RUN) model/check_model.py --lanes $(LANES) --cases $(MODEL_CASES) --self-test-fault all --jobs 2
