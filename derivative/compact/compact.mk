# release 1.7: release 1.5's engine laid out anew in the compact outline, from
# release 1.1's, 1.4's and 1.5's RTL patches, with release 1.4's macro, pin
# and spare stages, a region stage of its own and release 1.6's port buffer
# step

COMPACT_SOURCE := derivative/compact
COMPACT := build/derivative/compact
COMPACT_FLOW := $(COMPACT)/flow
COMPACT_LOGS := $(COMPACT_FLOW)/logs
COMPACT_VIEWS := $(COMPACT)/views
COMPACT_SDC := constraints/attn_engine_1200mhz_func.sdc
COMPACT_SETTINGS := grade/1200mhz/settings.tcl grade/spares/settings.tcl $(COMPACT_SOURCE)/settings.tcl
COMPACT_CONFIG := signoff/attn_engine_compact.toml
COMPACT_RTL_PATCHES := eco/irq_error/rtl.patch grade/spares/rtl.patch eco/error_status/rtl.patch
COMPACT_TB_PATCHES := eco/irq_error/tb.patch eco/error_status/tb.patch
COMPACT_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(COMPACT_SOURCE)/design.json)

.PHONY: compact-patch compact-same-as-tall compact-synth compact-floorplan compact-place compact-ci-flow

COMPACT_MAKE_VARS := ECO_NESTED=1 GRADE_NESTED=1 FLOW=$(COMPACT_FLOW) DESIGN_JSON=$(COMPACT)/synth_design.json \
	FUNC_SDC=$(COMPACT_SDC) FLOW_SETTINGS="$(COMPACT_SETTINGS)" SIGNOFF_CONFIG=$(COMPACT_CONFIG) \
	EARLY_OUT=build/signoff_early_compact PIN_LIST=$(COMPACT_SOURCE)/pins.txt PLACE_START=2_7_regions VIEWS=$(COMPACT_VIEWS) \
	SIMCHECKS=$(COMPACT)/simchecks RESET_RTL="$(COMPACT_RTL)" PLACE_HOOK=derivative/tall/port_cells.tcl \
	SPARES_USED=$(COMPACT_SOURCE)/spares_used.txt CHECK_REVISION=3
COMPACT_MAKE := $(MAKE) --no-print-directory $(COMPACT_MAKE_VARS)

# Release 1.4's spare stage sets no placement region, so the derivative's
# regions come from a stage of its own after it, where placement starts.
$(COMPACT_FLOW)/2_7_regions.sum: $(COMPACT_FLOW)/2_6_spares.odb FORCE
	@$(SUM) $@ $< $(COMPACT_SOURCE)/regions.tcl $(LAYOUT_COMMON)

$(COMPACT_FLOW)/2_7_regions.odb: $(COMPACT_FLOW)/2_7_regions.sum
	$(call pnr_run,$(COMPACT_SOURCE)/regions.tcl,$(COMPACT_LOGS)/2_7_regions.log)

ifeq ($(GRADE_NESTED),)

# release 1.5's RTL and testbench, patched on a copy of the derivative's own
$(COMPACT)/patch.sum: $(COMPACT_RTL_PATCHES) $(COMPACT_TB_PATCHES) $(RTL) $(BENCH_SOURCES) FORCE
	@mkdir -p $(@D)
	@$(SUM) $@ $(COMPACT_RTL_PATCHES) $(COMPACT_TB_PATCHES) $(RTL) $(BENCH_SOURCES)

$(COMPACT)/patched: $(COMPACT)/patch.sum
	rm -rf $(COMPACT)/rtl $(COMPACT)/tb $@
	cp -r rtl tb $(COMPACT)/
	for patch in $(COMPACT_RTL_PATCHES) $(COMPACT_TB_PATCHES); do \
		patch -p1 -s -d $(COMPACT) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(COMPACT_RTL): $(COMPACT)/patched

$(COMPACT)/synth_design.json: $(COMPACT_SOURCE)/design.json $(COMPACT)/patched
	sed 's#"$(COMPACT)/#"#' $< > $@

compact-patch: $(COMPACT)/patched $(COMPACT)/synth_design.json

