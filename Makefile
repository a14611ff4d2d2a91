include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES

FLOW := build/flow
LOGS := $(FLOW)/logs
FUNC_SDC := constraints/attn_engine_func.sdc
DESIGN_JSON := design.json
RTL := $(shell python3 -c 'import json, os, sys; path = sys.argv[1]; print(" ".join(os.path.normpath(os.path.join(os.path.dirname(path), name)) for name in json.load(open(path))["files"]))' $(DESIGN_JSON))
SIGNOFF_CONFIG := signoff/attn_engine.toml

# A grade's settings file, read by every stage over flow/settings.tcl, counts
# among the inputs of every stage.
export FLOW_SETTINGS ?=
LAYOUT_COMMON := flow/settings.tcl flow/liberty.tcl $(FLOW_SETTINGS)
SUM := scripts/content_sum

# the floorplan stage that placement starts from
export PLACE_START ?= 2_5_scan_swap

.PHONY: test model-selftest lint signoff-ci synth floorplan place equivalence check-constraints check-floorplan early ci-flow picture clean-flow FORCE

# the test command of CI; the patched copies are made first, since the checks
# run two at a time and several of them read the same copies
test:
	$(MAKE) --no-print-directory eco-patch grade-patch spares-patch status-patch tall-patch compact-patch low-power-patch
	scripts/run_checks.sh -j 2 model-selftest lint signoff-ci eco-signoff-ci eco-mutants eco-mutants-fault eco-bench-fault ci-flow \
		grade-ci-flow spares-signoff-ci spares-mutants spares-mutants-fault spares-ci-flow \
		status-signoff-ci status-mutants status-mutants-fault tall-same-as-status tall-signoff-ci \
		compact-same-as-tall compact-signoff-ci derivatives-ci-flow \
		low-power-signoff-ci low-power-mutants low-power-mutants-fault low-power-equivalence low-power-equivalence-faults \
		low-power-ci-flow

# Release 1.7 shares release 1.6's synthesis, so the two flows run one after
# the other.
derivatives-ci-flow:
	$(MAKE) --no-print-directory tall-ci-flow
	$(MAKE) --no-print-directory compact-ci-flow

.PHONY: derivatives-ci-flow

model-selftest:
	python3 model/attn_model.py selftest

# elaboration at 16 and 8 lanes, and a refused elaboration at 12
lint:
	scripts/lint_lanes.sh 16 accept build/lint/lanes16.log
	scripts/lint_lanes.sh 8 accept build/lint/lanes8.log
	scripts/lint_lanes.sh 12 refuse build/lint/lanes12.log

# design, bench and mutants on the RTL
signoff-ci:
	signoff run signoff/attn_engine.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci -j $(NUM_CORES)

synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/$(PLACE_START).odb
place: $(FLOW)/3_place.odb

# Each stage has a sum of its inputs, which changes only with their content,
# so a stage restarts when an input changed and not when a date moved.

# synthesis
$(FLOW)/1_synth.sum: $(DESIGN_JSON) $(RTL) $(SYNTH_SCRIPT) flow/settings.tcl $(FLOW_SETTINGS) $(FUNC_SDC) FORCE
	@$(SUM) $@ $(DESIGN_JSON) $(RTL) $(SYNTH_SCRIPT) flow/settings.tcl $(FLOW_SETTINGS) $(FUNC_SDC)

$(FLOW)/1_synth.v: $(FLOW)/1_synth.sum
	@mkdir -p $(LOGS)
	rm -rf $(FLOW)/1_synth.stages
	$(call synth_run,$(DESIGN_JSON),$(FUNC_SDC),$@,$(FLOW)/1_synth.stages,$(LOGS)/1_synth.log)

# floorplan: outline, macros, power grid, pins, scan flops
$(FLOW)/2_1_floorplan.sum: $(FLOW)/1_synth.v FORCE
	@$(SUM) $@ $< flow/floorplan.tcl $(LAYOUT_COMMON) $(FUNC_SDC)

