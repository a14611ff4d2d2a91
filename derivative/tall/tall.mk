# release 1.6: release 1.5's engine laid out anew in the tall outline, from
# release 1.1's, 1.4's and 1.5's RTL patches

TALL_SOURCE := derivative/tall
TALL := build/derivative/tall
TALL_FLOW := $(TALL)/flow
TALL_LOGS := $(TALL_FLOW)/logs
TALL_VIEWS := $(TALL)/views
TALL_SDC := constraints/attn_engine_1200mhz_func.sdc
TALL_SETTINGS := grade/1200mhz/settings.tcl grade/spares/settings.tcl $(TALL_SOURCE)/settings.tcl
TALL_CONFIG := signoff/attn_engine_tall.toml
TALL_RTL_PATCHES := eco/irq_error/rtl.patch grade/spares/rtl.patch eco/error_status/rtl.patch
TALL_TB_PATCHES := eco/irq_error/tb.patch eco/error_status/tb.patch
TALL_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TALL_SOURCE)/design.json)

.PHONY: tall-patch tall-same-as-status tall-synth tall-floorplan tall-place tall-ci-flow

TALL_MAKE_VARS := ECO_NESTED=1 GRADE_NESTED=1 FLOW=$(TALL_FLOW) DESIGN_JSON=$(TALL)/synth_design.json \
	FUNC_SDC=$(TALL_SDC) FLOW_SETTINGS="$(TALL_SETTINGS)" SIGNOFF_CONFIG=$(TALL_CONFIG) \
	EARLY_OUT=build/signoff_early_tall PIN_LIST=grade/1200mhz/pins.txt PLACE_START=2_6_spares VIEWS=$(TALL_VIEWS) \
	SIMCHECKS=$(TALL)/simchecks RESET_RTL="$(TALL_RTL)" MACROS_SCRIPT=$(TALL_SOURCE)/macros.tcl \
	PINS_SCRIPT=$(TALL_SOURCE)/pins.tcl SPARES_SCRIPT=$(TALL_SOURCE)/spare_cells.tcl PLACE_HOOK=$(TALL_SOURCE)/port_cells.tcl \
	SPARES_USED=$(TALL_SOURCE)/spares_used.txt CHECK_REVISION=3
TALL_MAKE := $(MAKE) --no-print-directory $(TALL_MAKE_VARS)

ifeq ($(GRADE_NESTED),)

# release 1.5's RTL and testbench, patched on a copy of the derivative's own
$(TALL)/patch.sum: $(TALL_RTL_PATCHES) $(TALL_TB_PATCHES) $(RTL) $(BENCH_SOURCES) FORCE
	@mkdir -p $(@D)
	@$(SUM) $@ $(TALL_RTL_PATCHES) $(TALL_TB_PATCHES) $(RTL) $(BENCH_SOURCES)

$(TALL)/patched: $(TALL)/patch.sum
	rm -rf $(TALL)/rtl $(TALL)/tb $@
	cp -r rtl tb $(TALL)/
	for patch in $(TALL_RTL_PATCHES) $(TALL_TB_PATCHES); do \
		patch -p1 -s -d $(TALL) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(TALL_RTL): $(TALL)/patched

$(TALL)/synth_design.json: $(TALL_SOURCE)/design.json $(TALL)/patched
	sed 's#"$(TALL)/#"#' $< > $@

tall-patch: $(TALL)/patched $(TALL)/synth_design.json

# The derivative's RTL and testbench are release 1.5's patched files, so CI
# compares them byte for byte and runs the bench once, on release 1.5's.
tall-same-as-status: tall-patch status-patch
	diff -r $(STATUS)/rtl $(TALL)/rtl
	diff -r $(STATUS)/tb $(TALL)/tb
	@echo "tall-same-as-status: the derivative's RTL and testbench equal release 1.5's"

tall-synth: tall-patch
	$(TALL_MAKE) synth

tall-floorplan: tall-patch
	$(TALL_MAKE) floorplan

tall-place: tall-patch
	$(TALL_MAKE) place

