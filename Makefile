include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES

FLOW := build/flow
LOGS := $(FLOW)/logs
FUNC_SDC := constraints/attn_engine_func.sdc
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LAYOUT_COMMON := flow/settings.tcl flow/liberty.tcl
SUM := scripts/content_sum

.PHONY: test model-selftest lint signoff-ci synth floorplan place equivalence check-constraints check-floorplan early ci-flow picture clean-flow FORCE

# the test command of CI
test:
	scripts/run_checks.sh model-selftest lint signoff-ci ci-flow

model-selftest:
	python3 model/attn_model.py selftest

# elaboration at 16 and 8 lanes, and a refused elaboration at 12
lint:
	scripts/lint_lanes.sh 16 accept build/lint/lanes16.log
	scripts/lint_lanes.sh 8 accept build/lint/lanes8.log
	scripts/lint_lanes.sh 12 refuse build/lint/lanes12.log

# design, bench and mutants on the RTL
signoff-ci:
	signoff run signoff/attn_engine.toml --only lock,design,bench,mutants --out build/signoff_ci

synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_5_scan_swap.odb
place: $(FLOW)/3_place.odb

# Each stage has a sum of its inputs, which changes only with their content,
# so a stage restarts when an input changed and not when a date moved.

# synthesis
$(FLOW)/1_synth.sum: design.json $(RTL) $(SYNTH_SCRIPT) flow/settings.tcl $(FUNC_SDC) FORCE
	@$(SUM) $@ design.json $(RTL) $(SYNTH_SCRIPT) flow/settings.tcl $(FUNC_SDC)

$(FLOW)/1_synth.v: $(FLOW)/1_synth.sum
	@mkdir -p $(LOGS)
	rm -rf $(FLOW)/1_synth.stages
	$(call synth_run,design.json,$(FUNC_SDC),$@,$(FLOW)/1_synth.stages,$(LOGS)/1_synth.log)

# floorplan: outline, macros, power grid, pins, scan flops
$(FLOW)/2_1_floorplan.sum: $(FLOW)/1_synth.v FORCE
	@$(SUM) $@ $< flow/floorplan.tcl $(LAYOUT_COMMON) $(FUNC_SDC)

$(FLOW)/2_1_floorplan.odb: $(FLOW)/2_1_floorplan.sum
	$(call pnr_run,flow/floorplan.tcl,$(LOGS)/2_1_floorplan.log)

$(FLOW)/2_2_macros.sum: $(FLOW)/2_1_floorplan.odb FORCE
	@$(SUM) $@ $< flow/macros.tcl $(LAYOUT_COMMON)

$(FLOW)/2_2_macros.odb: $(FLOW)/2_2_macros.sum
	$(call pnr_run,flow/macros.tcl,$(LOGS)/2_2_macros.log)

$(FLOW)/2_3_pdn.sum: $(FLOW)/2_2_macros.odb FORCE
	@$(SUM) $@ $< flow/pdn.tcl $(LAYOUT_COMMON)

$(FLOW)/2_3_pdn.odb: $(FLOW)/2_3_pdn.sum
	$(call pnr_run,flow/pdn.tcl,$(LOGS)/2_3_pdn.log)

$(FLOW)/2_4_pins.sum: $(FLOW)/2_3_pdn.odb FORCE
	@$(SUM) $@ $< flow/pins.tcl $(LAYOUT_COMMON) $(FUNC_SDC)

$(FLOW)/2_4_pins.odb: $(FLOW)/2_4_pins.sum
	$(call pnr_run,flow/pins.tcl,$(LOGS)/2_4_pins.log)

$(FLOW)/2_5_scan_swap.sum: $(FLOW)/2_4_pins.odb FORCE
	@$(SUM) $@ $< flow/scan_swap.tcl $(LAYOUT_COMMON)

$(FLOW)/2_5_scan_swap.odb: $(FLOW)/2_5_scan_swap.sum
	$(call pnr_run,flow/scan_swap.tcl,$(LOGS)/2_5_scan_swap.log)

