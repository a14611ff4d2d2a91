# release 1.4: the 1.2 GHz grade with spare cells and a metal-programmable
# revision, from release 1.1's RTL and release 1.4's own patch

SPARES_SOURCE := grade/spares
SPARES := build/grade/spares
SPARES_FLOW := $(SPARES)/flow
SPARES_LOGS := $(SPARES_FLOW)/logs
SPARES_VIEWS := $(SPARES)/views
SPARES_SDC := constraints/attn_engine_1200mhz_func.sdc
SPARES_SETTINGS := grade/1200mhz/settings.tcl $(SPARES_SOURCE)/settings.tcl
SPARES_CONFIG := signoff/attn_engine_spares.toml
SPARES_PATCHES := eco/irq_error/rtl.patch $(SPARES_SOURCE)/rtl.patch
SPARES_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SPARES_SOURCE)/design.json)

.PHONY: spares-patch spares-synth spares-place spares-ci-flow

# Synthesis, floorplan, placement and the clock tree come from release 1.0's
# rules on release 1.4's folder, with the spare stage before placement.
SPARES_MAKE_VARS := ECO_NESTED=1 GRADE_NESTED=1 FLOW=$(SPARES_FLOW) DESIGN_JSON=$(SPARES)/synth_design.json \
	FUNC_SDC=$(SPARES_SDC) FLOW_SETTINGS="$(SPARES_SETTINGS)" SIGNOFF_CONFIG=$(SPARES_CONFIG) \
	EARLY_OUT=build/signoff_early_spares PIN_LIST=grade/1200mhz/pins.txt PLACE_START=2_6_spares VIEWS=$(SPARES_VIEWS) \
	SIMCHECKS=$(SPARES)/simchecks RESET_RTL="$(SPARES_RTL)"
SPARES_MAKE := $(MAKE) --no-print-directory $(SPARES_MAKE_VARS)

ifeq ($(GRADE_NESTED),)

# release 1.1's RTL on a copy, with release 1.4's patch after it
$(SPARES)/patch.sum: $(SPARES_PATCHES) $(RTL) FORCE
	@mkdir -p $(@D)
	@$(SUM) $@ $(SPARES_PATCHES) $(RTL)

$(SPARES)/patched: $(SPARES)/patch.sum
	rm -rf $(SPARES)/rtl $@
	cp -r rtl $(SPARES)/
	for patch in $(SPARES_PATCHES); do patch -p1 -s -d $(SPARES) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(SPARES_RTL): $(SPARES)/patched

$(SPARES)/synth_design.json: $(SPARES_SOURCE)/design.json $(SPARES)/patched
	sed 's#"$(SPARES)/#"#' $< > $@

spares-patch: $(SPARES)/patched $(SPARES)/synth_design.json


spares-synth: spares-patch
	$(SPARES_MAKE) synth

spares-place: spares-patch
	$(SPARES_MAKE) place

# release 1.4's flow through placement, with its checks, in CI
spares-ci-flow: spares-patch
	$(SPARES_MAKE) ci-flow

# one layout session: script, log, then the session's variables
spares_session = env RESULTS_DIR=$(SPARES_FLOW) FLOW_SETTINGS="$(SPARES_SETTINGS)" $(3) $(pnr_script) $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }

SPARES_COMMON := flow/settings.tcl flow/corners.tcl $(SPARES_SETTINGS) $(SPARES_SDC)

# the tree at SS, then hold at FF, then setup and hold at SS, each corner's
# views alone in its session
$(SPARES_FLOW)/4_cts.odb: spares-patch FORCE
	$(SPARES_MAKE) cts

$(SPARES_FLOW)/4_2_hold_ff.sum: $(SPARES_FLOW)/4_cts.odb FORCE
	@$(SUM) $@ $< flow/corner_repair.tcl $(SPARES_COMMON)

$(SPARES_FLOW)/4_2_hold_ff.odb: $(SPARES_FLOW)/4_2_hold_ff.sum
	$(call spares_session,flow/corner_repair.tcl,$(SPARES_LOGS)/4_2_hold_ff.log,STAGE_CORNER=ff STAGE_IN=4_cts STAGE_OUT=4_2_hold_ff)