# the derivative's flow through placement, with its checks, in CI
tall-ci-flow: tall-patch
	$(TALL_MAKE) ci-flow

# one layout session: script, log, then the session's variables
tall_session = env RESULTS_DIR=$(TALL_FLOW) FLOW_SETTINGS="$(TALL_SETTINGS)" $(3) $(pnr_script) $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }

TALL_COMMON := flow/settings.tcl flow/corners.tcl $(TALL_SETTINGS) $(TALL_SDC)

# the tree at SS, then hold at FF, then setup and hold at SS, each corner's
# views alone in its session
$(TALL_FLOW)/4_cts.odb: tall-patch FORCE
	$(TALL_MAKE) cts

$(TALL_FLOW)/4_2_hold_ff.sum: $(TALL_FLOW)/4_cts.odb FORCE
	@$(SUM) $@ $< flow/corner_repair.tcl $(TALL_COMMON)

$(TALL_FLOW)/4_2_hold_ff.odb: $(TALL_FLOW)/4_2_hold_ff.sum
	$(call tall_session,flow/corner_repair.tcl,$(TALL_LOGS)/4_2_hold_ff.log,STAGE_CORNER=ff STAGE_IN=4_cts STAGE_OUT=4_2_hold_ff)

$(TALL_FLOW)/4_3_repair_ss.sum: $(TALL_FLOW)/4_2_hold_ff.odb FORCE
	@$(SUM) $@ $< flow/corner_repair.tcl $(TALL_COMMON)

$(TALL_FLOW)/4_3_repair_ss.odb: $(TALL_FLOW)/4_3_repair_ss.sum
	$(call tall_session,flow/corner_repair.tcl,$(TALL_LOGS)/4_3_repair_ss.log,STAGE_CORNER=ss STAGE_IN=4_2_hold_ff STAGE_OUT=4_3_repair_ss)

$(TALL_FLOW)/5_route.sum: $(TALL_FLOW)/4_3_repair_ss.odb FORCE
	@$(SUM) $@ $< flow/route.tcl flow/liberty.tcl $(TALL_COMMON)

$(TALL_FLOW)/5_route.odb $(TALL_FLOW)/5_route.def &: $(TALL_FLOW)/5_route.sum
	$(call tall_session,flow/route.tcl,$(TALL_LOGS)/5_route.log,STAGE_CORNER=ss STAGE_IN=4_3_repair_ss)

# post-route repair, FF, SS, FF and SS again, as for release 1.4
TALL_ECO_INPUTS := flow/eco_timing.tcl flow/extraction.tcl $(TALL_COMMON)

define tall_eco
$$(TALL_FLOW)/$(1).sum: $$(TALL_FLOW)/$(2).odb FORCE
	@$$(SUM) $$@ $$< $$(TALL_ECO_INPUTS)

$$(TALL_FLOW)/$(1).odb $$(TALL_FLOW)/$(1).spef &: $$(TALL_FLOW)/$(1).sum
	$$(call tall_session,flow/eco_timing.tcl,$$(TALL_LOGS)/$(1).log,STAGE_CORNER=$(3) STAGE_IN=$(2) STAGE_OUT=$(1))
	@grep -E '^(routed|repair|repaired):' $$(TALL_LOGS)/$(1).log
endef

$(eval $(call tall_eco,6_1_eco_ff,5_route,ff))
$(eval $(call tall_eco,6_1_eco_ss,6_1_eco_ff,ss))
$(eval $(call tall_eco,6_1_eco_ff2,6_1_eco_ss,ff))
$(eval $(call tall_eco,6_1_eco,6_1_eco_ff2,ss))

tall-cts: $(TALL_FLOW)/4_cts.odb
tall-route: $(TALL_FLOW)/5_route.odb
tall-eco: $(TALL_FLOW)/6_1_eco.odb