$(FLOW)/2_1_floorplan.odb: $(FLOW)/2_1_floorplan.sum
	$(call pnr_run,flow/floorplan.tcl,$(LOGS)/2_1_floorplan.log)

# A derivative with another floorplan names its own macro, pin and spare
# stages; the released levels keep the shared ones.
MACROS_SCRIPT ?= flow/macros.tcl
PINS_SCRIPT ?= flow/pins.tcl
SPARES_SCRIPT ?= flow/spare_cells.tcl

$(FLOW)/2_2_macros.sum: $(FLOW)/2_1_floorplan.odb FORCE
	@$(SUM) $@ $< $(MACROS_SCRIPT) $(LAYOUT_COMMON)

$(FLOW)/2_2_macros.odb: $(FLOW)/2_2_macros.sum
	$(call pnr_run,$(MACROS_SCRIPT),$(LOGS)/2_2_macros.log)

$(FLOW)/2_3_pdn.sum: $(FLOW)/2_2_macros.odb FORCE
	@$(SUM) $@ $< flow/pdn.tcl $(LAYOUT_COMMON)

$(FLOW)/2_3_pdn.odb: $(FLOW)/2_3_pdn.sum
	$(call pnr_run,flow/pdn.tcl,$(LOGS)/2_3_pdn.log)

# a grade's settings may name a pin list (PIN_PLACEMENT_FILE), which make
# then counts among the stage's inputs as PIN_LIST
PIN_LIST ?=
$(FLOW)/2_4_pins.sum: $(FLOW)/2_3_pdn.odb FORCE
	@$(SUM) $@ $< $(PINS_SCRIPT) $(LAYOUT_COMMON) $(FUNC_SDC) $(PIN_LIST)

$(FLOW)/2_4_pins.odb: $(FLOW)/2_4_pins.sum
	$(call pnr_run,$(PINS_SCRIPT),$(LOGS)/2_4_pins.log)

$(FLOW)/2_5_scan_swap.sum: $(FLOW)/2_4_pins.odb FORCE
	@$(SUM) $@ $< flow/scan_swap.tcl $(LAYOUT_COMMON)

$(FLOW)/2_5_scan_swap.odb: $(FLOW)/2_5_scan_swap.sum
	$(call pnr_run,flow/scan_swap.tcl,$(LOGS)/2_5_scan_swap.log)

# A release with spare cells fixes them, and the revision's tie cells, after
# the scan flops.
$(FLOW)/2_6_spares.sum: $(FLOW)/2_5_scan_swap.odb FORCE
	@$(SUM) $@ $< $(SPARES_SCRIPT) $(LAYOUT_COMMON)

$(FLOW)/2_6_spares.odb: $(FLOW)/2_6_spares.sum
	$(call pnr_run,$(SPARES_SCRIPT),$(LOGS)/2_6_spares.log)

# placement: global, scan chains by location, repair and legal placement
$(FLOW)/3_1_global_place.sum: $(FLOW)/$(PLACE_START).odb FORCE
	@$(SUM) $@ $< flow/global_place.tcl $(LAYOUT_COMMON) $(FUNC_SDC)

$(FLOW)/3_1_global_place.odb: $(FLOW)/3_1_global_place.sum
	$(call pnr_run,flow/global_place.tcl,$(LOGS)/3_1_global_place.log)

# a level whose registers need another chain order names its stitch script
SCAN_STITCH_SCRIPT ?= flow/scan_stitch.tcl

$(FLOW)/3_2_scan_stitch.sum: $(FLOW)/3_1_global_place.odb FORCE
	@$(SUM) $@ $< $(SCAN_STITCH_SCRIPT) $(LAYOUT_COMMON)

$(FLOW)/3_2_scan_stitch.odb: $(FLOW)/3_2_scan_stitch.sum
	$(call pnr_run,$(SCAN_STITCH_SCRIPT),$(LOGS)/3_2_scan_stitch.log)