# The derivative's RTL and testbench are release 1.6's patched files, so CI
# compares them byte for byte and runs the bench once, on release 1.5's.
compact-same-as-tall: compact-patch tall-patch
	diff -r $(TALL)/rtl $(COMPACT)/rtl
	diff -r $(TALL)/tb $(COMPACT)/tb
	@echo "compact-same-as-tall: the derivative's RTL and testbench equal release 1.6's"

# Synthesis is shared with release 1.6 where its inputs are equal: the same
# RTL and constraints, and the same values of every setting that the
# synthesis script reads. The netlist is then release 1.6's, copied, and the
# stage's sum is written so that the flow takes it as its own.
COMPACT_SYNTH_VARS := DESIGN_NAME ASAP7_USE_VT DONT_USE_CELLS LIB_DIR MACRO_CELLS

$(COMPACT)/synth_shared.sum: tall-synth compact-patch FORCE
	@$(SUM) $@ $(TALL_FLOW)/1_synth.v $(TALL_RTL) $(COMPACT_RTL) $(TALL_SDC) $(COMPACT_SDC) flow/settings.tcl \
		$(TALL_SETTINGS) $(COMPACT_SETTINGS) scripts/settings_values.tcl

$(COMPACT_FLOW)/1_synth.v: $(COMPACT)/synth_shared.sum
	diff -r $(TALL)/rtl $(COMPACT)/rtl
	cmp $(TALL_SDC) $(COMPACT_SDC)
	FLOW_SETTINGS="$(TALL_SETTINGS)" tclsh scripts/settings_values.tcl $(COMPACT_SYNTH_VARS) > $(COMPACT)/synth_settings_tall.txt
	FLOW_SETTINGS="$(COMPACT_SETTINGS)" tclsh scripts/settings_values.tcl $(COMPACT_SYNTH_VARS) > $(COMPACT)/synth_settings.txt
	diff $(COMPACT)/synth_settings_tall.txt $(COMPACT)/synth_settings.txt
	mkdir -p $(COMPACT_LOGS)
	rm -rf $(COMPACT_FLOW)/1_synth.stages
	cp -r $(TALL_FLOW)/1_synth.stages $(COMPACT_FLOW)/1_synth.stages
	cp $(TALL_FLOW)/1_synth.v $@.tmp
	$(SUM) $(COMPACT_FLOW)/1_synth.sum $(COMPACT)/synth_design.json $(COMPACT_RTL) $(SYNTH_SCRIPT) flow/settings.tcl \
		$(COMPACT_SETTINGS) $(COMPACT_SDC)
	mv $@.tmp $@
	@echo "compact synthesis: release 1.6's netlist, whose inputs are equal"

compact-synth: compact-patch $(COMPACT_FLOW)/1_synth.v

# The first synthesis's cell area by the floorplan column that the plan
# gives each unit, against the column's room: its group's channel (19.84 by
# 84.08 um inside the halos), the band below it (29.592 um of rows) out to
# the middle of each gap beside it, and half of each gap's rows (3.24 by
# 84.08 um).
compact-unit-areas: $(COMPACT_FLOW)/1_synth.v scripts/unit_areas.py
	python3 scripts/unit_areas.py $< --plan compact $(addprefix --lef ,$(filter-out $(PLATFORM)/lef/asap7_tech%,$(GDS_LEFS))) \
		--area "west column=3708" --area "centre column=4109" --area "east column=3708"

.PHONY: compact-unit-areas

compact-floorplan: compact-synth
	$(COMPACT_MAKE) floorplan

compact-place: compact-synth
	$(COMPACT_MAKE) place

# the derivative's flow through placement, with its checks, in CI
compact-ci-flow: compact-synth
	$(COMPACT_MAKE) ci-flow

# one layout session: script, log, then the session's variables
compact_session = env RESULTS_DIR=$(COMPACT_FLOW) FLOW_SETTINGS="$(COMPACT_SETTINGS)" $(3) $(pnr_script) $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }

COMPACT_COMMON := flow/settings.tcl flow/corners.tcl $(COMPACT_SETTINGS) $(COMPACT_SDC)

# the tree at SS, then hold at FF, then setup and hold at SS, each corner's
# views alone in its session
$(COMPACT_FLOW)/4_cts.odb: compact-synth FORCE
	$(COMPACT_MAKE) cts

