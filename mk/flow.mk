# Synthesis and placement

FLOW := $(BUILD)/flow
SUMS := $(FLOW)/sums
OPENROAD := openroad -exit -no_init -threads $(THREADS)
export THREADS
export FLOW_OUT := $(FLOW)

FLOW_RTL := $(sort $(wildcard rtl/*.sv))
FLOW_COMMON := flow/settings.tcl
FLOW_SDC := constraints/func.sdc constraints/shift.sdc

# Content stamps
# A stage depends on the checksums of its inputs, which change only with their
# content, so a rewritten but equal file does not rerun the stages after it.
sums = $(patsubst %,$(SUMS)/%.md5,$(1))

$(SUMS)/%.md5: %
	@mkdir -p $(dir $@)
	@md5sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: $(SUMS)/%.md5

# Run one OpenROAD stage and keep its log
define run_stage
	@echo "flow: $(1)"
	@mkdir -p $(FLOW)
	@$(OPENROAD) flow/$(1).tcl > $(FLOW)/$(1).log 2>&1 || { tail -30 $(FLOW)/$(1).log; echo "flow: $(1) failed"; exit 1; }
endef

# Hold a stage's database to both modes' constraints
define check_constraints
	@echo "flow: constraints of $(1)"
	@STAGE=$(1) $(OPENROAD) flow/constraints.tcl > $(FLOW)/$(1).constraints.log 2>&1 || { grep -E "FAIL|Unconstrained|Error|does not read" $(FLOW)/$(1).constraints.log | head -40; echo "flow: constraints of $(1) failed"; exit 1; }
endef

$(FLOW)/synth.v: $(call sums,$(FLOW_RTL) flow/synth.tcl $(FLOW_COMMON))
	@echo "flow: synthesis"
	@mkdir -p $(FLOW)
	@yosys -c flow/synth.tcl -l $(FLOW)/synth.log > /dev/null 2>&1 || { tail -30 $(FLOW)/synth.log; echo "flow: synthesis failed"; exit 1; }
	@grep -E "^ +[0-9]+ .* cells$$|Chip area" $(FLOW)/synth_stat.txt | head -2

$(FLOW)/floorplan.odb: $(call sums,$(FLOW)/synth.v flow/floorplan.tcl flow/constraints.tcl $(FLOW_COMMON) $(FLOW_SDC))
	$(call run_stage,floorplan)
	@grep -E "^Standard cell area|^Core |^Outline" $(FLOW)/floorplan.log
	$(call check_constraints,floorplan)

$(FLOW)/pdn.odb: $(call sums,$(FLOW)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON))
	$(call run_stage,pdn)

$(FLOW)/scan_replace.odb: $(call sums,$(FLOW)/pdn.odb flow/scan_replace.tcl $(FLOW_COMMON))
	$(call run_stage,scan_replace)
	@grep -E "^Scan flops|^Flops left" $(FLOW)/scan_replace.log

$(FLOW)/tapcell.odb: $(call sums,$(FLOW)/scan_replace.odb flow/tapcell.tcl $(FLOW_COMMON))
	$(call run_stage,tapcell)

$(FLOW)/pins.odb: $(call sums,$(FLOW)/tapcell.odb flow/pins.tcl $(FLOW_COMMON))
	$(call run_stage,pins)

$(FLOW)/global_place.odb: $(call sums,$(FLOW)/pins.odb flow/global_place.tcl $(FLOW_COMMON) constraints/func.sdc)
	$(call run_stage,global_place)

$(FLOW)/scan_stitch.odb: $(call sums,$(FLOW)/global_place.odb flow/scan_stitch.tcl flow/constraints.tcl $(FLOW_COMMON) $(FLOW_SDC))
	$(call run_stage,scan_stitch)
	$(call check_constraints,scan_stitch)

$(FLOW)/detail_place.odb: $(call sums,$(FLOW)/scan_stitch.odb flow/detail_place.tcl $(FLOW_COMMON) constraints/func.sdc)
	$(call run_stage,detail_place)

$(FLOW)/report.txt: $(call sums,$(FLOW)/detail_place.odb flow/report.tcl flow/picture.py $(FLOW_COMMON) constraints/func.sdc)
	$(call run_stage,report)
	@sed -n '1,16p' $(FLOW)/report.txt

# Hold a stage's database to the floorplan and scan targets
define check_floorplan
$(FLOW)/check_$(1).log: $(call sums,$(FLOW)/$(1).odb $(FLOW)/synth.v flow/check_floorplan.tcl $(FLOW_COMMON))
	@echo "flow: floorplan check of $(1)"
	@STAGE=$(1) $(OPENROAD) flow/check_floorplan.tcl > $$@.new 2>&1 || { grep -E "^FAIL|Error|CHECK" $$@.new; exit 1; }
	@grep -E "^FAIL|CHECK" $$@.new
	@mv $$@.new $$@
endef
$(eval $(call check_floorplan,scan_stitch))
$(eval $(call check_floorplan,detail_place))

# Clock tree, routing and views
# Stage scripts
# The flow builds the balanced clock tree (flow/cts_balanced.tcl) and reroutes only the
# nets that its routed ECO touched (flow/eco_incremental.tcl), with the shift mode's hold
# buffers planned on the routed database (flow/eco_shift_plan.tcl). CTS_STAGE=cts selects
# the tree of run F07, which kept each root gate's subtree apart, and ECO_STAGE=eco the
# ECO of runs F07 to F12, which routed the whole block again (records clock-tree,
# eco-incremental).
CTS_STAGE ?= cts_balanced
ECO_STAGE ?= eco_incremental
ECO_PLAN := $(if $(filter eco_incremental,$(ECO_STAGE)),$(FLOW)/eco_shift_buffers.tcl)

$(FLOW)/cts.odb: $(call sums,$(FLOW)/detail_place.odb flow/$(CTS_STAGE).tcl flow/clock_balance.tcl $(FLOW_COMMON) constraints/func.sdc)
	$(call run_stage,$(CTS_STAGE))
	@grep -E "^Root gates|^SRAM |^Clock tree .*: clk|^Hold buffers|^worst slack|^tns" $(FLOW)/$(CTS_STAGE).log | tail -14

$(FLOW)/shift_hold.odb: $(call sums,$(FLOW)/cts.odb flow/shift_hold.tcl $(FLOW_COMMON) constraints/shift.sdc)
	$(call run_stage,shift_hold)
	@grep -E "^worst slack|^tns" $(FLOW)/shift_hold.log | tail -3

$(FLOW)/global_route.odb: $(call sums,$(FLOW)/shift_hold.odb flow/global_route.tcl $(FLOW_COMMON) constraints/func.sdc)
	$(call run_stage,global_route)
	@grep -E "^Total .*/|^Antenna|^worst slack|^tns" $(FLOW)/global_route.log | tail -8

$(FLOW)/detail_route.odb: $(call sums,$(FLOW)/global_route.odb flow/detail_route.tcl $(FLOW_COMMON) constraints/func.sdc)
	$(call run_stage,detail_route)
	@grep -E "Total number of violations|^Antenna" $(FLOW)/detail_route.log | tail -2

$(FLOW)/detail_route.spef: $(call sums,$(FLOW)/detail_route.odb flow/extract.tcl $(FLOW_COMMON))
	@echo "flow: extract detail_route"
	@STAGE=detail_route $(OPENROAD) flow/extract.tcl > $(FLOW)/extract_detail_route.log 2>&1 || { tail -30 $(FLOW)/extract_detail_route.log; echo "flow: extraction failed"; exit 1; }

# Routed ECO
# The shift-mode plan repairs hold in the shift mode on the routed database and writes
# its buffers as commands, which the incremental ECO replays ahead of its functional
# repair. The incremental ECO writes eco.spef itself after saving its database; the
# extraction below then repeats it on the same wires.
$(FLOW)/eco_shift_buffers.tcl: $(call sums,$(FLOW)/detail_route.odb $(FLOW)/detail_route.spef flow/eco_shift_plan.tcl flow/eco_route.tcl $(FLOW_COMMON) constraints/shift.sdc)
	$(call run_stage,eco_shift_plan)
	@grep -E "^Routed shift|^Planned shift|^Shift plan" $(FLOW)/eco_shift_plan.log

$(FLOW)/eco.odb: $(call sums,$(FLOW)/detail_route.odb $(FLOW)/detail_route.spef flow/$(ECO_STAGE).tcl flow/eco_route.tcl $(FLOW_COMMON) constraints/func.sdc $(ECO_PLAN))
	$(call run_stage,$(ECO_STAGE))
	@grep -E "^Routed |^ECO |^Shift buffers|^Rerouted func|^No violations|Total number of violations" $(FLOW)/$(ECO_STAGE).log | tail -9

$(FLOW)/eco.spef: $(call sums,$(FLOW)/eco.odb flow/extract.tcl $(FLOW_COMMON))
	@echo "flow: extract eco"
	@STAGE=eco $(OPENROAD) flow/extract.tcl > $(FLOW)/extract_eco.log 2>&1 || { tail -30 $(FLOW)/extract_eco.log; echo "flow: extraction failed"; exit 1; }

$(FLOW)/eco_vt.odb: $(call sums,$(FLOW)/eco.odb $(FLOW)/eco.spef flow/eco_vt.tcl $(FLOW_COMMON) constraints/func.sdc)
	$(call run_stage,eco_vt)
	@grep -E "^Rerouted setup|^Vt swaps|^Swapped setup" $(FLOW)/eco_vt.log

# The useful-skew ECO writes eco_skew.spef itself; the extraction below repeats it.
$(FLOW)/eco_skew.odb: $(call sums,$(FLOW)/eco_vt.odb $(FLOW)/eco.spef flow/eco_skew.tcl flow/eco_route.tcl $(FLOW_COMMON) constraints/func.sdc)
	$(call run_stage,eco_skew)
	@grep -E "^Swapped func|^Skew: [0-9]|^Skew buffers|^Skew nets|^ECO detailed|^Skewed func" $(FLOW)/eco_skew.log

$(FLOW)/eco_skew.spef: $(call sums,$(FLOW)/eco_skew.odb flow/extract.tcl $(FLOW_COMMON))
	@echo "flow: extract eco_skew"
	@STAGE=eco_skew $(OPENROAD) flow/extract.tcl > $(FLOW)/extract_eco_skew.log 2>&1 || { tail -30 $(FLOW)/extract_eco_skew.log; echo "flow: extraction failed"; exit 1; }

# The pin approach ECO writes eco_pins.spef itself; the extraction below repeats it.
$(FLOW)/eco_pins.odb: $(call sums,$(FLOW)/eco_skew.odb $(FLOW)/eco_skew.spef flow/eco_pins.tcl flow/eco_route.tcl $(FLOW_COMMON) constraints/func.sdc)
	$(call run_stage,eco_pins)
	@grep -E "^Skewed func|^Pin zones|^ECO detailed|^Cleared func" $(FLOW)/eco_pins.log

$(FLOW)/eco_pins.spef: $(call sums,$(FLOW)/eco_pins.odb flow/extract.tcl $(FLOW_COMMON))
	@echo "flow: extract eco_pins"
	@STAGE=eco_pins $(OPENROAD) flow/extract.tcl > $(FLOW)/extract_eco_pins.log 2>&1 || { tail -30 $(FLOW)/extract_eco_pins.log; echo "flow: extraction failed"; exit 1; }

$(FLOW)/eco_shift.odb: $(call sums,$(FLOW)/eco_pins.odb $(FLOW)/eco_pins.spef flow/eco_shift.tcl $(FLOW_COMMON) constraints/shift.sdc)
	$(call run_stage,eco_shift)
	@grep -E "^Shift hold|^Vt swaps|^Swapped shift" $(FLOW)/eco_shift.log

$(FLOW)/fill.odb: $(call sums,$(FLOW)/eco_shift.odb flow/fill.tcl $(FLOW_COMMON))
	$(call run_stage,fill)

$(FLOW)/final.odb: $(call sums,$(FLOW)/fill.odb flow/final.tcl $(FLOW_COMMON) constraints/func.sdc)
	$(call run_stage,final)
	@grep -E "^Corner|^worst slack|^tns" $(FLOW)/final.log

$(FLOW)/final.gds: $(call sums,$(FLOW)/final.odb flow/gds.py)
	@echo "flow: gds"
	@$(PYTHON_EXE) flow/gds.py > $(FLOW)/gds.log 2>&1 || { tail -20 $(FLOW)/gds.log; echo "flow: gds failed"; exit 1; }
	@tail -1 $(FLOW)/gds.log

.PHONY: flow-cts flow-route flow-final flow-gds signoff

flow-cts: $(FLOW)/cts.odb
flow-route: $(FLOW)/detail_route.odb
flow-final: $(FLOW)/final.odb
flow-gds: $(FLOW)/final.gds

# Rebuild to GDS from a clean checkout, write the hand-off views, then sign off and run
# the own checks and reports; the sign-off run writes its figures to runs/signoff.csv
# The views come first, because sign-off holds the committed views to them. The models
# are written four at a time, each in a session of two threads.
signoff:
	rm -rf $(FLOW) $(BUILD)/handoff
	$(MAKE) flow-report flow-gds
	@status=0; \
	$(MAKE) -j4 handoff || status=1; \
	signoff run signoff/cde.toml -j $(THREADS) --record || status=1; \
	$(MAKE) reports REPORT_DB=$(FLOW)/final.odb || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

.PHONY: flow-synth flow-floorplan flow-place flow-detail flow-report flow-check flow-early flow-clean

flow-synth: $(FLOW)/synth.v
flow-floorplan: $(FLOW)/floorplan.odb

# The flow through global placement, as CI runs it
flow-place: $(FLOW)/scan_stitch.odb $(FLOW)/check_scan_stitch.log

flow-detail: $(FLOW)/detail_place.odb
flow-report: $(FLOW)/report.txt $(FLOW)/check_detail_place.log
flow-check: $(FLOW)/check_detail_place.log

# Early sign-off of the constraints and taps on the placed database
flow-early: $(FLOW)/detail_place.odb
	signoff run signoff/cde.toml --early $(FLOW)/detail_place.odb

flow-clean:
	rm -rf $(FLOW)

# Picture of the routed layout, for the README
$(FLOW)/routed.png: $(call sums,$(FLOW)/final.gds flow/routed_picture.py)
	@echo "flow: routed picture"
	@klayout -zz -r flow/routed_picture.py -rd gds_file=$(FLOW)/final.gds \
	  -rd layer_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png_file=$@ -rd width=900 > $(FLOW)/routed_picture.log 2>&1 || { tail -5 $(FLOW)/routed_picture.log; exit 1; }

.PHONY: flow-picture
flow-picture: $(FLOW)/routed.png
