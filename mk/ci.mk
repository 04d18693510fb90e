# Continuous integration

CI_OUT := $(BUILD)/ci

.PHONY: ci ci-model ci-bench ci-flow

ci: ci-model ci-bench ci-flow
	@echo "ci: every step passed"

# Regenerate the cases and hold them to the committed ones
ci-model: model
	@git diff --quiet --exit-code -- tests/cases || { git diff --stat -- tests/cases; echo "ci: the committed cases differ from the model's"; exit 1; }

# Lock, design, bench, coverage and mutants
ci-bench:
	@mkdir -p $(CI_OUT)
	signoff run signoff/cde.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/signoff

# Flow through placement, floorplan check and early sign-off
ci-flow: flow-report
	signoff run signoff/cde.toml --early $(FLOW)/detail_place.odb -j $(THREADS) --out $(CI_OUT)/early