$(COMPACT_FLOW)/4_2_hold_ff.sum: $(COMPACT_FLOW)/4_cts.odb FORCE
	@$(SUM) $@ $< flow/corner_repair.tcl $(COMPACT_COMMON)

$(COMPACT_FLOW)/4_2_hold_ff.odb: $(COMPACT_FLOW)/4_2_hold_ff.sum
	$(call compact_session,flow/corner_repair.tcl,$(COMPACT_LOGS)/4_2_hold_ff.log,STAGE_CORNER=ff STAGE_IN=4_cts STAGE_OUT=4_2_hold_ff)

$(COMPACT_FLOW)/4_3_repair_ss.sum: $(COMPACT_FLOW)/4_2_hold_ff.odb FORCE
	@$(SUM) $@ $< flow/corner_repair.tcl $(COMPACT_COMMON)

$(COMPACT_FLOW)/4_3_repair_ss.odb: $(COMPACT_FLOW)/4_3_repair_ss.sum
	$(call compact_session,flow/corner_repair.tcl,$(COMPACT_LOGS)/4_3_repair_ss.log,STAGE_CORNER=ss STAGE_IN=4_2_hold_ff STAGE_OUT=4_3_repair_ss)

$(COMPACT_FLOW)/5_route.sum: $(COMPACT_FLOW)/4_3_repair_ss.odb FORCE
	@$(SUM) $@ $< flow/route.tcl flow/liberty.tcl $(COMPACT_COMMON)

$(COMPACT_FLOW)/5_route.odb $(COMPACT_FLOW)/5_route.def &: $(COMPACT_FLOW)/5_route.sum
	$(call compact_session,flow/route.tcl,$(COMPACT_LOGS)/5_route.log,STAGE_CORNER=ss STAGE_IN=4_3_repair_ss)

# post-route repair, FF, SS, FF and SS again, as for release 1.4
COMPACT_ECO_INPUTS := flow/eco_timing.tcl flow/extraction.tcl $(COMPACT_COMMON)

define compact_eco
$$(COMPACT_FLOW)/$(1).sum: $$(COMPACT_FLOW)/$(2).odb FORCE
	@$$(SUM) $$@ $$< $$(COMPACT_ECO_INPUTS)

$$(COMPACT_FLOW)/$(1).odb $$(COMPACT_FLOW)/$(1).spef &: $$(COMPACT_FLOW)/$(1).sum
	$$(call compact_session,flow/eco_timing.tcl,$$(COMPACT_LOGS)/$(1).log,STAGE_CORNER=$(3) STAGE_IN=$(2) STAGE_OUT=$(1))
	@grep -E '^(routed|repair|repaired):' $$(COMPACT_LOGS)/$(1).log
endef

$(eval $(call compact_eco,6_1_eco_ff,5_route,ff))
$(eval $(call compact_eco,6_1_eco_ss,6_1_eco_ff,ss))
$(eval $(call compact_eco,6_1_eco_ff2,6_1_eco_ss,ff))
$(eval $(call compact_eco,6_1_eco,6_1_eco_ff2,ss))

compact-cts: $(COMPACT_FLOW)/4_cts.odb
compact-route: $(COMPACT_FLOW)/5_route.odb
compact-eco: $(COMPACT_FLOW)/6_1_eco.odb

# Vt recovery by release 1.2's leakage stage, which leaves don't-touch cells
# as they are
COMPACT_RECOVERY_INPUTS := $(COMPACT_FLOW)/6_1_eco.odb $(COMPACT_FLOW)/6_1_eco.spef $(LEAK_SCRIPTS) $(COMPACT_COMMON) \
	constraints/attn_engine_shift.sdc

$(COMPACT_FLOW)/6_final.sum: $(COMPACT_RECOVERY_INPUTS) FORCE
	@$(SUM) $@ $(COMPACT_RECOVERY_INPUTS)