$(SPARES_FLOW)/4_3_repair_ss.sum: $(SPARES_FLOW)/4_2_hold_ff.odb FORCE
	@$(SUM) $@ $< flow/corner_repair.tcl $(SPARES_COMMON)

$(SPARES_FLOW)/4_3_repair_ss.odb: $(SPARES_FLOW)/4_3_repair_ss.sum
	$(call spares_session,flow/corner_repair.tcl,$(SPARES_LOGS)/4_3_repair_ss.log,STAGE_CORNER=ss STAGE_IN=4_2_hold_ff STAGE_OUT=4_3_repair_ss)

$(SPARES_FLOW)/5_route.sum: $(SPARES_FLOW)/4_3_repair_ss.odb FORCE
	@$(SUM) $@ $< flow/route.tcl flow/liberty.tcl $(SPARES_COMMON)

$(SPARES_FLOW)/5_route.odb $(SPARES_FLOW)/5_route.def &: $(SPARES_FLOW)/5_route.sum
	$(call spares_session,flow/route.tcl,$(SPARES_LOGS)/5_route.log,STAGE_CORNER=ss STAGE_IN=4_3_repair_ss)

# post-route repair, FF, SS, FF and SS again, as for release 1.3
SPARES_ECO_INPUTS := flow/eco_timing.tcl flow/extraction.tcl $(SPARES_COMMON)

define spares_eco
$$(SPARES_FLOW)/$(1).sum: $$(SPARES_FLOW)/$(2).odb FORCE
	@$$(SUM) $$@ $$< $$(SPARES_ECO_INPUTS)

$$(SPARES_FLOW)/$(1).odb $$(SPARES_FLOW)/$(1).spef &: $$(SPARES_FLOW)/$(1).sum
	$$(call spares_session,flow/eco_timing.tcl,$$(SPARES_LOGS)/$(1).log,STAGE_CORNER=$(3) STAGE_IN=$(2) STAGE_OUT=$(1))
	@grep -E '^(routed|repair|repaired):' $$(SPARES_LOGS)/$(1).log
endef

$(eval $(call spares_eco,6_1_eco_ff,5_route,ff))
$(eval $(call spares_eco,6_1_eco_ss,6_1_eco_ff,ss))
$(eval $(call spares_eco,6_1_eco_ff2,6_1_eco_ss,ff))
$(eval $(call spares_eco,6_1_eco,6_1_eco_ff2,ss))

spares-cts: $(SPARES_FLOW)/4_cts.odb
spares-route: $(SPARES_FLOW)/5_route.odb
spares-eco: $(SPARES_FLOW)/6_1_eco.odb

# Vt recovery by release 1.2's leakage stage, which leaves don't-touch cells
# as they are
SPARES_RECOVERY_INPUTS := $(SPARES_FLOW)/6_1_eco.odb $(SPARES_FLOW)/6_1_eco.spef $(LEAK_SCRIPTS) $(SPARES_COMMON) \
	constraints/attn_engine_shift.sdc

$(SPARES_FLOW)/6_final.sum: $(SPARES_RECOVERY_INPUTS) FORCE
	@$(SUM) $@ $(SPARES_RECOVERY_INPUTS)

$(SPARES_FLOW)/6_final.odb $(SPARES_FLOW)/6_final.def $(SPARES_FLOW)/6_final.v $(SPARES_FLOW)/6_final.spef &: $(SPARES_FLOW)/6_final.sum
	env FLOW_SETTINGS="$(SPARES_SETTINGS)" RUN_SESSION="$(pnr_script)" START_DB=$(SPARES_FLOW)/6_1_eco.odb \
		START_SPEF=$(SPARES_FLOW)/6_1_eco.spef RESULTS_DIR=$(SPARES_FLOW) LIB_DIR=$(PLATFORM)/lib/NLDM \
		START_LABEL="release 1.4 before recovery" FINAL_LABEL="release 1.4" $(LEAK_SOURCE)/stage.sh
	@cat $(SPARES_FLOW)/6_leakage_report.txt

