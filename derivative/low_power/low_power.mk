# release 1.8: release 1.7's floorplan, pins, grid, spare clusters, regions and
# port buffer step on a synthesis of its own RTL, with steps of its own for
# the scan chains' order, the gated SRAM clocks and the input ports' hold aim

LOW_POWER_SDC := $(COMPACT_SDC)
LOW_POWER_SETTINGS := $(COMPACT_SETTINGS) $(LOW_POWER_SOURCE)/settings.tcl

LOW_POWER_MAKE_VARS := ECO_NESTED=1 GRADE_NESTED=1 FLOW=$(LOW_POWER_FLOW) DESIGN_JSON=$(LOW_POWER)/synth_design.json \
	FUNC_SDC=$(LOW_POWER_SDC) FLOW_SETTINGS="$(LOW_POWER_SETTINGS)" SIGNOFF_CONFIG=$(LOW_POWER_CONFIG) \
	EARLY_OUT=build/signoff_early_low_power PIN_LIST=$(COMPACT_SOURCE)/pins.txt PLACE_START=2_7_regions \
	VIEWS=$(LOW_POWER_VIEWS) SIMCHECKS=$(LOW_POWER)/simchecks RESET_RTL="$(LOW_POWER_RTL)" \
	PLACE_HOOK=derivative/tall/port_cells.tcl SPARES_USED=$(LOW_POWER_SOURCE)/spares_used.txt CHECK_REVISION=3 \
	CTS_SCRIPT=$(LOW_POWER_SOURCE)/cts.tcl SCAN_STITCH_SCRIPT=$(LOW_POWER_SOURCE)/scan_stitch.tcl
LOW_POWER_MAKE := $(MAKE) --no-print-directory $(LOW_POWER_MAKE_VARS)

# release 1.7's region stage, after release 1.4's spare stage
$(LOW_POWER_FLOW)/2_7_regions.sum: $(LOW_POWER_FLOW)/2_6_spares.odb FORCE
	@$(SUM) $@ $< $(COMPACT_SOURCE)/regions.tcl $(LAYOUT_COMMON)

$(LOW_POWER_FLOW)/2_7_regions.odb: $(LOW_POWER_FLOW)/2_7_regions.sum
	$(call pnr_run,$(COMPACT_SOURCE)/regions.tcl,$(LOW_POWER_LOGS)/2_7_regions.log)

ifeq ($(GRADE_NESTED),)

.PHONY: low-power-synth low-power-unit-areas low-power-check-gates low-power-floorplan low-power-place low-power-ci-flow

# synthesis of release 1.8's own RTL by release 1.0's rule
low-power-synth: low-power-patch
	$(LOW_POWER_MAKE) synth

# cells and area by unit and by the compact floorplan's column, release 1.8's
# synthesis beside release 1.7's
low-power-unit-areas: low-power-synth
	@for netlist in $(COMPACT_FLOW)/1_synth.v $(LOW_POWER_FLOW)/1_synth.v; do echo "$$netlist"; \
		python3 scripts/unit_areas.py $$netlist --plan compact \
			$(addprefix --lef ,$(filter-out $(PLATFORM)/lef/asap7_tech%,$(GDS_LEFS))) \
			--area "west column=3708" --area "centre column=4109" --area "east column=3708" || exit 1; done

# every clock gate of the RTL as a kit ICG with its test enable on scan_en,
# on the synthesized netlist (the floorplan's database) and the final layout
LOW_POWER_GATE_CHECK = $(call low_power_session,$(LOW_POWER_SOURCE)/check_gates.tcl,$(LOW_POWER_LOGS)/check_gates_$(1).log,\
	CHECK_DB=$(LOW_POWER_FLOW)/$(1).odb) && tail -n 1 $(LOW_POWER_LOGS)/check_gates_$(1).log

low-power-check-gates:
	@mkdir -p $(LOW_POWER_LOGS)
	@$(call LOW_POWER_GATE_CHECK,2_1_floorplan)
	@$(call LOW_POWER_GATE_CHECK,6_final)

low-power-floorplan: low-power-synth
	$(LOW_POWER_MAKE) floorplan

low-power-place: low-power-synth
	$(LOW_POWER_MAKE) place

