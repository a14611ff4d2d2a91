# the 1.2 GHz grade of the engine, release 1.3, from release 1.1's RTL

GRADE_SOURCE := grade/1200mhz
GRADE := build/grade/1200mhz
GRADE_FLOW := $(GRADE)/flow
GRADE_LOGS := $(GRADE_FLOW)/logs
GRADE_VIEWS := $(GRADE)/views
GRADE_SDC := constraints/attn_engine_1200mhz_func.sdc
GRADE_SETTINGS := $(GRADE_SOURCE)/settings.tcl
GRADE_CONFIG := signoff/attn_engine_1200mhz.toml
GRADE_PATCHES := eco/irq_error/rtl.patch $(wildcard $(GRADE_SOURCE)/rtl.patch)
GRADE_RTL := $(addprefix $(GRADE)/,$(RTL))

.PHONY: grade-patch grade-synth grade-place grade-ci-flow

# release 1.1's RTL on a copy, with a patch of the grade's own where one
# exists; release 1.3 has none, since its placed paths meet at 0.833 ns
$(GRADE)/patch.sum: $(GRADE_PATCHES) $(RTL) FORCE
	@mkdir -p $(@D)
	@$(SUM) $@ $(GRADE_PATCHES) $(RTL)

$(GRADE)/patched: $(GRADE)/patch.sum
	rm -rf $(GRADE)/rtl $@
	cp -r rtl $(GRADE)/
	for patch in $(GRADE_PATCHES); do patch -p1 -s -d $(GRADE) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(GRADE_RTL): $(GRADE)/patched

# a description whose paths start at the copy, for synthesis and equivalence
$(GRADE)/synth_design.json: $(GRADE_SOURCE)/design.json $(GRADE)/patched
	sed 's#"$(GRADE)/#"#' $< > $@

grade-patch: $(GRADE)/patched $(GRADE)/synth_design.json

# Synthesis, floorplan, placement and the clock tree come from release 1.0's
# rules, run on the grade's folder with its description, constraints and
# settings.
GRADE_MAKE_VARS := ECO_NESTED=1 GRADE_NESTED=1 FLOW=$(GRADE_FLOW) DESIGN_JSON=$(GRADE)/synth_design.json FUNC_SDC=$(GRADE_SDC) \
	FLOW_SETTINGS=$(GRADE_SETTINGS) SIGNOFF_CONFIG=$(GRADE_CONFIG) EARLY_OUT=build/signoff_early_1200mhz \
	PIN_LIST=$(GRADE_SOURCE)/pins.txt VIEWS=$(GRADE_VIEWS) SIMCHECKS=$(GRADE)/simchecks RESET_RTL="$(GRADE_RTL)"
GRADE_MAKE := $(MAKE) --no-print-directory $(GRADE_MAKE_VARS)

# The rules below are the grade's own, and stay out of the make that runs
# release 1.0's rules on the grade's folder.
ifeq ($(GRADE_NESTED),)

grade-synth: grade-patch
	$(GRADE_MAKE) synth

grade-place: grade-patch
	$(GRADE_MAKE) place

# the grade's flow through placement, with its checks, in CI
grade-ci-flow: grade-patch
	$(GRADE_MAKE) ci-flow

# Each stage below loads one corner's views in each session: the tree and its
# repair at SS, hold at FF, then setup and hold at SS again before routing.
grade-cts: $(GRADE_FLOW)/4_cts.odb

$(GRADE_FLOW)/4_cts.odb: grade-patch FORCE
	$(GRADE_MAKE) cts

# one layout session of the grade: script, log, then the session's variables
grade_session = env RESULTS_DIR=$(GRADE_FLOW) FLOW_SETTINGS=$(GRADE_SETTINGS) $(3) $(pnr_script) $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }

GRADE_COMMON := flow/settings.tcl flow/corners.tcl $(GRADE_SETTINGS) $(GRADE_SDC)