spares-final: $(SPARES_FLOW)/6_final.odb

$(SPARES_FLOW)/6_gds.sum: $(SPARES_FLOW)/6_final.def FORCE
	@$(SUM) $@ $< flow/stream_gds.py

$(SPARES_FLOW)/6_final.gds: $(SPARES_FLOW)/6_gds.sum
	$(PYTHON_EXE) flow/stream_gds.py --tech $(PLATFORM)/KLayout/asap7.lyt --top attn_engine --allow-empty 'fakeram_.*' \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)) $(SPARES_FLOW)/6_final.def $@ \
		> $(SPARES_LOGS)/6_gds.log 2>&1 || { tail -30 $(SPARES_LOGS)/6_gds.log; exit 1; }

spares-gds: $(SPARES_FLOW)/6_final.gds

.PHONY: spares-cts spares-route spares-eco spares-final spares-gds

# worst setup slack at SS by unit, and every endpoint that m_axis_tready
# reaches, on the placement and on the final layout
$(SPARES_FLOW)/3_place_unit_slack.txt: $(SPARES_FLOW)/3_place.odb flow/unit_slack.tcl
	$(call spares_session,flow/unit_slack.tcl,$@,STAGE_CORNER=ss CHECK_DB=$< CHECK_PORTS=$(GRADE_SLACK_PORTS))

$(SPARES_FLOW)/6_final_unit_slack.txt: $(SPARES_FLOW)/6_final.odb $(SPARES_FLOW)/6_final.spef flow/unit_slack.tcl
	$(call spares_session,flow/unit_slack.tcl,$@,STAGE_CORNER=ss CHECK_DB=$< CHECK_SPEF=$(SPARES_FLOW)/6_final.spef \
		CHECK_PROPAGATED=1 CHECK_PORTS=$(GRADE_SLACK_PORTS))

spares-unit-slack: $(SPARES_FLOW)/3_place_unit_slack.txt $(SPARES_FLOW)/6_final_unit_slack.txt
	@grep -h '^unit slack:' $^
	@grep -h '^port slack:' $^ | grep -v '^port slack: [a-z_]* *[0-9.-]* ' || true

.PHONY: spares-unit-slack

# hand-written mutants of release 1.4's change, each of which the testbench
# must fail, and the check's planted fault, a mutant that changes only a comment
SPARES_MUTANT_CHECK = python3 scripts/eco_mutants.py --design $(SPARES_SOURCE)/design.json --copy $(SPARES) \
	--simulator "$(BENCH_SIM)" --memory-models $(MEMORY_MODELS) --cell-models $(CELL_MODELS) \
	--first +test=registers --first +test=irq_error

spares-mutants: $(SPARES)/patched eco-patch
	@mkdir -p $(SPARES_LOGS)
	@$(SPARES_MUTANT_CHECK) --mutants tests/cases/spares_mutants.ini --work $(SPARES)/mutants \
		> $(SPARES_LOGS)/spares_mutants.log 2>&1; status=$$?; cat $(SPARES_LOGS)/spares_mutants.log; exit $$status

spares-mutants-fault: $(SPARES)/patched eco-patch
	@mkdir -p $(SPARES_LOGS)
	@$(SPARES_MUTANT_CHECK) --mutants tests/faults/spares_mutants_null.ini --work $(SPARES)/mutants_fault \
		> $(SPARES_LOGS)/spares_mutants_fault.log 2>&1; status=$$?; tail -n 3 $(SPARES_LOGS)/spares_mutants_fault.log; \
		if [ $$status -ne 0 ] && grep -q '^comment_only: SURVIVED' $(SPARES_LOGS)/spares_mutants_fault.log; \
		then echo "spares-mutants-fault: the planted fault was caught"; \
		else echo "spares-mutants-fault: the check passed its planted fault"; exit 1; fi