# the derivative's synthesis and flow through placement, with its checks and
# the clock gates', in CI
low-power-ci-flow: low-power-synth
	$(LOW_POWER_MAKE) ci-flow
	@mkdir -p $(LOW_POWER_LOGS)
	@$(call LOW_POWER_GATE_CHECK,2_1_floorplan)
	@$(call LOW_POWER_GATE_CHECK,3_place)

# one layout session: script, log, then the session's variables
low_power_session = env RESULTS_DIR=$(LOW_POWER_FLOW) FLOW_SETTINGS="$(LOW_POWER_SETTINGS)" $(3) $(pnr_script) $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }

LOW_POWER_COMMON := flow/settings.tcl flow/corners.tcl $(LOW_POWER_SETTINGS) $(LOW_POWER_SDC)

# the tree at SS by release 1.8's own step, then hold at FF, then setup and
# hold at SS, each corner's views alone in its session
$(LOW_POWER_FLOW)/4_cts.odb: low-power-synth FORCE
	$(LOW_POWER_MAKE) cts

$(LOW_POWER_FLOW)/4_2_hold_ff.sum: $(LOW_POWER_FLOW)/4_cts.odb FORCE
	@$(SUM) $@ $< flow/corner_repair.tcl $(LOW_POWER_COMMON)

$(LOW_POWER_FLOW)/4_2_hold_ff.odb: $(LOW_POWER_FLOW)/4_2_hold_ff.sum
	$(call low_power_session,flow/corner_repair.tcl,$(LOW_POWER_LOGS)/4_2_hold_ff.log,STAGE_CORNER=ff STAGE_IN=4_cts STAGE_OUT=4_2_hold_ff)

$(LOW_POWER_FLOW)/4_3_repair_ss.sum: $(LOW_POWER_FLOW)/4_2_hold_ff.odb FORCE
	@$(SUM) $@ $< flow/corner_repair.tcl $(LOW_POWER_COMMON)

$(LOW_POWER_FLOW)/4_3_repair_ss.odb: $(LOW_POWER_FLOW)/4_3_repair_ss.sum
	$(call low_power_session,flow/corner_repair.tcl,$(LOW_POWER_LOGS)/4_3_repair_ss.log,STAGE_CORNER=ss STAGE_IN=4_2_hold_ff STAGE_OUT=4_3_repair_ss)

$(LOW_POWER_FLOW)/5_route.sum: $(LOW_POWER_FLOW)/4_3_repair_ss.odb FORCE
	@$(SUM) $@ $< flow/route.tcl flow/liberty.tcl $(LOW_POWER_COMMON)

$(LOW_POWER_FLOW)/5_route.odb $(LOW_POWER_FLOW)/5_route.def &: $(LOW_POWER_FLOW)/5_route.sum
	$(call low_power_session,flow/route.tcl,$(LOW_POWER_LOGS)/5_route.log,STAGE_CORNER=ss STAGE_IN=4_3_repair_ss)

# post-route repair, FF, SS, FF and SS again, as for release 1.7, by the
# release's own session with its input ports' hold aim
LOW_POWER_ECO_INPUTS := $(LOW_POWER_SOURCE)/eco_timing.tcl flow/extraction.tcl $(LOW_POWER_COMMON)

define low_power_eco
$$(LOW_POWER_FLOW)/$(1).sum: $$(LOW_POWER_FLOW)/$(2).odb FORCE
	@$$(SUM) $$@ $$< $$(LOW_POWER_ECO_INPUTS)

$$(LOW_POWER_FLOW)/$(1).odb $$(LOW_POWER_FLOW)/$(1).spef &: $$(LOW_POWER_FLOW)/$(1).sum
	$$(call low_power_session,$$(LOW_POWER_SOURCE)/eco_timing.tcl,$$(LOW_POWER_LOGS)/$(1).log,STAGE_CORNER=$(3) STAGE_IN=$(2) STAGE_OUT=$(1))
	@grep -E '^(routed|hold repair|repair|repaired):' $$(LOW_POWER_LOGS)/$(1).log
endef

$(eval $(call low_power_eco,6_1_eco_ff,5_route,ff))
$(eval $(call low_power_eco,6_1_eco_ss,6_1_eco_ff,ss))
$(eval $(call low_power_eco,6_1_eco_ff2,6_1_eco_ss,ff))
$(eval $(call low_power_eco,6_1_eco,6_1_eco_ff2,ss))