$(GRADE_FLOW)/4_2_hold_ff.sum: $(GRADE_FLOW)/4_cts.odb FORCE
	@$(SUM) $@ $< flow/corner_repair.tcl $(GRADE_COMMON)

$(GRADE_FLOW)/4_2_hold_ff.odb: $(GRADE_FLOW)/4_2_hold_ff.sum
	$(call grade_session,flow/corner_repair.tcl,$(GRADE_LOGS)/4_2_hold_ff.log,STAGE_CORNER=ff STAGE_IN=4_cts STAGE_OUT=4_2_hold_ff)
	@grep 'repair:' $(GRADE_LOGS)/4_2_hold_ff.log || true

$(GRADE_FLOW)/4_3_repair_ss.sum: $(GRADE_FLOW)/4_2_hold_ff.odb FORCE
	@$(SUM) $@ $< flow/corner_repair.tcl $(GRADE_COMMON)

$(GRADE_FLOW)/4_3_repair_ss.odb: $(GRADE_FLOW)/4_3_repair_ss.sum
	$(call grade_session,flow/corner_repair.tcl,$(GRADE_LOGS)/4_3_repair_ss.log,STAGE_CORNER=ss STAGE_IN=4_2_hold_ff STAGE_OUT=4_3_repair_ss)

# global and detailed routing, with repair on the global routes at SS
$(GRADE_FLOW)/5_route.sum: $(GRADE_FLOW)/4_3_repair_ss.odb FORCE
	@$(SUM) $@ $< flow/route.tcl flow/liberty.tcl $(GRADE_COMMON)

$(GRADE_FLOW)/5_route.odb $(GRADE_FLOW)/5_route.def &: $(GRADE_FLOW)/5_route.sum
	$(call grade_session,flow/route.tcl,$(GRADE_LOGS)/5_route.log,STAGE_CORNER=ss STAGE_IN=4_3_repair_ss)

# Post-route repair on the extracted layout, one corner a session: hold at FF,
# then setup and hold at SS, then each once more, since each session's repair
# may take from the slack that only the other corner sees.
GRADE_ECO_INPUTS := flow/eco_timing.tcl flow/extraction.tcl $(GRADE_COMMON)

# grade_eco: stage, its input stage, corner
define grade_eco
$$(GRADE_FLOW)/$(1).sum: $$(GRADE_FLOW)/$(2).odb FORCE
	@$$(SUM) $$@ $$< $$(GRADE_ECO_INPUTS)

$$(GRADE_FLOW)/$(1).odb $$(GRADE_FLOW)/$(1).spef &: $$(GRADE_FLOW)/$(1).sum
	$$(call grade_session,flow/eco_timing.tcl,$$(GRADE_LOGS)/$(1).log,STAGE_CORNER=$(3) STAGE_IN=$(2) STAGE_OUT=$(1))
	@grep -E '^(routed|repair|repaired):' $$(GRADE_LOGS)/$(1).log
endef

$(eval $(call grade_eco,6_1_eco_ff,5_route,ff))
$(eval $(call grade_eco,6_1_eco_ss,6_1_eco_ff,ss))
$(eval $(call grade_eco,6_1_eco_ff2,6_1_eco_ss,ff))
$(eval $(call grade_eco,6_1_eco,6_1_eco_ff2,ss))

grade-route: $(GRADE_FLOW)/5_route.odb
grade-eco: $(GRADE_FLOW)/6_1_eco.odb

.PHONY: grade-cts grade-route grade-eco

# Vt recovery by the leakage stage of release 1.2, one corner's views a
# session, to the final database, DEF, netlist and parasitics
GRADE_RECOVERY_INPUTS := $(GRADE_FLOW)/6_1_eco.odb $(GRADE_FLOW)/6_1_eco.spef $(LEAK_SCRIPTS) $(GRADE_COMMON) \
	constraints/attn_engine_shift.sdc