# Vt recovery by release 1.2's leakage stage, which leaves don't-touch cells
# as they are
TALL_RECOVERY_INPUTS := $(TALL_FLOW)/6_1_eco.odb $(TALL_FLOW)/6_1_eco.spef $(LEAK_SCRIPTS) $(TALL_COMMON) \
	constraints/attn_engine_shift.sdc

$(TALL_FLOW)/6_final.sum: $(TALL_RECOVERY_INPUTS) FORCE
	@$(SUM) $@ $(TALL_RECOVERY_INPUTS)

$(TALL_FLOW)/6_final.odb $(TALL_FLOW)/6_final.def $(TALL_FLOW)/6_final.v $(TALL_FLOW)/6_final.spef &: $(TALL_FLOW)/6_final.sum
	env FLOW_SETTINGS="$(TALL_SETTINGS)" RUN_SESSION="$(pnr_script)" START_DB=$(TALL_FLOW)/6_1_eco.odb \
		START_SPEF=$(TALL_FLOW)/6_1_eco.spef RESULTS_DIR=$(TALL_FLOW) LIB_DIR=$(PLATFORM)/lib/NLDM \
		START_LABEL="release 1.6 before recovery" FINAL_LABEL="release 1.6" $(LEAK_SOURCE)/stage.sh
	@cat $(TALL_FLOW)/6_leakage_report.txt

tall-final: $(TALL_FLOW)/6_final.odb

$(TALL_FLOW)/6_gds.sum: $(TALL_FLOW)/6_final.def FORCE
	@$(SUM) $@ $< flow/stream_gds.py

$(TALL_FLOW)/6_final.gds: $(TALL_FLOW)/6_gds.sum
	$(PYTHON_EXE) flow/stream_gds.py --tech $(PLATFORM)/KLayout/asap7.lyt --top attn_engine --allow-empty 'fakeram_.*' \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)) $(TALL_FLOW)/6_final.def $@ \
		> $(TALL_LOGS)/6_gds.log 2>&1 || { tail -30 $(TALL_LOGS)/6_gds.log; exit 1; }

tall-gds: $(TALL_FLOW)/6_final.gds

.PHONY: tall-cts tall-route tall-eco tall-final tall-gds

# worst setup slack at SS by unit, and every endpoint that m_axis_tready
# reaches, on the placement and on the final layout
$(TALL_FLOW)/3_place_unit_slack.txt: $(TALL_FLOW)/3_place.odb flow/unit_slack.tcl
	$(call tall_session,flow/unit_slack.tcl,$@,STAGE_CORNER=ss CHECK_DB=$< CHECK_PORTS=$(GRADE_SLACK_PORTS))

$(TALL_FLOW)/6_final_unit_slack.txt: $(TALL_FLOW)/6_final.odb $(TALL_FLOW)/6_final.spef flow/unit_slack.tcl
	$(call tall_session,flow/unit_slack.tcl,$@,STAGE_CORNER=ss CHECK_DB=$< CHECK_SPEF=$(TALL_FLOW)/6_final.spef \
		CHECK_PROPAGATED=1 CHECK_PORTS=$(GRADE_SLACK_PORTS))

tall-unit-slack: $(TALL_FLOW)/3_place_unit_slack.txt $(TALL_FLOW)/6_final_unit_slack.txt
	@grep -h '^unit slack:' $^
	@grep -h '^port slack:' $^ | grep -v '^port slack: [a-z_]* *[0-9.-]* ' || true

# the end-of-job path (design review G1) from m_axis_tready to the
# s_axis_tready register, pin by pin with its length, on release 1.6's and
# release 1.4's final layouts
G1_PATH := CHECK_FROM=m_axis_tready CHECK_TO='u_stream_in.s_axis_tready$$_DFF_P_/D'

$(TALL_FLOW)/6_final_g1_path.txt: $(TALL_FLOW)/6_final.odb $(TALL_FLOW)/6_final.spef flow/path_length.tcl
	$(call tall_session,flow/path_length.tcl,$@,STAGE_CORNER=ss CHECK_DB=$< CHECK_SPEF=$(TALL_FLOW)/6_final.spef $(G1_PATH))