low-power-cts: $(LOW_POWER_FLOW)/4_cts.odb
low-power-route: $(LOW_POWER_FLOW)/5_route.odb
low-power-eco: $(LOW_POWER_FLOW)/6_1_eco.odb

# Vt recovery by release 1.2's leakage stage, which leaves don't-touch cells
# as they are
LOW_POWER_RECOVERY_INPUTS := $(LOW_POWER_FLOW)/6_1_eco.odb $(LOW_POWER_FLOW)/6_1_eco.spef $(LEAK_SCRIPTS) $(LOW_POWER_COMMON) \
	constraints/attn_engine_shift.sdc

$(LOW_POWER_FLOW)/6_final.sum: $(LOW_POWER_RECOVERY_INPUTS) FORCE
	@$(SUM) $@ $(LOW_POWER_RECOVERY_INPUTS)

$(LOW_POWER_FLOW)/6_final.odb $(LOW_POWER_FLOW)/6_final.def $(LOW_POWER_FLOW)/6_final.v $(LOW_POWER_FLOW)/6_final.spef &: \
		$(LOW_POWER_FLOW)/6_final.sum
	env FLOW_SETTINGS="$(LOW_POWER_SETTINGS)" RUN_SESSION="$(pnr_script)" START_DB=$(LOW_POWER_FLOW)/6_1_eco.odb \
		START_SPEF=$(LOW_POWER_FLOW)/6_1_eco.spef RESULTS_DIR=$(LOW_POWER_FLOW) LIB_DIR=$(PLATFORM)/lib/NLDM \
		START_LABEL="release 1.8 before recovery" FINAL_LABEL="release 1.8" $(LEAK_SOURCE)/stage.sh
	@cat $(LOW_POWER_FLOW)/6_leakage_report.txt

low-power-final: $(LOW_POWER_FLOW)/6_final.odb

$(LOW_POWER_FLOW)/6_gds.sum: $(LOW_POWER_FLOW)/6_final.def FORCE
	@$(SUM) $@ $< flow/stream_gds.py

$(LOW_POWER_FLOW)/6_final.gds: $(LOW_POWER_FLOW)/6_gds.sum
	$(PYTHON_EXE) flow/stream_gds.py --tech $(PLATFORM)/KLayout/asap7.lyt --top attn_engine --allow-empty 'fakeram_.*' \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)) $(LOW_POWER_FLOW)/6_final.def $@ \
		> $(LOW_POWER_LOGS)/6_gds.log 2>&1 || { tail -30 $(LOW_POWER_LOGS)/6_gds.log; exit 1; }

low-power-gds: $(LOW_POWER_FLOW)/6_final.gds

.PHONY: low-power-cts low-power-route low-power-eco low-power-final low-power-gds

# M6 over the macros and the band, as the global routes use it, as for release 1.7
$(LOW_POWER_FLOW)/5_1_guides.txt: $(LOW_POWER_FLOW)/5_1_global_route.odb flow/write_guides.tcl
	$(call low_power_session,flow/write_guides.tcl,$(LOW_POWER_LOGS)/5_1_guides.log,CHECK_DB=$< GUIDES_FILE=$@)

low-power-congestion: $(LOW_POWER_FLOW)/5_1_guides.txt scripts/guide_usage.py
	python3 scripts/guide_usage.py $< --layer M6 --pitch 0.064 --horizontal --die 187.92 119.07 --cell 4 \
		--box "macro row=2.16,33,185.76,116.9" --box "band=2.16,2.16,185.76,31.75" \
		--box "K group=2.16,33,57.6,116.9" --box "bank group=66.24,33,121.68,116.9" \
		--box "V group=130.32,33,185.76,116.9"

# the placed design, drawn by OpenROAD from its DEF
$(LOW_POWER_FLOW)/3_place.png: $(LOW_POWER_FLOW)/3_place.def flow/placement_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$(abspath $@) RESULTS_DIR=$(LOW_POWER_FLOW) openroad -no_splash -exit \
		flow/placement_picture.tcl > $(LOW_POWER_LOGS)/placement_picture.log 2>&1 \
		|| { tail -20 $(LOW_POWER_LOGS)/placement_picture.log; exit 1; }

low-power-placement-picture: $(LOW_POWER_FLOW)/3_place.png

.PHONY: low-power-congestion low-power-placement-picture

# worst setup slack at SS by unit, and every endpoint that m_axis_tready and
# s_axis_tvalid reach, on the placement and on the final layout
LOW_POWER_SLACK_PORTS := m_axis_tready s_axis_tvalid