# sign-off's function checks on release 1.4's RTL, in CI
spares-signoff-ci: spares-patch
	signoff run $(SPARES_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci_spares -j $(NUM_CORES)

.PHONY: spares-mutants spares-mutants-fault spares-signoff-ci

# Views and own checks of release 1.4 come from the targets of release 1.0,
# run on its folders with its RTL, constraints and settings. The databases are
# taken as they stand, so that no stage runs there.
SPARES_VT_REPORT := $(SPARES_VIEWS)/attn_engine_vt_leakage.rpt
SPARES_BUILT := $(addprefix $(SPARES_FLOW)/6_final.,odb def v spef gds) \
	$(addprefix $(SPARES_FLOW)/,2_1_floorplan.odb 3_place.odb 6_1_eco.odb) $(SPARES_VT_REPORT)
SPARES_VIEW_MAKE := $(SPARES_MAKE) VT_REPORT=$(SPARES_VT_REPORT) SIM_NETLIST=$(SPARES_FLOW)/6_final.v \
	FLOORPLAN_DB=$(SPARES_FLOW)/2_1_floorplan.odb PLACE_DB=$(SPARES_FLOW)/6_final.odb $(addprefix -o ,$(SPARES_BUILT))

# Vt mix, leakage and the spares' share at TT, before and after the recovery,
# beside release 1.3's
$(SPARES_VIEWS)/work/vt_%.sum: $(SPARES_FLOW)/%.odb FORCE
	@mkdir -p $(@D)
	@$(SUM) $@ $< $(SPARES_FLOW)/$*.spef flow/vt_leakage.tcl $(SPARES_COMMON)

$(SPARES_VIEWS)/work/vt_%.txt: $(SPARES_VIEWS)/work/vt_%.sum
	$(call spares_session,flow/vt_leakage.tcl,$(SPARES_LOGS)/vt_leakage_$*.log,CHECK_DB=$(SPARES_FLOW)/$*.odb \
		CHECK_SPEF=$(SPARES_FLOW)/$*.spef REPORT_FILE=$@)

$(SPARES_VT_REPORT): $(SPARES_VIEWS)/work/vt_6_1_eco.txt $(SPARES_VIEWS)/work/vt_6_final.txt $(GRADE_VIEWS)/work/vt_6_final.txt
	{ echo "Vt mix and leakage of attn_engine release 1.4, the 1.2 GHz grade with spare cells, at TT with the SRAMs' typical views"; echo; \
	  echo "Release 1.4 before the Vt recovery, timing closed with LVT, RVT and SLVT"; echo; cat $(SPARES_VIEWS)/work/vt_6_1_eco.txt; echo; \
	  echo "Release 1.4 after the Vt recovery, the final layout"; echo; cat $(SPARES_VIEWS)/work/vt_6_final.txt; echo; \
	  echo "Release 1.3, for comparison"; echo; cat $(GRADE_VIEWS)/work/vt_6_final.txt; echo; \
	  cat $(SPARES_FLOW)/6_leakage_report.txt; } > $@
	@echo "vt report: $@"

spares-vt-report: $(SPARES_VT_REPORT)
	@sed -n '1,/^Release 1.3, for/p' $<

# release 1.4's views, its LEF against release 1.3's, and its Liberty's changes
spares-views: $(SPARES_FLOW)/6_final.gds $(SPARES_VT_REPORT) grade-views
	$(SPARES_VIEW_MAKE) views
	@$(MAKE) --no-print-directory spares-compare-lef
	@for corner in $(VIEW_CORNERS); do echo "Liberty at $$corner, release 1.3 against release 1.4"; \
		python3 scripts/liberty_changes.py $(GRADE_VIEWS)/attn_engine_$$corner.lib $(SPARES_VIEWS)/attn_engine_$$corner.lib || exit 1; done

# The LEF comparison has no prerequisites, so it judges both views as they stand.
spares-compare-lef:
	python3 scripts/compare_lef.py $(GRADE_VIEWS)/attn_engine.lef $(SPARES_VIEWS)/attn_engine.lef

SPARES_OWN_CHECKS := $(addprefix spares-,$(OWN_CHECKS) check-spares check-revision)

$(SPARES_OWN_CHECKS): spares-%:
	$(SPARES_VIEW_MAKE) $*

spares-signoff-full: spares-views
	signoff run $(SPARES_CONFIG) $(SIGNOFF_ARGS) --out build/signoff_full_spares -j 4 \
		> $(SPARES_LOGS)/signoff_full.log 2>&1; status=$$?; tail -n 40 $(SPARES_LOGS)/signoff_full.log; exit $$status

.PHONY: spares-vt-report spares-views spares-compare-lef spares-signoff-full $(SPARES_OWN_CHECKS)

# release 1.4's final layout with its spare clusters and revision pairs marked
doc/figures/layout_spares.png: $(SPARES_FLOW)/6_final.def flow/spare_picture.tcl
	@mkdir -p doc/figures $(SPARES_LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE=$(abspath $@) RESULTS_DIR=$(SPARES_FLOW) FLOW_SETTINGS="$(SPARES_SETTINGS)" \
		openroad -gui -no_splash flow/spare_picture.tcl > $(SPARES_LOGS)/spare_picture.log 2>&1 \
		|| { tail -20 $(SPARES_LOGS)/spare_picture.log; exit 1; }
	@grep '^spare_picture:' $(SPARES_LOGS)/spare_picture.log
	@test -s $@ || { echo "spare_picture: no image written"; exit 1; }

spares-pictures: doc/figures/layout_spares.png

.PHONY: spares-pictures

# The spare map of the integration notes, from the final layout as it stands.
spares-map:
	python3 scripts/spare_map.py $(SPARES_FLOW)/6_final.def --output doc/spare_map.rst

.PHONY: spares-map

endif

# Spare clusters and the revision's tie pairs, on the final layout of the
# folder that make names; no prerequisites, so the layout is judged as it stands.
SPARES_USED ?= grade/spares/spares_used.txt
CHECK_REVISION ?= 2

check-spares:
	@mkdir -p $(LOGS)
	$(call pnr_check,scripts/check_spares.tcl,$(FLOW)/6_final.odb,$(LOGS)/check_spares.log,SPARES_USED=$(SPARES_USED))
	@sed -n '/^spares:/,$$p' $(LOGS)/check_spares.log

check-revision:
	@mkdir -p $(LOGS)
	$(call pnr_check,scripts/check_revision.tcl,$(FLOW)/6_final.odb,$(LOGS)/check_revision.log,CHECK_REVISION=$(CHECK_REVISION))
	@sed -n '/^revision/,$$p' $(LOGS)/check_revision.log

.PHONY: check-spares check-revision

ifeq ($(GRADE_NESTED),)

# The metal-only trial on a copy of the final database, recorded and not
# released: its RTL is release 1.4's with revision 3, synthesized for the
# equivalence check, and TRIAL=trial_unchanged runs the same script with no
# change, which its sign-off must fail.
TRIAL_NAME ?= trial
TRIAL := $(SPARES)/$(TRIAL_NAME)
TRIAL_RTL_DIR := $(SPARES)/trial
TRIAL_SOURCE := $(SPARES_SOURCE)/trial
TRIAL_PATCHES := $(SPARES_PATCHES) $(TRIAL_SOURCE)/revision3.patch
TRIAL_CHANGES := $(if $(filter trial,$(TRIAL_NAME)),1,0)
TRIAL_CONFIG := signoff/attn_engine_spares_trial.toml
TRIAL_CHECKS := lock,design,size,structure,frozen,equiv,rtl,routing,lvs,drc,goals

$(TRIAL_RTL_DIR)/patch.sum: $(TRIAL_PATCHES) $(RTL) FORCE
	@mkdir -p $(@D)
	@$(SUM) $@ $(TRIAL_PATCHES) $(RTL)

$(TRIAL_RTL_DIR)/patched: $(TRIAL_RTL_DIR)/patch.sum
	rm -rf $(TRIAL_RTL_DIR)/rtl $@
	cp -r rtl $(TRIAL_RTL_DIR)/
	for patch in $(TRIAL_PATCHES); do patch -p1 -s -d $(TRIAL_RTL_DIR) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(TRIAL_RTL_DIR)/synth_design.json: $(TRIAL_SOURCE)/design.json $(TRIAL_RTL_DIR)/patched
	sed 's#"$(TRIAL_RTL_DIR)/#"#' $< > $@

$(TRIAL_RTL_DIR)/synth.sum: $(TRIAL_RTL_DIR)/synth_design.json $(TRIAL_RTL_DIR)/patched $(SYNTH_SCRIPT) flow/settings.tcl \
		$(SPARES_SETTINGS) $(SPARES_SDC) FORCE
	@$(SUM) $@ $(TRIAL_RTL_DIR)/synth_design.json $(TRIAL_RTL_DIR)/rtl/*.sv $(SYNTH_SCRIPT) flow/settings.tcl $(SPARES_SETTINGS) $(SPARES_SDC)

$(TRIAL_RTL_DIR)/1_synth.v: $(TRIAL_RTL_DIR)/synth.sum
	@mkdir -p $(TRIAL_RTL_DIR)/logs
	rm -rf $(TRIAL_RTL_DIR)/1_synth.stages
	env FLOW_SETTINGS="$(SPARES_SETTINGS)" $(call synth_run,$(TRIAL_RTL_DIR)/synth_design.json,$(SPARES_SDC),$@,$(TRIAL_RTL_DIR)/1_synth.stages,$(TRIAL_RTL_DIR)/logs/1_synth.log)

$(TRIAL)/trial.sum: $(SPARES_FLOW)/6_final.odb $(SPARES_FLOW)/6_final.spef flow/metal_trial.tcl $(SPARES_COMMON) FORCE
	@mkdir -p $(@D)
	@echo "changes $(TRIAL_CHANGES)" > $(TRIAL)/trial.changes
	@$(SUM) $@ $(SPARES_FLOW)/6_final.odb $(SPARES_FLOW)/6_final.spef flow/metal_trial.tcl $(SPARES_COMMON) $(TRIAL)/trial.changes

$(TRIAL)/6_final.odb $(TRIAL)/6_final.def $(TRIAL)/6_final.v &: $(TRIAL)/trial.sum
	$(call spares_session,flow/metal_trial.tcl,$(TRIAL)/metal_trial.log,STAGE_CORNER=ss TRIAL_DB=$(SPARES_FLOW)/6_final.odb \
		TRIAL_SPEF=$(SPARES_FLOW)/6_final.spef TRIAL_OUT=$(TRIAL) TRIAL_CHANGES=$(TRIAL_CHANGES))
	@grep -E '^(revision bit|spare cluster|cfg_clk net|trial:)' $(TRIAL)/metal_trial.log

$(TRIAL)/6_final.gds: $(TRIAL)/6_final.def
	$(PYTHON_EXE) flow/stream_gds.py --tech $(PLATFORM)/KLayout/asap7.lyt --top attn_engine --allow-empty 'fakeram_.*' \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)) $< $@ \
		> $(TRIAL)/gds.log 2>&1 || { tail -30 $(TRIAL)/gds.log; exit 1; }

spares-trial: $(TRIAL)/6_final.gds $(TRIAL)/6_final.v $(TRIAL_RTL_DIR)/1_synth.v

# the trial's own checks: the revision that its ties give, and the M7 stripes
spares-trial-checks: spares-trial
	$(SPARES_MAKE) FLOW=$(TRIAL) LOGS=$(TRIAL)/logs CHECK_REVISION=3 check-revision
	$(SPARES_MAKE) FLOW=$(TRIAL) LOGS=$(TRIAL)/logs -o $(TRIAL)/6_final.odb check-m7-reservation

spares-trial-signoff: spares-trial
	signoff run $(TRIAL_CONFIG) -D trial=$(TRIAL_NAME) --only $(TRIAL_CHECKS) --out build/signoff_spares_$(TRIAL_NAME) -j 4 \
		> $(TRIAL)/signoff.log 2>&1; status=$$?; tail -n 30 $(TRIAL)/signoff.log; exit $$status

.PHONY: spares-trial spares-trial-checks spares-trial-signoff

endif
