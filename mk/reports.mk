# Stage balance, latency and lane control reports

REPORTS := $(BUILD)/reports
REPORT_DB ?= $(BUILD)/flow/detail_place.odb
REPORT_THREADS := 4
REPORT_OPENROAD := openroad -exit -no_init -threads $(REPORT_THREADS)
REPORT_INPUTS := $(REPORT_DB) flow/settings.tcl constraints/func.sdc rtl/cde.sv

# Run one report script and show its failures
# The targets are phony, so that a report left by an earlier or a direct run is never
# taken for a pass.
define run_report
	@echo "reports: $(2) of $(REPORT_DB)"
	@mkdir -p $(REPORTS)
	@rm -f $(REPORTS)/$(3)
	@DATABASE=$(REPORT_DB) REPORT=$(REPORTS)/$(3) THREADS=$(REPORT_THREADS) $(REPORT_OPENROAD) flow/$(1).tcl > $(REPORTS)/$(1).log 2>&1 || { \
	  if [ -f $(REPORTS)/$(3) ]; then sed -n '/checks failed/,$$p' $(REPORTS)/$(3); else tail -20 $(REPORTS)/$(1).log; fi; \
	  echo "reports: $(2) failed"; exit 1; }
	@tail -1 $(REPORTS)/$(3)
endef

.PHONY: reports report-stages report-fanout

report-stages: flow/report_stages.tcl $(REPORT_INPUTS)
	$(call run_report,report_stages,stage balance and latency,stages.txt)

report-fanout: flow/report_fanout.tcl $(REPORT_INPUTS)
	$(call run_report,report_fanout,fanout and clone placement,fanout.txt)

reports: report-stages report-fanout