$(LOW_POWER_FLOW)/3_place_unit_slack.txt: $(LOW_POWER_FLOW)/3_place.odb flow/unit_slack.tcl
	$(call low_power_session,flow/unit_slack.tcl,$@,STAGE_CORNER=ss CHECK_DB=$< CHECK_PORTS="$(LOW_POWER_SLACK_PORTS)")

$(LOW_POWER_FLOW)/6_final_unit_slack.txt: $(LOW_POWER_FLOW)/6_final.odb $(LOW_POWER_FLOW)/6_final.spef flow/unit_slack.tcl
	$(call low_power_session,flow/unit_slack.tcl,$@,STAGE_CORNER=ss CHECK_DB=$< CHECK_SPEF=$(LOW_POWER_FLOW)/6_final.spef \
		CHECK_PROPAGATED=1 CHECK_PORTS="$(LOW_POWER_SLACK_PORTS)")

low-power-unit-slack: $(LOW_POWER_FLOW)/3_place_unit_slack.txt $(LOW_POWER_FLOW)/6_final_unit_slack.txt
	@grep -h '^unit slack:' $^
	@grep -h '^port slack:' $^ | grep -v '^port slack: [a-z_]* *[0-9.-]* ' || true

# each clock gate's enable slack at SS by kind, its distance from its
# registers, and the clock arrival at gated and free-running registers and at
# the SRAMs; STAGE names the database, with its parasitics where it is routed
LOW_POWER_GATE_STAGE ?= 4_3_repair_ss

$(LOW_POWER_FLOW)/gates_%.txt: $(LOW_POWER_FLOW)/%.odb $(LOW_POWER_SOURCE)/gate_report.tcl FORCE
	$(call low_power_session,$(LOW_POWER_SOURCE)/gate_report.tcl,$(LOW_POWER_LOGS)/gate_report_$*_ss.log,\
		STAGE_CORNER=ss CHECK_DB=$< $(if $(wildcard $(LOW_POWER_FLOW)/$*.spef),CHECK_SPEF=$(LOW_POWER_FLOW)/$*.spef))
	$(call low_power_session,$(LOW_POWER_SOURCE)/gate_report.tcl,$(LOW_POWER_LOGS)/gate_report_$*_ff.log,\
		STAGE_CORNER=ff CHECK_DB=$< $(if $(wildcard $(LOW_POWER_FLOW)/$*.spef),CHECK_SPEF=$(LOW_POWER_FLOW)/$*.spef))
	grep -h '^gate' $(LOW_POWER_LOGS)/gate_report_$*_ss.log $(LOW_POWER_LOGS)/gate_report_$*_ff.log > $@

low-power-gate-report: $(LOW_POWER_FLOW)/gates_$(LOW_POWER_GATE_STAGE).txt
	@grep -v '^gate one ' $<

.PHONY: low-power-unit-slack low-power-gate-report

# Release 1.7's reports below are read as they stand, so that no stage of
# release 1.7 reruns here.

# the end-of-job path (design review G1) on release 1.8's final layout beside
# release 1.7's
$(LOW_POWER_FLOW)/6_final_g1_path.txt: $(LOW_POWER_FLOW)/6_final.odb $(LOW_POWER_FLOW)/6_final.spef flow/path_length.tcl
	$(call low_power_session,flow/path_length.tcl,$@,STAGE_CORNER=ss CHECK_DB=$< CHECK_SPEF=$(LOW_POWER_FLOW)/6_final.spef $(G1_PATH))

low-power-g1-path: $(LOW_POWER_FLOW)/6_final_g1_path.txt
	@grep -H '^path length:' $< $(COMPACT_FLOW)/6_final_g1_path.txt

# the worst setup path into each macro's inputs with its length
$(LOW_POWER_FLOW)/6_final_macro_paths.txt: $(LOW_POWER_FLOW)/6_final.odb $(LOW_POWER_FLOW)/6_final.spef flow/macro_paths.tcl
	$(call low_power_session,flow/macro_paths.tcl,$@,STAGE_CORNER=ss CHECK_DB=$< CHECK_SPEF=$(LOW_POWER_FLOW)/6_final.spef)

low-power-macro-paths: $(LOW_POWER_FLOW)/6_final_macro_paths.txt
	@grep -HE '^macro (path|clock):' $< $(COMPACT_FLOW)/6_final_macro_paths.txt