# a level's settings may name a step of its own at the end of placement
# (PLACE_HOOK), which make then counts among the stage's inputs
PLACE_HOOK ?=
$(FLOW)/3_3_detail_place.sum: $(FLOW)/3_2_scan_stitch.odb FORCE
	@$(SUM) $@ $< flow/detail_place.tcl $(LAYOUT_COMMON) $(FUNC_SDC) $(PLACE_HOOK)

$(FLOW)/3_place.odb $(FLOW)/3_place.def $(FLOW)/3_place.v &: $(FLOW)/3_3_detail_place.sum
	$(call pnr_run,flow/detail_place.tcl,$(LOGS)/3_3_detail_place.log)

# constraints on the placed design, in each mode
check-constraints: $(FLOW)/3_place.odb
	$(call pnr_check,flow/check_constraints.tcl,$<,$(LOGS)/check_constraints_func.log,CHECK_MODE=func)
	$(call pnr_check,flow/check_constraints.tcl,$<,$(LOGS)/check_constraints_shift.log,CHECK_MODE=shift)
	@tail -qn 1 $(LOGS)/check_constraints_func.log $(LOGS)/check_constraints_shift.log

# equivalence of the placed netlist, scan chains included, with the RTL
$(FLOW)/equivalence.sum: $(FLOW)/3_place.v FORCE
	@$(SUM) $@ $< $(DESIGN_JSON) $(RTL) $(EQUIV_SCRIPT)

$(FLOW)/equivalence.pass: $(FLOW)/equivalence.sum
	rm -f $@
	$(call equiv_run,$(DESIGN_JSON),$(FLOW)/3_place.v,$(FLOW)/1_synth.stages,$(FLOW)/equivalence,$(LOGS)/equivalence.log)
	tail -n 1 $(LOGS)/equivalence.log | tee $@

equivalence: $(FLOW)/equivalence.pass

# floorplan and scan targets on the placed design
FLOORPLAN_DB ?= $(FLOW)/2_1_floorplan.odb
PLACE_DB ?= $(FLOW)/3_place.odb

check-floorplan: $(FLOORPLAN_DB) $(PLACE_DB)
	$(call pnr_check,scripts/check_floorplan.tcl,$(FLOORPLAN_DB),$(LOGS)/check_floorplan.log,CHECK_STAGE=floorplan)
	$(call pnr_check,scripts/check_floorplan.tcl,$(PLACE_DB),$(LOGS)/check_place.log,CHECK_STAGE=place)
	@tail -qn 1 $(LOGS)/check_floorplan.log $(LOGS)/check_place.log

# sign-off's early checks of constraints and taps on the placed design
EARLY_OUT := build/signoff_early

early: $(FLOW)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(EARLY_OUT) -j $(NUM_CORES)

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

# clock trees, and repair at both corners
cts: $(FLOW)/4_cts.odb
route: $(FLOW)/5_route.odb
eco: $(FLOW)/6_1_eco.odb
final: $(FLOW)/6_final.odb
gds: $(FLOW)/6_final.gds

# a level whose clock tree needs steps of its own names its tree script
CTS_SCRIPT ?= flow/cts.tcl

$(FLOW)/4_cts.sum: $(FLOW)/3_place.odb FORCE
	@$(SUM) $@ $< $(CTS_SCRIPT) flow/corners.tcl $(LAYOUT_COMMON) $(FUNC_SDC)

$(FLOW)/4_cts.odb $(FLOW)/4_cts.def &: $(FLOW)/4_cts.sum
	$(call pnr_run,$(CTS_SCRIPT),$(LOGS)/4_cts.log)

# global and detailed routing, and fill
$(FLOW)/5_route.sum: $(FLOW)/4_cts.odb FORCE
	@$(SUM) $@ $< flow/route.tcl flow/corners.tcl $(LAYOUT_COMMON) $(FUNC_SDC)

$(FLOW)/5_route.odb $(FLOW)/5_route.def &: $(FLOW)/5_route.sum
	$(call pnr_run,flow/route.tcl,$(LOGS)/5_route.log)

# timing repair on the routed and extracted layout
$(FLOW)/6_1_eco.sum: $(FLOW)/5_route.odb FORCE
	@$(SUM) $@ $< flow/eco_timing.tcl flow/extraction.tcl flow/corners.tcl $(LAYOUT_COMMON) $(FUNC_SDC)