$(SPARES_FLOW)/6_final_g1_path.txt: $(SPARES_FLOW)/6_final.odb $(SPARES_FLOW)/6_final.spef flow/path_length.tcl
	$(call spares_session,flow/path_length.tcl,$@,STAGE_CORNER=ss CHECK_DB=$< CHECK_SPEF=$(SPARES_FLOW)/6_final.spef $(G1_PATH))

tall-g1-path: $(TALL_FLOW)/6_final_g1_path.txt $(SPARES_FLOW)/6_final_g1_path.txt
	@grep -H '^path length:' $^

.PHONY: tall-unit-slack tall-g1-path

# skew and insertion delay of both clock trees on the final layout, each
# corner's views alone in its session, beside release 1.4's
$(TALL_FLOW)/6_final_clock_tree_%.txt: $(TALL_FLOW)/6_final.odb $(TALL_FLOW)/6_final.spef scripts/clock_tree_report.tcl \
		$(TALL_COMMON)
	$(call tall_session,scripts/clock_tree_report.tcl,$(TALL_LOGS)/clock_tree_$*.log,STAGE_CORNER=$* CHECK_DB=$< \
		CHECK_SPEF=$(TALL_FLOW)/6_final.spef)
	grep '^clock' $(TALL_LOGS)/clock_tree_$*.log > $@

$(SPARES_FLOW)/6_final_clock_tree_%.txt: $(SPARES_FLOW)/6_final.odb $(SPARES_FLOW)/6_final.spef scripts/clock_tree_report.tcl \
		$(SPARES_COMMON)
	$(call spares_session,scripts/clock_tree_report.tcl,$(SPARES_LOGS)/clock_tree_$*.log,STAGE_CORNER=$* CHECK_DB=$< \
		CHECK_SPEF=$(SPARES_FLOW)/6_final.spef)
	grep '^clock' $(SPARES_LOGS)/clock_tree_$*.log > $@

TALL_CLOCK_TREE := $(foreach corner,ss ff,$(TALL_FLOW)/6_final_clock_tree_$(corner).txt \
	$(SPARES_FLOW)/6_final_clock_tree_$(corner).txt)

tall-clock-report: $(TALL_CLOCK_TREE)
	@grep -H '^clock' $^ | grep -v ' pin '

.PHONY: tall-clock-report

# sign-off's design checks on the derivative's description; its RTL and bench
# are release 1.5's, whose bench runs in CI
tall-signoff-ci: tall-patch
	signoff run $(TALL_CONFIG) --only lock,design --out build/signoff_ci_tall -j $(NUM_CORES)

.PHONY: tall-signoff-ci

# Views and own checks of release 1.6 come from the targets of release 1.0,
# run on its folders with its RTL, constraints and settings. The databases are
# taken as they stand, so that no stage runs there.
TALL_VT_REPORT := $(TALL_VIEWS)/attn_engine_vt_leakage.rpt
TALL_BUILT := $(addprefix $(TALL_FLOW)/6_final.,odb def v spef gds) \
	$(addprefix $(TALL_FLOW)/,2_1_floorplan.odb 3_place.odb 6_1_eco.odb) $(TALL_VT_REPORT)
TALL_VIEW_MAKE := $(TALL_MAKE) VT_REPORT=$(TALL_VT_REPORT) SIM_NETLIST=$(TALL_FLOW)/6_final.v \
	FLOORPLAN_DB=$(TALL_FLOW)/2_1_floorplan.odb PLACE_DB=$(TALL_FLOW)/6_final.odb $(addprefix -o ,$(TALL_BUILT))

# Vt mix, leakage and the spares' share at TT, before and after the recovery,
# beside release 1.4's
$(TALL_VIEWS)/work/vt_%.sum: $(TALL_FLOW)/%.odb FORCE
	@mkdir -p $(@D)
	@$(SUM) $@ $< $(TALL_FLOW)/$*.spef flow/vt_leakage.tcl $(TALL_COMMON)

