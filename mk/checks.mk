# Scan shift, four-state reset, idle power and top-level trial checks

CHECKS := $(BUILD)/checks
CHECK_NETLIST ?= $(BUILD)/flow/final.v
CHECK_DB ?= $(BUILD)/flow/final.odb
CHECK_SPEF ?= $(BUILD)/flow/final_SS.spef
CHECK_CHAINS ?= $(BUILD)/flow/scan_chains.rpt

# The targets are phony and read the flow's files as they stand, so that a check
# never starts the flow and a log left by an earlier run is never taken for a pass.
.PHONY: checks check-scan check-reset check-power check-trial

check-scan:
	@mkdir -p $(CHECKS)
	@set -o pipefail; python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --out $(CHECKS) 2>&1 | tee $(CHECKS)/scan_shift.log

check-reset:
	@mkdir -p $(CHECKS)
	@set -o pipefail; scripts/reset_four_state.sh $(CHECKS) 2>&1 | tee $(CHECKS)/reset_four_state.log

check-power:
	@mkdir -p $(CHECKS)
	@set -o pipefail; python3 scripts/idle_power.py --database $(CHECK_DB) --netlist $(CHECK_NETLIST) \
	  --spef $(CHECK_SPEF) --out $(CHECKS) 2>&1 | tee $(CHECKS)/idle_power.log

check-trial:
	@mkdir -p $(CHECKS)
	@set -o pipefail; $(MAKE) --no-print-directory trial 2>&1 | tee $(CHECKS)/trial.log

# Run all four, then fail if any failed
checks:
	@failed=0; \
	for check in check-reset check-scan check-power check-trial; do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	grep -h -E "^(PASS|FAIL) " $(CHECKS)/reset_four_state.log $(CHECKS)/scan_shift.log $(CHECKS)/idle_power.log $(CHECKS)/trial.log; \
	[ $$failed -eq 0 ]