$(GRADE_FLOW)/6_final.sum: $(GRADE_RECOVERY_INPUTS) FORCE
	@$(SUM) $@ $(GRADE_RECOVERY_INPUTS)

$(GRADE_FLOW)/6_final.odb $(GRADE_FLOW)/6_final.def $(GRADE_FLOW)/6_final.v $(GRADE_FLOW)/6_final.spef &: $(GRADE_FLOW)/6_final.sum
	env FLOW_SETTINGS=$(GRADE_SETTINGS) RUN_SESSION="$(pnr_script)" START_DB=$(GRADE_FLOW)/6_1_eco.odb \
		START_SPEF=$(GRADE_FLOW)/6_1_eco.spef RESULTS_DIR=$(GRADE_FLOW) LIB_DIR=$(PLATFORM)/lib/NLDM \
		START_LABEL="release 1.3 before recovery" FINAL_LABEL="release 1.3" $(LEAK_SOURCE)/stage.sh
	@cat $(GRADE_FLOW)/6_leakage_report.txt

grade-final: $(GRADE_FLOW)/6_final.odb

$(GRADE_FLOW)/6_gds.sum: $(GRADE_FLOW)/6_final.def FORCE
	@$(SUM) $@ $< flow/stream_gds.py

$(GRADE_FLOW)/6_final.gds: $(GRADE_FLOW)/6_gds.sum
	$(PYTHON_EXE) flow/stream_gds.py --tech $(PLATFORM)/KLayout/asap7.lyt --top attn_engine --allow-empty 'fakeram_.*' \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)) $(GRADE_FLOW)/6_final.def $@ \
		> $(GRADE_LOGS)/6_gds.log 2>&1 || { tail -30 $(GRADE_LOGS)/6_gds.log; exit 1; }

grade-gds: $(GRADE_FLOW)/6_final.gds

.PHONY: grade-final grade-gds

# The rows that the stage's last FF session sampled, the five worst FF hold
# endpoints among them, timed again in a new session with the FF views alone
# and in the static timer alone.
GRADE_ROWS := $(GRADE_FLOW)/work/ff_rows_stage.tsv
GRADE_COMPARE := $(GRADE_FLOW)/6_grade_ff_compare.txt

$(GRADE_COMPARE): $(GRADE_FLOW)/6_final.odb $(LEAK_COMPARE_SCRIPTS)
	@mkdir -p $(GRADE_LOGS)
	$(call grade_session,$(LEAK_SOURCE)/ff_compare.tcl,$(GRADE_LOGS)/ff_compare_alone.log,STAGE_SESSION=alone STAGE_CORNER=ff \
		STAGE_DB=$(GRADE_FLOW)/6_final.odb STAGE_SPEF=$(GRADE_FLOW)/6_final.spef STAGE_ROWS=$(GRADE_ROWS) \
		STAGE_OUT=$(GRADE_FLOW)/work/ff_rows_alone.tsv)
	env FLOW_SETTINGS=$(GRADE_SETTINGS) STAGE_NETLIST=$(GRADE_FLOW)/6_final.v STAGE_SPEF=$(GRADE_FLOW)/6_final.spef \
		STAGE_ROWS=$(GRADE_ROWS) STAGE_OUT=$(GRADE_FLOW)/work/ff_rows_timer.tsv sta -no_init -no_splash -threads $(NUM_CORES) -exit \
		$(LEAK_SOURCE)/ff_alone.tcl > $(GRADE_LOGS)/ff_compare_timer.log 2>&1 || { tail -20 $(GRADE_LOGS)/ff_compare_timer.log; exit 1; }
	python3 $(LEAK_SOURCE)/ff_table.py --output $@ --session "flow, FF views alone" $(GRADE_ROWS) \
		--session "new session, FF views alone" $(GRADE_FLOW)/work/ff_rows_alone.tsv \
		--session "static timer, FF views alone" $(GRADE_FLOW)/work/ff_rows_timer.tsv