$(FLOW)/6_1_eco.odb: $(FLOW)/6_1_eco.sum
	$(call pnr_run,flow/eco_timing.tcl,$(LOGS)/6_1_eco.log)

# Vt recovery, and the final database, DEF, netlist and parasitics
$(FLOW)/6_final.sum: $(FLOW)/6_1_eco.odb FORCE
	@$(SUM) $@ $< flow/vt_recovery.tcl flow/extraction.tcl flow/corners.tcl $(LAYOUT_COMMON) $(FUNC_SDC)

$(FLOW)/6_final.odb $(FLOW)/6_final.def $(FLOW)/6_final.v $(FLOW)/6_final.spef &: $(FLOW)/6_final.sum
	$(call pnr_run,flow/vt_recovery.tcl,$(LOGS)/6_2_vt_recovery.log)

# GDS of the routed DEF with the kit's cell layouts; the SRAMs have none
PLATFORM := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram_256x128.lef
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW)/6_gds.sum: $(FLOW)/6_final.def FORCE
	@$(SUM) $@ $< flow/stream_gds.py

$(FLOW)/6_final.gds: $(FLOW)/6_gds.sum
	$(PYTHON_EXE) flow/stream_gds.py --tech $(PLATFORM)/KLayout/asap7.lyt --top attn_engine --allow-empty 'fakeram_.*' \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)) $(FLOW)/6_final.def $@ \
		> $(LOGS)/6_gds.log 2>&1 || { tail -30 $(LOGS)/6_gds.log; exit 1; }

# the project's own checks on the final layout
check-vt-mix: $(FLOW)/6_final.odb
	$(call pnr_check,scripts/check_vt_mix.tcl,$<,$(LOGS)/check_vt_mix.log)
	@tail -n 1 $(LOGS)/check_vt_mix.log

check-utilization: $(FLOW)/6_final.odb
	$(call pnr_check,scripts/check_utilization.tcl,$<,$(LOGS)/check_utilization.log)
	@tail -n 1 $(LOGS)/check_utilization.log

check-m7-reservation: $(FLOW)/6_final.odb
	$(call pnr_check,scripts/check_m7_reservation.tcl,$<,$(LOGS)/check_m7_reservation.log)
	@tail -n 1 $(LOGS)/check_m7_reservation.log

OWN_CHECKS := check-vt-mix check-utilization check-m7-reservation check-floorplan scan-sim reset-sim check-lef check-timing-model

# routed layout picture, drawn by OpenROAD from the DEF
doc/figures/layout.png: $(FLOW)/6_final.def flow/layout_picture.tcl
	@mkdir -p doc/figures
	QT_QPA_PLATFORM=offscreen PICTURE=$@ RESULTS_DIR=$(FLOW) openroad -no_splash -exit flow/layout_picture.tcl > $(LOGS)/layout_picture.log 2>&1

layout-picture: doc/figures/layout.png

# the whole sign-off on the final layout, then the project's own checks;
# SIGNOFF_ARGS takes --record or --release
SIGNOFF_ARGS ?=

signoff-full: $(FLOW)/6_final.gds $(HANDOFF_VIEWS)
	signoff run signoff/attn_engine.toml $(SIGNOFF_ARGS) --out build/signoff_full -j 4 > $(LOGS)/signoff_full.log 2>&1; \
		status=$$?; tail -n 40 $(LOGS)/signoff_full.log; exit $$status

# The releases are judged three at a time, four threads each, since a
# fourth beside them would pass the machine's memory.
signoff-runs:
	$(MAKE) --no-print-directory -j 3 low-power-signoff-full compact-signoff-full tall-signoff-full status-signoff-full \
		spares-signoff-full grade-signoff-full signoff-full eco-signoff-full leakage-signoff-full

