# Top-level integration trial

TRIAL_VIEWS ?= $(BUILD)/handoff
TRIAL_OUT ?= $(BUILD)/trial
TRIAL_THREADS := 4
TRIAL_CASE := tests/cases/top_trial
TRIAL_NETLIST := $(TRIAL_CASE)/cde_top.v
TRIAL_MODES := func shift
TRIAL_CORNERS := SS FF

# Regenerate the committed netlist and arc lists from the committed abstract and constraints
$(TRIAL_NETLIST): views/cde.lef $(TRIAL_CASE)/make_netlist.py
	python3 $(TRIAL_CASE)/make_netlist.py views/cde.lef $@

$(TRIAL_CASE)/expected_arcs_%.txt: constraints/%.sdc views/cde.lef $(TRIAL_CASE)/make_expected_arcs.py $(TRIAL_CASE)/make_netlist.py
	python3 $(TRIAL_CASE)/make_expected_arcs.py views/cde.lef constraints/$*.sdc $@

# Route the top on the abstract, check it, stream it with the block's GDS, check the
# edge bands, and time it on the block's models
# Every step runs even after a failure, so that one run shows all that fails.
.PHONY: trial
trial: $(TRIAL_NETLIST) $(foreach mode,$(TRIAL_MODES),$(TRIAL_CASE)/expected_arcs_$(mode).txt)
	@test -s $(TRIAL_VIEWS)/cde.lef || { echo "FAIL trial no abstract $(TRIAL_VIEWS)/cde.lef"; exit 1; }
	@rm -rf $(TRIAL_OUT) && mkdir -p $(TRIAL_OUT)
	@echo "trial: abstract $(TRIAL_VIEWS)/cde.lef: $$(head -1 $(TRIAL_VIEWS)/cde.lef)"
	@export TRIAL_VIEWS=$(abspath $(TRIAL_VIEWS)) TRIAL_OUT=$(abspath $(TRIAL_OUT)) TRIAL_NETLIST=$(TRIAL_NETLIST) \
	  THREADS=$(TRIAL_THREADS); \
	failed=0; start=$$(date +%s); \
	echo "trial: route (OpenROAD, $(TRIAL_THREADS) threads)"; \
	openroad -exit -no_init -threads $(TRIAL_THREADS) $(TRIAL_CASE)/trial.tcl > $(TRIAL_OUT)/trial.log 2>&1 \
	  || { failed=1; echo "FAIL trial_route OpenROAD stopped" >> $(TRIAL_OUT)/trial.log; }; \
	grep -E "^(PASS|FAIL) |^trial:|^Error|^\[ERROR" $(TRIAL_OUT)/trial.log; \
	grep -E "DRT-0199|^Total wire length =|^Total number of vias =" $(TRIAL_OUT)/trial.log | tail -3; \
	echo "trial: route took $$(( $$(date +%s) - start )) s"; \
	if [ -s $(TRIAL_OUT)/trial.odb ]; then \
	  echo "trial: checks"; \
	  openroad -python -exit -threads $(TRIAL_THREADS) $(TRIAL_CASE)/trial_checks.py > $(TRIAL_OUT)/checks.log 2>&1 \
	    || { failed=1; grep -q "^FAIL " $(TRIAL_OUT)/checks.log || echo "FAIL trial_checks stopped" >> $(TRIAL_OUT)/checks.log; }; \
	  grep -E "^(PASS|FAIL) |^trial_checks:|^  |Error" $(TRIAL_OUT)/checks.log; \
	fi; \
	if [ -s $(TRIAL_OUT)/trial.def ]; then \
	  echo "trial: GDS with the block's layout and edge-band DRC"; \
	  step=$$(date +%s); \
	  $(PYTHON_EXE) $(TRIAL_CASE)/trial_gds.py > $(TRIAL_OUT)/gds.log 2>&1 \
	    || { failed=1; grep -q "^FAIL " $(TRIAL_OUT)/gds.log || echo "FAIL trial_gds stopped" >> $(TRIAL_OUT)/gds.log; }; \
	  grep -E "^(PASS|FAIL) |^trial_|^  |Error" $(TRIAL_OUT)/gds.log; \
	  echo "trial: GDS and DRC took $$(( $$(date +%s) - step )) s"; \
	fi; \
	echo "trial: timing on the block's models"; \
	for mode in $(TRIAL_MODES); do for corner in $(TRIAL_CORNERS); do \
	  TRIAL_MODE=$$mode TRIAL_CORNER=$$corner TRIAL_ARCS=$(TRIAL_CASE)/expected_arcs_$$mode.txt \
	    sta -no_init -no_splash -exit $(TRIAL_CASE)/trial_sta.tcl > $(TRIAL_OUT)/sta_$${mode}_$$corner.log 2>&1 & \
	done; done; \
	for job in $$(jobs -p); do wait $$job || failed=1; done; \
	for mode in $(TRIAL_MODES); do for corner in $(TRIAL_CORNERS); do \
	  grep -E "^(PASS|FAIL) |^trial_sta: .* worst|^  missing|^  arc|^Error" $(TRIAL_OUT)/sta_$${mode}_$$corner.log \
	    || { echo "FAIL trial_sta_$${mode}_$$corner gave no result"; failed=1; }; \
	done; done; \
	passes=$$(cat $(TRIAL_OUT)/*.log | grep -c "^PASS "); \
	fails=$$(cat $(TRIAL_OUT)/*.log | grep -c "^FAIL "); \
	echo "trial: $$passes passed, $$fails failed, $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ] && [ $$fails -eq 0 ]

# Picture of one edge's pins with their top-level wires
TRIAL_PICTURE ?= runs/trial_west_edge.png
TRIAL_WINDOW ?= 28,88,48,101
.PHONY: trial-picture
trial-picture:
	@test -s $(TRIAL_OUT)/trial.gds || { echo "trial-picture: no $(TRIAL_OUT)/trial.gds; run make trial first"; exit 1; }
	@klayout -zz -r $(TRIAL_CASE)/trial_picture.py -rd gds_file=$(TRIAL_OUT)/trial.gds \
	  -rd layer_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png_file=$(TRIAL_PICTURE) \
	  -rd window=$(TRIAL_WINDOW) -rd width=900 \
	  > $(TRIAL_OUT)/trial_picture.log 2>&1 || { tail -5 $(TRIAL_OUT)/trial_picture.log; exit 1; }
	@ls -l $(TRIAL_PICTURE)