$(TALL_VIEWS)/work/vt_%.txt: $(TALL_VIEWS)/work/vt_%.sum
	$(call tall_session,flow/vt_leakage.tcl,$(TALL_LOGS)/vt_leakage_$*.log,CHECK_DB=$(TALL_FLOW)/$*.odb \
		CHECK_SPEF=$(TALL_FLOW)/$*.spef REPORT_FILE=$@)

$(TALL_VT_REPORT): $(TALL_VIEWS)/work/vt_6_1_eco.txt $(TALL_VIEWS)/work/vt_6_final.txt $(SPARES_VIEWS)/work/vt_6_final.txt
	{ echo "Vt mix and leakage of attn_engine release 1.6, the tall outline, at TT with the SRAMs' typical views"; echo; \
	  echo "Release 1.6 before the Vt recovery, timing closed with LVT, RVT and SLVT"; echo; cat $(TALL_VIEWS)/work/vt_6_1_eco.txt; echo; \
	  echo "Release 1.6 after the Vt recovery, the final layout"; echo; cat $(TALL_VIEWS)/work/vt_6_final.txt; echo; \
	  echo "Release 1.4, for comparison"; echo; cat $(SPARES_VIEWS)/work/vt_6_final.txt; echo; \
	  cat $(TALL_FLOW)/6_leakage_report.txt; } > $@
	@echo "vt report: $@"

tall-vt-report: $(TALL_VT_REPORT)
	@sed -n '1,/^Release 1.4, for/p' $<

# release 1.6's views, and its Liberty's changes against release 1.5's
tall-views: $(TALL_FLOW)/6_final.gds $(TALL_VT_REPORT) spares-views
	$(TALL_VIEW_MAKE) views
	@for corner in $(VIEW_CORNERS); do echo "Liberty at $$corner, release 1.5 against release 1.6"; \
		python3 scripts/liberty_changes.py $(STATUS_VIEWS)/attn_engine_$$corner.lib $(TALL_VIEWS)/attn_engine_$$corner.lib || exit 1; done

TALL_OWN_CHECKS := $(addprefix tall-,$(OWN_CHECKS) check-spares check-revision)

$(TALL_OWN_CHECKS): tall-%:
	$(TALL_VIEW_MAKE) $*

tall-signoff-full: tall-views
	signoff run $(TALL_CONFIG) $(SIGNOFF_ARGS) --out build/signoff_full_tall -j 4 \
		> $(TALL_LOGS)/signoff_full.log 2>&1; status=$$?; tail -n 40 $(TALL_LOGS)/signoff_full.log; exit $$status

.PHONY: tall-vt-report tall-views tall-signoff-full $(TALL_OWN_CHECKS)

# the derivative's final layout with its macro groups, channels and spare
# clusters marked
doc/figures/layout_tall.png: $(TALL_FLOW)/6_final.def flow/spare_picture.tcl
	@mkdir -p doc/figures $(TALL_LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE=$(abspath $@) RESULTS_DIR=$(TALL_FLOW) FLOW_SETTINGS="$(TALL_SETTINGS)" \
		openroad -gui -no_splash flow/spare_picture.tcl > $(TALL_LOGS)/spare_picture.log 2>&1 \
		|| { tail -20 $(TALL_LOGS)/spare_picture.log; exit 1; }
	@grep '^spare_picture:' $(TALL_LOGS)/spare_picture.log
	@test -s $@ || { echo "spare_picture: no image written"; exit 1; }

tall-pictures: doc/figures/layout_tall.png

# tables of the integration notes, from the final layout as it stands
tall-integration-tables:
	$(MAKE) --no-print-directory integration-tables INTEGRATION_DEF=$(TALL_FLOW)/6_final.def \
		INTEGRATION_NETLIST=$(TALL_FLOW)/6_final.v INTEGRATION_TABLES=doc/integration_tables_tall.rst
	sed -i 's/make integration-tables rewrites it/make tall-integration-tables rewrites it/' doc/integration_tables_tall.rst

.PHONY: tall-pictures tall-integration-tables

endif