# skew and insertion delay of both clock trees on the final layout, each
# corner's views alone in its session, beside release 1.7's
$(LOW_POWER_FLOW)/6_final_clock_tree_%.txt: $(LOW_POWER_FLOW)/6_final.odb $(LOW_POWER_FLOW)/6_final.spef scripts/clock_tree_report.tcl \
		$(LOW_POWER_COMMON)
	$(call low_power_session,scripts/clock_tree_report.tcl,$(LOW_POWER_LOGS)/clock_tree_$*.log,STAGE_CORNER=$* CHECK_DB=$< \
		CHECK_SPEF=$(LOW_POWER_FLOW)/6_final.spef)
	grep '^clock' $(LOW_POWER_LOGS)/clock_tree_$*.log > $@

low-power-clock-report: $(foreach corner,ss ff,$(LOW_POWER_FLOW)/6_final_clock_tree_$(corner).txt)
	@grep -H '^clock' $^ $(foreach corner,ss ff,$(COMPACT_FLOW)/6_final_clock_tree_$(corner).txt) | grep -v ' pin '

.PHONY: low-power-g1-path low-power-macro-paths low-power-clock-report

# Views and own checks of release 1.8 come from the targets of release 1.0,
# run on its folders with its RTL, constraints and settings. The databases are
# taken as they stand, so that no stage runs there.
LOW_POWER_VT_REPORT := $(LOW_POWER_VIEWS)/attn_engine_vt_leakage.rpt
LOW_POWER_BUILT := $(addprefix $(LOW_POWER_FLOW)/6_final.,odb def v spef gds) \
	$(addprefix $(LOW_POWER_FLOW)/,2_1_floorplan.odb 3_place.odb 6_1_eco.odb) $(LOW_POWER_VT_REPORT)
LOW_POWER_VIEW_MAKE := $(LOW_POWER_MAKE) VT_REPORT=$(LOW_POWER_VT_REPORT) SIM_NETLIST=$(LOW_POWER_FLOW)/6_final.v \
	FLOORPLAN_DB=$(LOW_POWER_FLOW)/2_1_floorplan.odb PLACE_DB=$(LOW_POWER_FLOW)/6_final.odb $(addprefix -o ,$(LOW_POWER_BUILT))

# Vt mix and leakage at TT, before and after the recovery, beside release 1.7's
$(LOW_POWER_VIEWS)/work/vt_%.sum: $(LOW_POWER_FLOW)/%.odb FORCE
	@mkdir -p $(@D)
	@$(SUM) $@ $< $(LOW_POWER_FLOW)/$*.spef flow/vt_leakage.tcl $(LOW_POWER_COMMON)

$(LOW_POWER_VIEWS)/work/vt_%.txt: $(LOW_POWER_VIEWS)/work/vt_%.sum
	$(call low_power_session,flow/vt_leakage.tcl,$(LOW_POWER_LOGS)/vt_leakage_$*.log,CHECK_DB=$(LOW_POWER_FLOW)/$*.odb \
		CHECK_SPEF=$(LOW_POWER_FLOW)/$*.spef REPORT_FILE=$@)

$(LOW_POWER_VT_REPORT): $(LOW_POWER_VIEWS)/work/vt_6_1_eco.txt $(LOW_POWER_VIEWS)/work/vt_6_final.txt
	test -s $(COMPACT_VIEWS)/work/vt_6_final.txt
	{ echo "Vt mix and leakage of attn_engine release 1.8, clock gated, at TT with the SRAMs' typical views"; echo; \
	  echo "Release 1.8 before the Vt recovery, timing closed with LVT, RVT and SLVT"; echo; cat $(LOW_POWER_VIEWS)/work/vt_6_1_eco.txt; echo; \
	  echo "Release 1.8 after the Vt recovery, the final layout"; echo; cat $(LOW_POWER_VIEWS)/work/vt_6_final.txt; echo; \
	  echo "Release 1.7, for comparison"; echo; cat $(COMPACT_VIEWS)/work/vt_6_final.txt; echo; \
	  cat $(LOW_POWER_FLOW)/6_leakage_report.txt; } > $@
	@echo "vt report: $@"

low-power-vt-report: $(LOW_POWER_VT_REPORT)
	@sed -n '1,/^Release 1.7, for/p' $<