signoff:
	scripts/run_checks.sh views signoff-runs $(OWN_CHECKS) $(ECO_OWN_CHECKS) $(LEAK_OWN_CHECKS) $(GRADE_OWN_CHECKS) \
		$(SPARES_OWN_CHECKS) $(STATUS_OWN_CHECKS) grade-compare-lef spares-compare-lef status-compare-lef check-release-sums \
		eco-mutants eco-mutants-fault eco-bench-fault spares-mutants spares-mutants-fault status-mutants status-mutants-fault status-used \
		status-equivalence status-unchanged-signoff $(TALL_OWN_CHECKS) tall-same-as-status tall-clock-report tall-g1-path \
		$(COMPACT_OWN_CHECKS) compact-same-as-tall compact-clock-report compact-g1-path \
		$(LOW_POWER_OWN_CHECKS) low-power-check-gates low-power-compare-lef low-power-compare-lef-fault low-power-mutants \
		low-power-mutants-fault low-power-equivalence low-power-equivalence-faults low-power-clock-report low-power-g1-path \
		low-power-mutant-proofs low-power-breakdowns

# releases 1.0 to 1.8 as built from the commits that runs/release_sums.txt names
check-release-sums:
	python3 scripts/release_sums.py --check runs/release_sums.txt build

.PHONY: check-release-sums cts route eco final gds check-vt-mix check-utilization check-m7-reservation layout-picture signoff-full signoff-runs signoff

# scan shift through every chain, and control outputs after reset from an all-X start
SIMCHECKS ?= build/simchecks
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(CELL_MODEL_DIR)/empty.v
MEMORY_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
SIM_NETLIST ?= $(firstword $(shell ls -t $(FLOW)/6_final.v $(FLOW)/3_place.v 2>/dev/null) $(FLOW)/3_place.v)
RESET_RTL ?= $(RTL)

# The kit's cell models come in RVT only, so a netlist is simulated from a
# copy that names each LVT and SLVT cell by its RVT twin of the same function.
netlist_copy = { test -f $(1) || { echo "$(1) not found"; false; }; } \
	&& sed -E 's/^(\s*\w+_ASAP7_75t_)(L|SL)(\s)/\1R\3/' $(1) > $(2)

# one run: top, include folders, sources, log, the testbench's PASS line
sim_check = { rm -f $(4); \
	{ $(call sim_run,$(1),$(2),$(3) $(MEMORY_MODELS),$(CELL_MODELS),$(4)) && grep -q '^$(5)' $(4); }; \
	status=$$?; tail -n 20 $(4); [ $$status -eq 0 ]; }

scan-sim:
	@mkdir -p $(SIMCHECKS)/scan
	@echo "netlist $(SIM_NETLIST)"
	@python3 tests/scan/scan_chains.py $(SIM_NETLIST) --include $(SIMCHECKS)/scan/chains.svh \
		&& $(call netlist_copy,$(SIM_NETLIST),$(SIMCHECKS)/scan/netlist.v) \
		&& $(call sim_check,scan_shift_tb,$(SIMCHECKS)/scan,tests/scan/scan_shift_tb.sv $(SIMCHECKS)/scan/netlist.v,$(SIMCHECKS)/scan/shift.log,scan shift: PASS) \
		&& echo "scan-sim: PASS" || { echo "scan-sim: FAIL"; exit 1; }

reset-sim:
	@mkdir -p $(SIMCHECKS)/reset
	@failed=""; \
	echo "rtl"; \
	$(call sim_check,reset_x_tb,,tests/reset/reset_x_tb.sv $(RESET_RTL),$(SIMCHECKS)/reset/rtl.log,reset from X: PASS) \
		|| failed="$$failed rtl"; \
	echo "netlist $(SIM_NETLIST)"; \
	{ $(call netlist_copy,$(SIM_NETLIST),$(SIMCHECKS)/reset/netlist.v) \
		&& $(call sim_check,reset_x_tb,,tests/reset/reset_x_tb.sv $(SIMCHECKS)/reset/netlist.v,$(SIMCHECKS)/reset/netlist.log,reset from X: PASS); } \
		|| failed="$$failed netlist"; \
	if [ -z "$$failed" ]; then echo "reset-sim: PASS"; else echo "reset-sim: FAIL ($${failed# })"; exit 1; fi