grade-ff-compare: $(GRADE_COMPARE)
	@cat $<

# Worst setup slack at SS by unit, and every endpoint that m_axis_tready
# reaches: on the placement with ideal clocks and estimated wires, and on the
# final layout with the tree and its parasitics.
GRADE_SLACK_PORTS := m_axis_tready

$(GRADE_FLOW)/3_place_unit_slack.txt: $(GRADE_FLOW)/3_place.odb flow/unit_slack.tcl
	$(call grade_session,flow/unit_slack.tcl,$@,STAGE_CORNER=ss CHECK_DB=$< CHECK_PORTS=$(GRADE_SLACK_PORTS))

$(GRADE_FLOW)/6_final_unit_slack.txt: $(GRADE_FLOW)/6_final.odb $(GRADE_FLOW)/6_final.spef flow/unit_slack.tcl
	$(call grade_session,flow/unit_slack.tcl,$@,STAGE_CORNER=ss CHECK_DB=$< CHECK_SPEF=$(GRADE_FLOW)/6_final.spef \
		CHECK_PROPAGATED=1 CHECK_PORTS=$(GRADE_SLACK_PORTS))

grade-unit-slack: $(GRADE_FLOW)/3_place_unit_slack.txt $(GRADE_FLOW)/6_final_unit_slack.txt
	@grep -h '^unit slack:' $^
	@grep -h '^port slack:' $^ | grep -v '^port slack: [a-z_]* *[0-9.-]* ' || true

.PHONY: grade-unit-slack

# Views and own checks of the grade come from the targets of release 1.0, run
# on its folders with its RTL, constraints and settings. The databases are
# taken as they stand, so that no stage runs there.
GRADE_VT_REPORT := $(GRADE_VIEWS)/attn_engine_vt_leakage.rpt
GRADE_BUILT := $(addprefix $(GRADE_FLOW)/6_final.,odb def v spef gds) $(addprefix $(GRADE_FLOW)/,2_1_floorplan.odb 3_place.odb 6_1_eco.odb) \
	$(GRADE_VT_REPORT)
GRADE_VIEW_MAKE := $(GRADE_MAKE) VT_REPORT=$(GRADE_VT_REPORT) SIM_NETLIST=$(GRADE_FLOW)/6_final.v \
	FLOORPLAN_DB=$(GRADE_FLOW)/2_1_floorplan.odb PLACE_DB=$(GRADE_FLOW)/6_final.odb $(addprefix -o ,$(GRADE_BUILT))

# Vt mix and leakage at TT before and after the recovery, beside release 1.2's
$(GRADE_VIEWS)/work/vt_%.sum: $(GRADE_FLOW)/%.odb FORCE
	@mkdir -p $(@D)
	@$(SUM) $@ $< $(GRADE_FLOW)/$*.spef flow/vt_leakage.tcl $(GRADE_COMMON)

$(GRADE_VIEWS)/work/vt_%.txt: $(GRADE_VIEWS)/work/vt_%.sum
	$(call grade_session,flow/vt_leakage.tcl,$(GRADE_LOGS)/vt_leakage_$*.log,CHECK_DB=$(GRADE_FLOW)/$*.odb \
		CHECK_SPEF=$(GRADE_FLOW)/$*.spef REPORT_FILE=$@)

$(GRADE_VT_REPORT): $(GRADE_VIEWS)/work/vt_6_1_eco.txt $(GRADE_VIEWS)/work/vt_6_final.txt $(LEAK_VIEWS)/work/vt_leakage.txt
	{ echo "Vt mix and leakage of attn_engine release 1.3, the 1.2 GHz grade, at TT with the SRAMs' typical views"; echo; \
	  echo "Release 1.3 before the Vt recovery, timing closed with LVT, RVT and SLVT"; echo; cat $(GRADE_VIEWS)/work/vt_6_1_eco.txt; echo; \
	  echo "Release 1.3 after the Vt recovery, the final layout"; echo; cat $(GRADE_VIEWS)/work/vt_6_final.txt; echo; \
	  echo "Release 1.2 at 1.06 GHz, for comparison"; echo; cat $(LEAK_VIEWS)/work/vt_leakage.txt; echo; \
	  cat $(GRADE_FLOW)/6_leakage_report.txt; } > $@
	@echo "vt report: $@"