$(COMPACT_FLOW)/6_final.odb $(COMPACT_FLOW)/6_final.def $(COMPACT_FLOW)/6_final.v $(COMPACT_FLOW)/6_final.spef &: $(COMPACT_FLOW)/6_final.sum
	env FLOW_SETTINGS="$(COMPACT_SETTINGS)" RUN_SESSION="$(pnr_script)" START_DB=$(COMPACT_FLOW)/6_1_eco.odb \
		START_SPEF=$(COMPACT_FLOW)/6_1_eco.spef RESULTS_DIR=$(COMPACT_FLOW) LIB_DIR=$(PLATFORM)/lib/NLDM \
		START_LABEL="release 1.7 before recovery" FINAL_LABEL="release 1.7" $(LEAK_SOURCE)/stage.sh
	@cat $(COMPACT_FLOW)/6_leakage_report.txt

compact-final: $(COMPACT_FLOW)/6_final.odb

$(COMPACT_FLOW)/6_gds.sum: $(COMPACT_FLOW)/6_final.def FORCE
	@$(SUM) $@ $< flow/stream_gds.py

$(COMPACT_FLOW)/6_final.gds: $(COMPACT_FLOW)/6_gds.sum
	$(PYTHON_EXE) flow/stream_gds.py --tech $(PLATFORM)/KLayout/asap7.lyt --top attn_engine --allow-empty 'fakeram_.*' \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)) $(COMPACT_FLOW)/6_final.def $@ \
		> $(COMPACT_LOGS)/6_gds.log 2>&1 || { tail -30 $(COMPACT_LOGS)/6_gds.log; exit 1; }

compact-gds: $(COMPACT_FLOW)/6_final.gds

.PHONY: compact-cts compact-route compact-eco compact-final compact-gds

# M6, the only east-west layer over the macros (design review C5), as the
# global routes use it: a map of the die and the use over each group and
# the band
$(COMPACT_FLOW)/5_1_guides.txt: $(COMPACT_FLOW)/5_1_global_route.odb flow/write_guides.tcl
	$(call compact_session,flow/write_guides.tcl,$(COMPACT_LOGS)/5_1_guides.log,CHECK_DB=$< GUIDES_FILE=$@)

compact-congestion: $(COMPACT_FLOW)/5_1_guides.txt scripts/guide_usage.py
	python3 scripts/guide_usage.py $< --layer M6 --pitch 0.064 --horizontal --die 187.92 119.07 --cell 4 \
		--box "macro row=2.16,33,185.76,116.9" --box "band=2.16,2.16,185.76,31.75" \
		--box "K group=2.16,33,57.6,116.9" --box "bank group=66.24,33,121.68,116.9" \
		--box "V group=130.32,33,185.76,116.9"

.PHONY: compact-congestion

# worst setup slack at SS by unit, and every endpoint that m_axis_tready
# reaches, on the placement and on the final layout
$(COMPACT_FLOW)/3_place_unit_slack.txt: $(COMPACT_FLOW)/3_place.odb flow/unit_slack.tcl
	$(call compact_session,flow/unit_slack.tcl,$@,STAGE_CORNER=ss CHECK_DB=$< CHECK_PORTS=$(GRADE_SLACK_PORTS))

$(COMPACT_FLOW)/6_final_unit_slack.txt: $(COMPACT_FLOW)/6_final.odb $(COMPACT_FLOW)/6_final.spef flow/unit_slack.tcl
	$(call compact_session,flow/unit_slack.tcl,$@,STAGE_CORNER=ss CHECK_DB=$< CHECK_SPEF=$(COMPACT_FLOW)/6_final.spef \
		CHECK_PROPAGATED=1 CHECK_PORTS=$(GRADE_SLACK_PORTS))

compact-unit-slack: $(COMPACT_FLOW)/3_place_unit_slack.txt $(COMPACT_FLOW)/6_final_unit_slack.txt
	@grep -h '^unit slack:' $^
	@grep -h '^port slack:' $^ | grep -v '^port slack: [a-z_]* *[0-9.-]* ' || true

# the end-of-job path (design review G1) from m_axis_tready to the
# s_axis_tready register, pin by pin with its length, on release 1.7's final
# layout beside release 1.4's and release 1.6's (G1_PATH of release 1.6)
$(COMPACT_FLOW)/6_final_g1_path.txt: $(COMPACT_FLOW)/6_final.odb $(COMPACT_FLOW)/6_final.spef flow/path_length.tcl
	$(call compact_session,flow/path_length.tcl,$@,STAGE_CORNER=ss CHECK_DB=$< CHECK_SPEF=$(COMPACT_FLOW)/6_final.spef $(G1_PATH))