.PHONY: scan-sim reset-sim

# own checks on the databases as they stand, and the faults planted in them
# Each database named here is taken as it stands, and no stage before it
# reruns. A copy of the build can carry stage sums or file dates that would
# otherwise restart the flow and overwrite a damaged database.
AS_BUILT := $(FLOW)/2_1_floorplan.odb $(FLOW)/3_place.odb $(FLOW)/6_final.odb

as-built-%:
	@$(MAKE) --no-print-directory $(addprefix -o ,$(AS_BUILT)) $*

# a fault script damages one database in place
FAULT_DB ?= $(FLOW)/6_final.odb

fault-%: tests/faults/%.tcl
	@mkdir -p $(LOGS)
	$(call pnr_check,$<,$(FAULT_DB),$(LOGS)/fault_$*.log)
	@tail -n 1 $(LOGS)/fault_$*.log

# abstract LEF of the final layout, and its check against the final DEF
VIEWS := build/views
ABSTRACT_LEF := $(VIEWS)/attn_engine.lef
CHECK_LEF_LOG := $(LOGS)/check_abstract_lef.log

lef: $(ABSTRACT_LEF)

$(FLOW)/abstract_lef.sum: $(FLOW)/6_final.odb FORCE
	@$(SUM) $@ $< flow/abstract_lef.tcl flow/settings.tcl

$(ABSTRACT_LEF): $(FLOW)/abstract_lef.sum
	@mkdir -p $(LOGS)
	$(call pnr_check,flow/abstract_lef.tcl,$(FLOW)/6_final.odb,$(LOGS)/abstract_lef.log,ABSTRACT_LEF=$@)
	@tail -n 1 $(LOGS)/abstract_lef.log

# The check has no prerequisites, so it judges the LEF and the DEF as they
# stand and never rebuilds either of them first.
check-lef:
	@mkdir -p $(LOGS)
	@ABSTRACT_LEF=$(ABSTRACT_LEF) CHECK_DEF=$(FLOW)/6_final.def openroad -no_splash -exit scripts/check_abstract_lef.tcl \
		> $(CHECK_LEF_LOG) 2>&1; status=$$?; \
	grep -v '^\[INFO' $(CHECK_LEF_LOG) | tail -n 12; \
	if [ $$status -eq 0 ] && tail -n 1 $(CHECK_LEF_LOG) | grep -q '^check_abstract_lef: PASS$$'; then exit 0; fi; \
	tail -n 1 $(CHECK_LEF_LOG) | grep -q '^check_abstract_lef: FAIL' \
		|| echo "check_abstract_lef: FAIL (no verdict, exit status $$status, see $(CHECK_LEF_LOG))"; \
	exit 1

.PHONY: lef check-lef

# timing views: Liberty and SPEF by corner, SDC by mode
VIEWS ?= build/views
VIEW_WORK := $(VIEWS)/work
VIEW_CORNERS := ss tt ff
FINAL_DB := $(FLOW)/6_final.odb
LIBERTY_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/attn_engine_$(corner).lib $(VIEWS)/attn_engine_$(corner).spef)
SDC_VIEWS := $(VIEWS)/attn_engine_func.sdc $(VIEWS)/attn_engine_shift.sdc

# The models are written from the functional constraints without their input
# drivers. A timer may count the clock port's driver into every arc of a model,
# and the top then adds its own driver again.
MODEL_SDC := $(VIEW_WORK)/attn_engine_func_undriven.sdc