# placement: global, scan chains by location, repair and legal placement
$(FLOW)/3_1_global_place.sum: $(FLOW)/2_5_scan_swap.odb FORCE
	@$(SUM) $@ $< flow/global_place.tcl $(LAYOUT_COMMON) $(FUNC_SDC)

$(FLOW)/3_1_global_place.odb: $(FLOW)/3_1_global_place.sum
	$(call pnr_run,flow/global_place.tcl,$(LOGS)/3_1_global_place.log)

$(FLOW)/3_2_scan_stitch.sum: $(FLOW)/3_1_global_place.odb FORCE
	@$(SUM) $@ $< flow/scan_stitch.tcl $(LAYOUT_COMMON)

$(FLOW)/3_2_scan_stitch.odb: $(FLOW)/3_2_scan_stitch.sum
	$(call pnr_run,flow/scan_stitch.tcl,$(LOGS)/3_2_scan_stitch.log)

$(FLOW)/3_3_detail_place.sum: $(FLOW)/3_2_scan_stitch.odb FORCE
	@$(SUM) $@ $< flow/detail_place.tcl $(LAYOUT_COMMON) $(FUNC_SDC)

$(FLOW)/3_place.odb $(FLOW)/3_place.def $(FLOW)/3_place.v &: $(FLOW)/3_3_detail_place.sum
	$(call pnr_run,flow/detail_place.tcl,$(LOGS)/3_3_detail_place.log)

# constraints on the placed design, in each mode
check-constraints: $(FLOW)/3_place.odb
	$(call pnr_check,flow/check_constraints.tcl,$<,$(LOGS)/check_constraints_func.log,CHECK_MODE=func)
	$(call pnr_check,flow/check_constraints.tcl,$<,$(LOGS)/check_constraints_shift.log,CHECK_MODE=shift)
	@tail -qn 1 $(LOGS)/check_constraints_func.log $(LOGS)/check_constraints_shift.log

# equivalence of the placed netlist, scan chains included, with the RTL
$(FLOW)/equivalence.sum: $(FLOW)/3_place.v FORCE
	@$(SUM) $@ $< design.json $(RTL) $(EQUIV_SCRIPT)

$(FLOW)/equivalence.pass: $(FLOW)/equivalence.sum
	rm -f $@
	$(call equiv_run,design.json,$(FLOW)/3_place.v,$(FLOW)/1_synth.stages,$(FLOW)/equivalence,$(LOGS)/equivalence.log)
	tail -n 1 $(LOGS)/equivalence.log | tee $@

equivalence: $(FLOW)/equivalence.pass

# floorplan and scan targets on the placed design
check-floorplan: $(FLOW)/2_1_floorplan.odb $(FLOW)/3_place.odb
	$(call pnr_check,scripts/check_floorplan.tcl,$(FLOW)/2_1_floorplan.odb,$(LOGS)/check_floorplan.log,CHECK_STAGE=floorplan)
	$(call pnr_check,scripts/check_floorplan.tcl,$(FLOW)/3_place.odb,$(LOGS)/check_place.log,CHECK_STAGE=place)
	@tail -qn 1 $(LOGS)/check_floorplan.log $(LOGS)/check_place.log

# sign-off's early checks of constraints and taps on the placed design
early: $(FLOW)/3_place.def
	signoff run signoff/attn_engine.toml --early $< --out build/signoff_early -j $(NUM_CORES)

ci-flow: place check-constraints equivalence early check-floorplan

# placement picture, drawn by OpenROAD from the DEF
$(FLOW)/picture.sum: $(FLOW)/3_place.def FORCE
	@$(SUM) $@ $< flow/placement_picture.tcl

doc/figures/placement.png: $(FLOW)/picture.sum
	@mkdir -p doc/figures
	QT_QPA_PLATFORM=offscreen PICTURE=$@ RESULTS_DIR=$(FLOW) openroad -no_splash -exit flow/placement_picture.tcl > $(LOGS)/placement_picture.log 2>&1

picture: doc/figures/placement.png

clean-flow:
	rm -rf $(FLOW)

FORCE:
