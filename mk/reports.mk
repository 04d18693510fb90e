# Layout reports

REPORTS := $(BUILD)/reports
REPORT_DB ?= $(BUILD)/flow/final.odb
REPORT_THREADS := 4
REPORT_OPENROAD := openroad -exit -no_init -threads $(REPORT_THREADS)
REPORT_INPUTS := $(REPORT_DB) flow/settings.tcl flow/read_parasitics.tcl constraints/func.sdc rtl/cde.sv

# Parasitics of the final database
# The stage report times the final database on its SS extraction and a placed one on
# estimated wires. The clock report needs the extraction of each corner.
REPORT_SPEF_SS := $(basename $(REPORT_DB))_SS.spef
REPORT_SPEF_FF := $(basename $(REPORT_DB))_FF.spef
REPORT_SPEF ?= $(if $(filter final.odb,$(notdir $(REPORT_DB))),$(REPORT_SPEF_SS))

# Run one report script and show its results
# The targets are phony, so that a report left by an earlier or a direct run is never
# taken for a pass.
define run_report
	@echo "reports: $(2) of $(REPORT_DB)"
	@mkdir -p $(REPORTS)
	@rm -f $(REPORTS)/$(3)
	@DATABASE=$(REPORT_DB) REPORT=$(REPORTS)/$(3) THREADS=$(REPORT_THREADS) $(4) $(REPORT_OPENROAD) flow/$(1).tcl > $(REPORTS)/$(basename $(3)).log 2>&1 || { \
	  if [ -f $(REPORTS)/$(3) ]; then sed -n '/^Results$$/,$$p' $(REPORTS)/$(3); else tail -20 $(REPORTS)/$(basename $(3)).log; fi; \
	  echo "reports: $(2) failed"; exit 1; }
	@sed -n '/^Results$$/,$$p' $(REPORTS)/$(3) | grep -E "^(PASS|FAIL) " || { echo "reports: $(2) left no results"; exit 1; }
endef

REPORT_TARGETS := report-stages report-fanout report-cells report-floorplan report-clocks-ss report-clocks-ff \
	report-banks-ss report-banks-ff

.PHONY: reports $(REPORT_TARGETS)

report-stages: flow/report_stages.tcl $(REPORT_INPUTS)
	$(call run_report,report_stages,stage balance and latency,stages.txt,SPEF=$(REPORT_SPEF))

report-fanout: flow/report_fanout.tcl $(REPORT_INPUTS)
	$(call run_report,report_fanout,fanout and clone placement,fanout.txt)

report-cells: flow/report_cells.tcl $(REPORT_DB)
	$(call run_report,report_cells,SLVT share,cells.txt)

report-floorplan: flow/check_floorplan.tcl $(REPORT_DB) flow/settings.tcl
	$(call run_report,check_floorplan,outline utilization and pin sides,floorplan.txt)

report-clocks-ss: flow/report_clocks.tcl $(REPORT_INPUTS)
	$(call run_report,report_clocks,clock insertion and skew at SS,clocks_SS.txt,CORNER=SS SPEF=$(REPORT_SPEF_SS))

report-clocks-ff: flow/report_clocks.tcl $(REPORT_INPUTS)
	$(call run_report,report_clocks,clock insertion and skew at FF,clocks_FF.txt,CORNER=FF SPEF=$(REPORT_SPEF_FF))

report-banks-ss: flow/report_banks.tcl $(REPORT_INPUTS)
	$(call run_report,report_banks,bank read-path slack at SS,banks_SS.txt,CORNER=SS SPEF=$(REPORT_SPEF_SS))

report-banks-ff: flow/report_banks.tcl $(REPORT_INPUTS)
	$(call run_report,report_banks,bank read-path slack at FF,banks_FF.txt,CORNER=FF SPEF=$(REPORT_SPEF_FF))

# Run every report, one session at a time, and fail at the end if any failed
reports:
	@status=0; \
	for target in $(REPORT_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# Short excerpts of the worst sign-off paths for runs/excerpts, named by run:
# make excerpts RUN=so7
EXCERPT_TIMING := $(BUILD)/signoff/cde/timing
.PHONY: excerpts
excerpts:
	@test -n "$(RUN)" || { echo "excerpts: give RUN=name"; exit 1; }
	@set -e; for item in func:SS:setup func:FF:hold shift:SS:setup shift:FF:hold; do \
	  IFS=: read mode corner kind <<< "$$item"; \
	  $(PYTHON) scripts/timing_excerpt.py $(EXCERPT_TIMING)/$$mode/$$corner/$$kind.rpt \
	    $$(echo $(RUN) | tr a-z A-Z) $$mode $$corner $$kind runs/excerpts/$(RUN)_$${mode}_$${corner}_$${kind}.txt; \
	done

# Layout picture of the final database for the README, named by run:
# make layout-picture RUN=f07
LAYOUT_PICTURE ?= runs/layout.png
.PHONY: layout-picture
layout-picture:
	@test -n "$(RUN)" || { echo "layout-picture: give RUN=name"; exit 1; }
	@mkdir -p $(REPORTS)
	@DATABASE=$(REPORT_DB) PICTURE=$(LAYOUT_PICTURE) WIDTH=1000 \
	  TITLE="cde, flow run $$(echo $(RUN) | tr a-z A-Z), $(REPORT_DB)" \
	  openroad -python -exit -threads 2 flow/layout_picture.py > $(REPORTS)/layout_picture.log 2>&1 || { \
	  grep "^layout_picture:" $(REPORTS)/layout_picture.log || tail -20 $(REPORTS)/layout_picture.log; echo "layout-picture: failed"; exit 1; }
	@grep "^layout_picture:" $(REPORTS)/layout_picture.log

# Excerpts of the stage-balance and idle-power reports for runs/excerpts, named by flow run:
# make report-excerpts RUN=f07
.PHONY: report-excerpts
report-excerpts:
	@test -n "$(RUN)" || { echo "report-excerpts: give RUN=name"; exit 1; }
	@$(PYTHON) scripts/report_excerpt.py stages $(REPORTS)/stages.txt $(RUN) $(BUILD)/flow/synth_source.txt \
	  runs/excerpts/$(RUN)_stages.txt
	@$(PYTHON) scripts/report_excerpt.py idle_power $(BUILD)/checks/idle_power/report.txt $(RUN) \
	  $(BUILD)/flow/synth_source.txt runs/excerpts/$(RUN)_idle_power.txt

# DRC cover
# The sign-off drc check runs the deck on a draw of the die's windows; each --seed draws
# others. drc-cover maps the windows that the given runs drew, and drc-own runs the flow's
# deck on the windows that none of them drew, judged against the stock rules of those
# runs. drc-own-bad plants an M2 spacing error in one such window and must fail.
# make drc-cover DRC_RUNS="build/signoff build/signoff-drc-10 ..."; make drc-own
DRC_RUNS ?= $(BUILD)/signoff
DRC_GDS ?= $(BUILD)/flow/final.gds
DRC_DECK := $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_OWN_THREADS := 2
.PHONY: drc-cover drc-own drc-own-bad
drc-cover:
	@mkdir -p $(REPORTS)
	@$(PYTHON) scripts/drc_windows.py $(DRC_RUNS) --report $(REPORTS)/drc_cover.txt

drc-own:
	@test -f $(REPORTS)/drc_cover.txt || { echo "drc-own: run make drc-cover first"; exit 1; }
	@$(PYTHON) scripts/drc_own_windows.py --gds $(DRC_GDS) --deck $(DRC_DECK) --cover $(REPORTS)/drc_cover.txt \
	  --stock $(DRC_RUNS) --out $(REPORTS)/drc_own --report $(REPORTS)/drc_own.txt -j $(DRC_OWN_THREADS)

drc-own-bad:
	@test -f $(REPORTS)/drc_cover.txt || { echo "drc-own-bad: run make drc-cover first"; exit 1; }
	@window=$$(sed -n 's/^not drawn: \([0-9]*\).*/\1/p' $(REPORTS)/drc_cover.txt); \
	test -n "$$window" || { echo "drc-own-bad: every window was drawn"; exit 1; }; \
	$(PYTHON) scripts/drc_plant_marker.py $(DRC_GDS) $$window $(REPORTS)/drc_bad.gds && \
	if $(PYTHON) scripts/drc_own_windows.py --gds $(REPORTS)/drc_bad.gds --deck $(DRC_DECK) --windows $$window \
	  --stock $(DRC_RUNS) --out $(REPORTS)/drc_own_bad > $(REPORTS)/drc_own_bad.log 2>&1; then \
	  cat $(REPORTS)/drc_own_bad.log; echo "FAIL drc-own-bad: the planted error in window $$window passed"; exit 1; \
	elif grep -q -E "^  M2\.S\.[0-9-]+ at " $(REPORTS)/drc_own_bad.log; then \
	  grep -E "^  M2\.S|^FAIL" $(REPORTS)/drc_own_bad.log; echo "PASS drc-own-bad: the planted error in window $$window failed the check"; \
	else cat $(REPORTS)/drc_own_bad.log; echo "FAIL drc-own-bad: the check failed without naming the planted M2 spacing error"; exit 1; fi