$(MODEL_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@! grep -n set_driving_cell $@ || { echo "$@: set_driving_cell left"; rm -f $@; exit 1; }

liberty: $(LIBERTY_VIEWS)
sdc-views: $(SDC_VIEWS)

$(VIEW_WORK)/liberty_%.sum: $(FINAL_DB) $(MODEL_SDC) FORCE
	@$(SUM) $@ $(FINAL_DB) $(MODEL_SDC) flow/timing_views.tcl flow/extraction.tcl flow/settings.tcl

$(VIEWS)/attn_engine_%.lib $(VIEWS)/attn_engine_%.spef: $(VIEW_WORK)/liberty_%.sum
	@mkdir -p $(LOGS)
	VIEW_CORNER=$* VIEWS_DIR=$(VIEWS) VIEW_SDC=$(MODEL_SDC) $(call pnr_run,flow/timing_views.tcl,$(LOGS)/timing_views_$*.log)
	@tail -n 1 $(LOGS)/timing_views_$*.log

# each mode at the slow corner, on its extracted layout
$(VIEW_WORK)/sdc_%.sum: $(FINAL_DB) $(VIEWS)/attn_engine_ss.spef constraints/attn_engine_%.sdc FORCE
	@$(SUM) $@ $(FINAL_DB) $(VIEWS)/attn_engine_ss.spef constraints/attn_engine_$*.sdc flow/timing_views.tcl flow/settings.tcl

$(VIEWS)/attn_engine_%.sdc: $(VIEW_WORK)/sdc_%.sum
	@mkdir -p $(LOGS)
	VIEW_CORNER=ss VIEW_MODE=$* VIEWS_DIR=$(VIEWS) $(call pnr_run,flow/timing_views.tcl,$(LOGS)/sdc_view_$*.log)
	@tail -n 1 $(LOGS)/sdc_view_$*.log

# each model in a top of its own against the block with its SPEF, at each
# corner, with the ports undriven as the model was written and with the drivers
$(VIEW_WORK)/check_timing_model.sum: $(FINAL_DB) $(LIBERTY_VIEWS) $(MODEL_SDC) FORCE
	@$(SUM) $@ $(FINAL_DB) $(LIBERTY_VIEWS) $(MODEL_SDC) $(FUNC_SDC) scripts/check_timing_model.tcl flow/settings.tcl

$(VIEW_WORK)/check_timing_model.pass: $(VIEW_WORK)/check_timing_model.sum
	@mkdir -p $(LOGS)
	@rm -f $@; failed=""; \
	for corner in $(VIEW_CORNERS); do \
		for sdc in $(MODEL_SDC) $(FUNC_SDC); do \
			log=$(LOGS)/check_timing_model_$${corner}_$$(basename $$sdc .sdc); \
			( $(call pnr_check,scripts/check_timing_model.tcl,$(FINAL_DB),$$log.block.log,CHECK_SIDE=block CHECK_CORNER=$$corner \
				CHECK_SDC=$$sdc CHECK_WORK=$(VIEW_WORK) CHECK_SPEF=$(VIEWS)/attn_engine_$$corner.spef) ) \
			&& ( $(call pnr_check,scripts/check_timing_model.tcl,$(FINAL_DB),$$log.model.log,CHECK_SIDE=model CHECK_CORNER=$$corner \
				CHECK_SDC=$$sdc CHECK_WORK=$(VIEW_WORK) CHECK_LIB=$(VIEWS)/attn_engine_$$corner.lib) ) \
			&& sed -n '/worst slack at each port/,$$p' $$log.model.log \
			|| failed="$$failed $$corner/$$(basename $$sdc .sdc)"; \
		done; \
	done; \
	if [ -z "$$failed" ]; then echo "check_timing_model: PASS" > $@; \
	else echo "check_timing_model: FAIL (at$$failed, see $(LOGS)/check_timing_model_*)"; exit 1; fi

check-timing-model: $(VIEW_WORK)/check_timing_model.pass
	@cat $<

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/liberty_$(corner).sum) $(VIEW_WORK)/sdc_func.sum $(VIEW_WORK)/sdc_shift.sum
.PHONY: liberty sdc-views check-timing-model

# Vt mix and leakage at TT before and after the Vt recovery
VT_REPORT := $(VIEWS)/attn_engine_vt_leakage.rpt

$(VIEW_WORK)/vt_before.sum: $(FLOW)/6_1_eco.odb FORCE
	@$(SUM) $@ $< $(FLOW)/6_1_eco.spef flow/vt_leakage.tcl flow/settings.tcl $(FUNC_SDC)

$(VIEW_WORK)/vt_after.sum: $(FLOW)/6_final.odb FORCE
	@$(SUM) $@ $< $(FLOW)/6_final.spef flow/vt_leakage.tcl flow/settings.tcl $(FUNC_SDC)

$(VIEW_WORK)/vt_before.txt: $(VIEW_WORK)/vt_before.sum
	$(call pnr_check,flow/vt_leakage.tcl,$(FLOW)/6_1_eco.odb,$(LOGS)/vt_leakage_before.log,CHECK_SPEF=$(FLOW)/6_1_eco.spef REPORT_FILE=$@)

$(VIEW_WORK)/vt_after.txt: $(VIEW_WORK)/vt_after.sum
	$(call pnr_check,flow/vt_leakage.tcl,$(FLOW)/6_final.odb,$(LOGS)/vt_leakage_after.log,CHECK_SPEF=$(FLOW)/6_final.spef REPORT_FILE=$@)

$(VT_REPORT): $(VIEW_WORK)/vt_before.txt $(VIEW_WORK)/vt_after.txt $(FLOW)/6_final.odb flow/vt_report.tcl
	tclsh flow/vt_report.tcl $(VIEW_WORK)/vt_before.txt $(VIEW_WORK)/vt_after.txt \
		$(FLOW)/6_2_vt_recovery.txt $(FLOW)/6_2_vt_recovery.tsv $@

vt-report: $(VT_REPORT)
	@sed -n '1,/^Candidates/p' $<

.PHONY: vt-report

# every hand-off view of the final layout; a copy follows the content of the
# file it copies, through a sum, since a release's views are made with its
# final layout taken as it stands (-o), which no date can then renew
$(VIEW_WORK)/copy_%.sum: $(FLOW)/6_final.% FORCE
	@$(SUM) $@ $<

$(VIEWS)/attn_engine.gds: $(FLOW)/6_final.gds $(VIEW_WORK)/copy_gds.sum
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/attn_engine.v: $(FLOW)/6_final.v $(VIEW_WORK)/copy_v.sum
	@mkdir -p $(@D)
	cp $< $@

.SECONDARY: $(VIEW_WORK)/copy_gds.sum $(VIEW_WORK)/copy_v.sum

HANDOFF_VIEWS := $(VIEWS)/attn_engine.gds $(ABSTRACT_LEF) $(LIBERTY_VIEWS) $(VIEWS)/attn_engine.v $(SDC_VIEWS) $(VT_REPORT)

# release 1.0's views, then those of releases 1.1 (eco-views), 1.2
# (leakage-views), 1.3 (grade-views), 1.4 (spares-views), 1.5 (status-views)
# 1.6 (tall-views), 1.7 (compact-views) and 1.8 (low-power-views), except
# inside their own make, which builds their views in release 1.0's targets
views: $(HANDOFF_VIEWS) $(if $(ECO_NESTED),,eco-views leakage-views grade-views spares-views status-views tall-views \
	compact-views low-power-views)
	@ls -l $(HANDOFF_VIEWS)

.PHONY: views

# tables of the integration notes, read from the final layout
INTEGRATION_DEF ?= $(FLOW)/6_final.def
INTEGRATION_NETLIST ?= $(FLOW)/6_final.v
INTEGRATION_TABLES ?= doc/integration_tables.rst

# No prerequisites, so the tables come from the layout as it stands and the
# flow never reruns first. The script fails on a missing or unreadable input.
integration-tables:
	python3 scripts/integration_tables.py $(INTEGRATION_DEF) $(INTEGRATION_NETLIST) --output $(INTEGRATION_TABLES)

.PHONY: integration-tables
include eco/irq_error/eco.mk
include eco/leakage/eco.mk
include grade/1200mhz/grade.mk
include grade/spares/spares.mk
include eco/error_status/eco.mk
include derivative/tall/tall.mk
include derivative/compact/compact.mk
include derivative/low_power/rtl.mk
include derivative/low_power/low_power.mk
include derivative/low_power/equiv.mk
include derivative/low_power/census.mk