grade-vt-report: $(GRADE_VT_REPORT)
	@sed -n '1,/^Release 1.2 at/p' $<

# the grade's views, its LEF against release 1.2's, and its Liberty's changes
grade-views: $(GRADE_FLOW)/6_final.gds $(GRADE_VT_REPORT) $(GRADE_COMPARE) leakage-views
	$(GRADE_VIEW_MAKE) views
	@cmp -s $(LEAK_VIEWS)/attn_engine.lef $(GRADE_VIEWS)/attn_engine.lef \
		&& echo "abstract LEF: release 1.3's equals release 1.2's" \
		|| { echo "abstract LEF: release 1.3's differs from release 1.2's"; diff $(LEAK_VIEWS)/attn_engine.lef $(GRADE_VIEWS)/attn_engine.lef | head -20; }
	@$(MAKE) --no-print-directory grade-compare-lef
	@for corner in $(VIEW_CORNERS); do echo "Liberty at $$corner, release 1.2 against release 1.3"; \
		python3 scripts/liberty_changes.py $(LEAK_VIEWS)/attn_engine_$$corner.lib $(GRADE_VIEWS)/attn_engine_$$corner.lib || exit 1; done

# The LEF comparison has no prerequisites, so it judges both views as they stand.
grade-compare-lef:
	python3 scripts/compare_lef.py $(LEAK_VIEWS)/attn_engine.lef $(GRADE_VIEWS)/attn_engine.lef

GRADE_OWN_CHECKS := $(addprefix grade-,$(OWN_CHECKS))

$(GRADE_OWN_CHECKS): grade-%:
	$(GRADE_VIEW_MAKE) $*

grade-signoff-full: grade-views
	signoff run $(GRADE_CONFIG) $(SIGNOFF_ARGS) --out build/signoff_full_1200mhz -j 4 \
		> $(GRADE_LOGS)/signoff_full.log 2>&1; status=$$?; tail -n 40 $(GRADE_LOGS)/signoff_full.log; exit $$status

.PHONY: grade-compare-lef grade-ff-compare grade-vt-report grade-views grade-signoff-full $(GRADE_OWN_CHECKS)

# the grade's final layout, and its cells coloured by Vt
doc/figures/layout_1200mhz.png: $(GRADE_FLOW)/6_final.def flow/layout_picture.tcl
	@mkdir -p doc/figures $(GRADE_LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE=$@ RESULTS_DIR=$(GRADE_FLOW) openroad -no_splash -exit flow/layout_picture.tcl \
		> $(GRADE_LOGS)/layout_picture.log 2>&1 || { tail -20 $(GRADE_LOGS)/layout_picture.log; exit 1; }
	@test -s $@ || { echo "layout_picture: no image written"; exit 1; }

doc/figures/vt_1200mhz.png: $(GRADE_FLOW)/6_final.def flow/vt_picture.tcl
	@mkdir -p doc/figures $(GRADE_LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE=$(abspath $@) RESULTS_DIR=$(GRADE_FLOW) \
		openroad -gui -no_splash flow/vt_picture.tcl > $(GRADE_LOGS)/vt_picture.log 2>&1 \
		|| { tail -20 $(GRADE_LOGS)/vt_picture.log; exit 1; }
	@grep '^vt_picture:' $(GRADE_LOGS)/vt_picture.log
	@test -s $@ || { echo "vt_picture: no image written"; exit 1; }

grade-pictures: doc/figures/layout_1200mhz.png doc/figures/vt_1200mhz.png

.PHONY: grade-pictures

endif