compact-g1-path: $(COMPACT_FLOW)/6_final_g1_path.txt $(SPARES_FLOW)/6_final_g1_path.txt $(TALL_FLOW)/6_final_g1_path.txt
	@grep -H '^path length:' $^

# the worst setup path into each macro's inputs with its length, among them
# the tile writes from the stream input (design review C6)
$(COMPACT_FLOW)/6_final_macro_paths.txt: $(COMPACT_FLOW)/6_final.odb $(COMPACT_FLOW)/6_final.spef flow/macro_paths.tcl
	$(call compact_session,flow/macro_paths.tcl,$@,STAGE_CORNER=ss CHECK_DB=$< CHECK_SPEF=$(COMPACT_FLOW)/6_final.spef)

compact-macro-paths: $(COMPACT_FLOW)/6_final_macro_paths.txt
	@grep -hE '^macro (path|clock):' $<

.PHONY: compact-unit-slack compact-g1-path compact-macro-paths

# skew and insertion delay of both clock trees on the final layout, each
# corner's views alone in its session, beside release 1.4's and 1.6's
$(COMPACT_FLOW)/6_final_clock_tree_%.txt: $(COMPACT_FLOW)/6_final.odb $(COMPACT_FLOW)/6_final.spef scripts/clock_tree_report.tcl \
		$(COMPACT_COMMON)
	$(call compact_session,scripts/clock_tree_report.tcl,$(COMPACT_LOGS)/clock_tree_$*.log,STAGE_CORNER=$* CHECK_DB=$< \
		CHECK_SPEF=$(COMPACT_FLOW)/6_final.spef)
	grep '^clock' $(COMPACT_LOGS)/clock_tree_$*.log > $@

COMPACT_CLOCK_TREE := $(foreach corner,ss ff,$(COMPACT_FLOW)/6_final_clock_tree_$(corner).txt \
	$(SPARES_FLOW)/6_final_clock_tree_$(corner).txt $(TALL_FLOW)/6_final_clock_tree_$(corner).txt)

compact-clock-report: $(COMPACT_CLOCK_TREE)
	@grep -H '^clock' $^ | grep -v ' pin '

.PHONY: compact-clock-report

# sign-off's design checks on the derivative's description; its RTL and bench
# are release 1.5's and 1.6's, whose bench runs in CI on release 1.5's
compact-signoff-ci: compact-patch
	signoff run $(COMPACT_CONFIG) --only lock,design --out build/signoff_ci_compact -j $(NUM_CORES)

.PHONY: compact-signoff-ci

# Views and own checks of release 1.7 come from the targets of release 1.0,
# run on its folders with its RTL, constraints and settings. The databases are
# taken as they stand, so that no stage runs there.
COMPACT_VT_REPORT := $(COMPACT_VIEWS)/attn_engine_vt_leakage.rpt
COMPACT_BUILT := $(addprefix $(COMPACT_FLOW)/6_final.,odb def v spef gds) \
	$(addprefix $(COMPACT_FLOW)/,2_1_floorplan.odb 3_place.odb 6_1_eco.odb) $(COMPACT_VT_REPORT)
COMPACT_VIEW_MAKE := $(COMPACT_MAKE) VT_REPORT=$(COMPACT_VT_REPORT) SIM_NETLIST=$(COMPACT_FLOW)/6_final.v \
	FLOORPLAN_DB=$(COMPACT_FLOW)/2_1_floorplan.odb PLACE_DB=$(COMPACT_FLOW)/6_final.odb $(addprefix -o ,$(COMPACT_BUILT))

# Vt mix, leakage and the spares' share at TT, before and after the recovery,
# beside release 1.4's
$(COMPACT_VIEWS)/work/vt_%.sum: $(COMPACT_FLOW)/%.odb FORCE
	@mkdir -p $(@D)
	@$(SUM) $@ $< $(COMPACT_FLOW)/$*.spef flow/vt_leakage.tcl $(COMPACT_COMMON)