# release 1.8's views, its LEF against release 1.7's, and its Liberty's
# changes against release 1.7's
low-power-views: $(LOW_POWER_FLOW)/6_final.gds $(LOW_POWER_VT_REPORT)
	$(LOW_POWER_VIEW_MAKE) views
	@$(MAKE) --no-print-directory low-power-compare-lef
	@for corner in $(VIEW_CORNERS); do echo "Liberty at $$corner, release 1.7 against release 1.8"; \
		python3 scripts/liberty_changes.py $(COMPACT_VIEWS)/attn_engine_$$corner.lib $(LOW_POWER_VIEWS)/attn_engine_$$corner.lib \
		|| exit 1; done

# The chip takes release 1.8 in release 1.7's slot, so the outline, the pins
# and the M7 stripes of the two abstract LEFs must be equal. No prerequisites,
# so both views are judged as they stand. LEF_VIEW names another view, such as
# the planted fault's.
LOW_POWER_LEF_VIEW ?= $(LOW_POWER_VIEWS)/attn_engine.lef

low-power-compare-lef:
	python3 scripts/compare_lef.py $(COMPACT_VIEWS)/attn_engine.lef $(LOW_POWER_LEF_VIEW)

# the comparison's planted fault: release 1.8's LEF with one input stream pin
# moved by a track, in a copy, which the comparison must refuse
low-power-compare-lef-fault:
	@mkdir -p $(LOW_POWER_VIEWS)/work
	cp $(LOW_POWER_VIEWS)/attn_engine.lef $(LOW_POWER_VIEWS)/work/lef_pin_moved.lef
	tclsh tests/faults/lef_pin_moved.tcl $(LOW_POWER_VIEWS)/work/lef_pin_moved.lef
	@if $(MAKE) --no-print-directory low-power-compare-lef LOW_POWER_LEF_VIEW=$(LOW_POWER_VIEWS)/work/lef_pin_moved.lef; \
	then echo "low-power-compare-lef-fault: the comparison passed its planted fault"; exit 1; \
	else echo "low-power-compare-lef-fault: the planted fault was caught"; fi

LOW_POWER_OWN_CHECKS := $(addprefix low-power-,$(OWN_CHECKS) check-spares check-revision)

$(LOW_POWER_OWN_CHECKS): low-power-%:
	$(LOW_POWER_VIEW_MAKE) $*

low-power-signoff-full: low-power-views
	signoff run $(LOW_POWER_CONFIG) $(SIGNOFF_ARGS) --out build/signoff_full_low_power -j 4 \
		> $(LOW_POWER_LOGS)/signoff_full.log 2>&1; status=$$?; tail -n 40 $(LOW_POWER_LOGS)/signoff_full.log; exit $$status

.PHONY: low-power-vt-report low-power-views low-power-compare-lef low-power-compare-lef-fault low-power-signoff-full \
	$(LOW_POWER_OWN_CHECKS)

# the derivative's final layout with its macro groups, channels and spare
# clusters marked
doc/figures/layout_low_power.png: $(LOW_POWER_FLOW)/6_final.def flow/spare_picture.tcl
	@mkdir -p doc/figures $(LOW_POWER_LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE=$(abspath $@) RESULTS_DIR=$(LOW_POWER_FLOW) FLOW_SETTINGS="$(LOW_POWER_SETTINGS)" \
		openroad -gui -no_splash flow/spare_picture.tcl > $(LOW_POWER_LOGS)/spare_picture.log 2>&1 \
		|| { tail -20 $(LOW_POWER_LOGS)/spare_picture.log; exit 1; }
	@grep '^spare_picture:' $(LOW_POWER_LOGS)/spare_picture.log
	@test -s $@ || { echo "spare_picture: no image written"; exit 1; }

low-power-pictures: doc/figures/layout_low_power.png

# tables of the integration notes, from the final layout as it stands
low-power-integration-tables:
	$(MAKE) --no-print-directory integration-tables INTEGRATION_DEF=$(LOW_POWER_FLOW)/6_final.def \
		INTEGRATION_NETLIST=$(LOW_POWER_FLOW)/6_final.v INTEGRATION_TABLES=doc/integration_tables_low_power.rst
	sed -i 's/make integration-tables rewrites it/make low-power-integration-tables rewrites it/' doc/integration_tables_low_power.rst

.PHONY: low-power-pictures low-power-integration-tables

endif