$(COMPACT_VIEWS)/work/vt_%.txt: $(COMPACT_VIEWS)/work/vt_%.sum
	$(call compact_session,flow/vt_leakage.tcl,$(COMPACT_LOGS)/vt_leakage_$*.log,CHECK_DB=$(COMPACT_FLOW)/$*.odb \
		CHECK_SPEF=$(COMPACT_FLOW)/$*.spef REPORT_FILE=$@)

$(COMPACT_VT_REPORT): $(COMPACT_VIEWS)/work/vt_6_1_eco.txt $(COMPACT_VIEWS)/work/vt_6_final.txt $(SPARES_VIEWS)/work/vt_6_final.txt
	{ echo "Vt mix and leakage of attn_engine release 1.7, the compact outline, at TT with the SRAMs' typical views"; echo; \
	  echo "Release 1.7 before the Vt recovery, timing closed with LVT, RVT and SLVT"; echo; cat $(COMPACT_VIEWS)/work/vt_6_1_eco.txt; echo; \
	  echo "Release 1.7 after the Vt recovery, the final layout"; echo; cat $(COMPACT_VIEWS)/work/vt_6_final.txt; echo; \
	  echo "Release 1.4, for comparison"; echo; cat $(SPARES_VIEWS)/work/vt_6_final.txt; echo; \
	  cat $(COMPACT_FLOW)/6_leakage_report.txt; } > $@
	@echo "vt report: $@"

compact-vt-report: $(COMPACT_VT_REPORT)
	@sed -n '1,/^Release 1.4, for/p' $<

# release 1.7's views, and its Liberty's changes against release 1.5's
compact-views: $(COMPACT_FLOW)/6_final.gds $(COMPACT_VT_REPORT) spares-views status-views
	$(COMPACT_VIEW_MAKE) views
	@for corner in $(VIEW_CORNERS); do echo "Liberty at $$corner, release 1.5 against release 1.7"; \
		python3 scripts/liberty_changes.py $(STATUS_VIEWS)/attn_engine_$$corner.lib $(COMPACT_VIEWS)/attn_engine_$$corner.lib || exit 1; done

COMPACT_OWN_CHECKS := $(addprefix compact-,$(OWN_CHECKS) check-spares check-revision)

$(COMPACT_OWN_CHECKS): compact-%:
	$(COMPACT_VIEW_MAKE) $*

compact-signoff-full: compact-views
	signoff run $(COMPACT_CONFIG) $(SIGNOFF_ARGS) --out build/signoff_full_compact -j 4 \
		> $(COMPACT_LOGS)/signoff_full.log 2>&1; status=$$?; tail -n 40 $(COMPACT_LOGS)/signoff_full.log; exit $$status

.PHONY: compact-vt-report compact-views compact-signoff-full $(COMPACT_OWN_CHECKS)

# the derivative's final layout with its macro groups, channels and spare
# clusters marked
doc/figures/layout_compact.png: $(COMPACT_FLOW)/6_final.def flow/spare_picture.tcl
	@mkdir -p doc/figures $(COMPACT_LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE=$(abspath $@) RESULTS_DIR=$(COMPACT_FLOW) FLOW_SETTINGS="$(COMPACT_SETTINGS)" \
		openroad -gui -no_splash flow/spare_picture.tcl > $(COMPACT_LOGS)/spare_picture.log 2>&1 \
		|| { tail -20 $(COMPACT_LOGS)/spare_picture.log; exit 1; }
	@grep '^spare_picture:' $(COMPACT_LOGS)/spare_picture.log
	@test -s $@ || { echo "spare_picture: no image written"; exit 1; }

compact-pictures: doc/figures/layout_compact.png

# tables of the integration notes, from the final layout as it stands
compact-integration-tables:
	$(MAKE) --no-print-directory integration-tables INTEGRATION_DEF=$(COMPACT_FLOW)/6_final.def \
		INTEGRATION_NETLIST=$(COMPACT_FLOW)/6_final.v INTEGRATION_TABLES=doc/integration_tables_compact.rst
	sed -i 's/make integration-tables rewrites it/make compact-integration-tables rewrites it/' doc/integration_tables_compact.rst

.PHONY: compact-pictures compact-integration-tables

endif
