# release 1.5: the error cause in IRQ_STATUS and revision 3, a metal-only ECO
# on release 1.4's final layout

STATUS_SOURCE := eco/error_status
STATUS := build/eco/error_status
STATUS_FLOW := $(STATUS)/flow
STATUS_LOGS := $(STATUS_FLOW)/logs
STATUS_VIEWS := $(STATUS)/views
STATUS_CONFIG := signoff/attn_engine_error_status.toml
STATUS_RTL_PATCHES := eco/irq_error/rtl.patch grade/spares/rtl.patch $(STATUS_SOURCE)/rtl.patch
STATUS_TB_PATCHES := eco/irq_error/tb.patch $(STATUS_SOURCE)/tb.patch
STATUS_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(STATUS_SOURCE)/design.json)

.PHONY: status-patch status-signoff-ci status-mutants status-mutants-fault

ifeq ($(GRADE_NESTED),)

# release 1.1's and release 1.4's RTL patches and then release 1.5's on a copy,
# and release 1.1's testbench patch and then release 1.5's on a copy
$(STATUS)/patch.sum: $(STATUS_RTL_PATCHES) $(STATUS_TB_PATCHES) $(RTL) $(BENCH_SOURCES) FORCE
	@mkdir -p $(@D)
	@$(SUM) $@ $(STATUS_RTL_PATCHES) $(STATUS_TB_PATCHES) $(RTL) $(BENCH_SOURCES)

$(STATUS)/patched: $(STATUS)/patch.sum
	rm -rf $(STATUS)/rtl $(STATUS)/tb $@
	cp -r rtl tb $(STATUS)/
	for patch in $(STATUS_RTL_PATCHES) $(STATUS_TB_PATCHES); do \
		patch -p1 -s -d $(STATUS) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(STATUS_RTL): $(STATUS)/patched

$(STATUS)/synth_design.json: $(STATUS_SOURCE)/design.json $(STATUS)/patched
	sed 's#"$(STATUS)/#"#' $< > $@

status-patch: $(STATUS)/patched $(STATUS)/synth_design.json

# sign-off's function checks on release 1.5's RTL, in CI
status-signoff-ci: status-patch
	signoff run $(STATUS_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci_error_status -j $(NUM_CORES)

# hand-written mutants of release 1.5's change, each of which the testbench
# must fail, and the check's planted fault, a mutant that changes only a comment
STATUS_MUTANT_CHECK = python3 scripts/eco_mutants.py --design $(STATUS_SOURCE)/design.json --copy $(STATUS) \
	--simulator "$(BENCH_SIM)" --memory-models $(MEMORY_MODELS) --cell-models $(CELL_MODELS) \
	--first +test=irq_status --first +test=registers

status-mutants: $(STATUS)/patched
	@mkdir -p $(STATUS_LOGS)
	@$(STATUS_MUTANT_CHECK) --mutants tests/cases/error_status_mutants.ini --work $(STATUS)/mutants \
		> $(STATUS_LOGS)/status_mutants.log 2>&1; status=$$?; cat $(STATUS_LOGS)/status_mutants.log; exit $$status

status-mutants-fault: $(STATUS)/patched
	@mkdir -p $(STATUS_LOGS)
	@$(STATUS_MUTANT_CHECK) --mutants tests/faults/error_status_mutants_null.ini --work $(STATUS)/mutants_fault \
		> $(STATUS_LOGS)/status_mutants_fault.log 2>&1; status=$$?; tail -n 3 $(STATUS_LOGS)/status_mutants_fault.log; \
		if [ $$status -ne 0 ] && grep -q '^comment_only: SURVIVED' $(STATUS_LOGS)/status_mutants_fault.log; \
		then echo "status-mutants-fault: the planted fault was caught"; \
		else echo "status-mutants-fault: the check passed its planted fault"; exit 1; fi

# the patched RTL synthesized as release 1.4 is, for sign-off's equivalence
# and RTL checks and for the project's own equivalence proof
STATUS_SYNTH := $(STATUS)/synth
STATUS_SETTINGS := grade/1200mhz/settings.tcl grade/spares/settings.tcl
STATUS_SDC := constraints/attn_engine_1200mhz_func.sdc

$(STATUS_SYNTH)/synth.sum: $(STATUS)/synth_design.json $(STATUS)/patched $(SYNTH_SCRIPT) flow/settings.tcl \
		$(STATUS_SETTINGS) $(STATUS_SDC) FORCE
	@mkdir -p $(@D)
	@$(SUM) $@ $(STATUS)/synth_design.json $(STATUS)/rtl/*.sv $(SYNTH_SCRIPT) flow/settings.tcl $(STATUS_SETTINGS) $(STATUS_SDC)

$(STATUS_SYNTH)/1_synth.v: $(STATUS_SYNTH)/synth.sum
	@mkdir -p $(STATUS_SYNTH)/logs
	rm -rf $(STATUS_SYNTH)/1_synth.stages
	env FLOW_SETTINGS="$(STATUS_SETTINGS)" $(call synth_run,$(STATUS)/synth_design.json,$(STATUS_SDC),$@,$(STATUS_SYNTH)/1_synth.stages,$(STATUS_SYNTH)/logs/1_synth.log)

status-synth: $(STATUS_SYNTH)/1_synth.v

# The ECO on a copy of release 1.4's final database. STATUS_ECO=eco_unchanged
# runs the same script with the change switched off, which sign-off must fail.
STATUS_ECO ?= flow
STATUS_OUT := $(STATUS)/$(STATUS_ECO)
STATUS_CHANGES := $(if $(filter flow,$(STATUS_ECO)),1,0)
STATUS_COMMON := flow/settings.tcl flow/corners.tcl flow/extraction.tcl $(STATUS_SETTINGS) $(STATUS_SDC) constraints/attn_engine_shift.sdc
STATUS_ECO_INPUTS := $(SPARES_FLOW)/6_final.odb $(SPARES_FLOW)/6_final.spef $(STATUS_SOURCE)/eco_stage.tcl $(STATUS_COMMON)

status_session = env RESULTS_DIR=$(STATUS_OUT) FLOW_SETTINGS="$(STATUS_SETTINGS)" $(3) $(pnr_script) $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }

$(STATUS_OUT)/eco.sum: $(STATUS_ECO_INPUTS) FORCE
	@mkdir -p $(@D)/logs
	@echo "changes $(STATUS_CHANGES)" > $(STATUS_OUT)/eco.changes
	@$(SUM) $@ $(STATUS_ECO_INPUTS) $(STATUS_OUT)/eco.changes

$(STATUS_OUT)/6_final.odb $(STATUS_OUT)/6_final.def $(STATUS_OUT)/6_final.v $(STATUS_OUT)/6_final.spef $(STATUS_OUT)/touched_nets.txt \
		$(STATUS_OUT)/spares_used.txt &: $(STATUS_OUT)/eco.sum
	$(call status_session,$(STATUS_SOURCE)/eco_stage.tcl,$(STATUS_OUT)/logs/6_eco.log,STAGE_CORNER=ss \
		ECO_DB=$(SPARES_FLOW)/6_final.odb ECO_SPEF=$(SPARES_FLOW)/6_final.spef ECO_OUT=$(STATUS_OUT) ECO_CHANGES=$(STATUS_CHANGES))
	@grep -E '^(read data register|equation|gate |spares used|revision bit|no change|eco:)' $(STATUS_OUT)/logs/6_eco.log

# setup and hold through the touched nets, one corner and one mode a session
$(STATUS_OUT)/eco_timing_%.txt: $(STATUS_OUT)/6_final.odb $(STATUS_SOURCE)/eco_timing.tcl
	$(call status_session,$(STATUS_SOURCE)/eco_timing.tcl,$@,STAGE_CORNER=$(word 1,$(subst _, ,$*)) \
		ECO_MODE=$(word 2,$(subst _, ,$*)) ECO_OUT=$(STATUS_OUT))
	@grep -E '^(eco timing|design):' $@

STATUS_TIMING := $(foreach run,ss_func ff_func ss_shift ff_shift,$(STATUS_OUT)/eco_timing_$(run).txt)

$(STATUS_OUT)/6_final.gds: $(STATUS_OUT)/6_final.def flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --tech $(PLATFORM)/KLayout/asap7.lyt --top attn_engine --allow-empty 'fakeram_.*' \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)) $< $@ \
		> $(STATUS_OUT)/logs/6_gds.log 2>&1 || { tail -30 $(STATUS_OUT)/logs/6_gds.log; exit 1; }

# The spares that the ECO took must be the release's committed list.
status-used: $(STATUS_OUT)/spares_used.txt
	@grep -v '^#' $(STATUS_SOURCE)/spares_used.txt | diff - $< \
		&& echo "spares used: as listed in $(STATUS_SOURCE)/spares_used.txt" \
		|| { echo "spares used: the ECO's spares differ from $(STATUS_SOURCE)/spares_used.txt"; exit 1; }

status-eco: $(STATUS_OUT)/6_final.gds $(STATUS_TIMING) $(STATUS_SYNTH)/1_synth.v
	$(if $(filter flow,$(STATUS_ECO)),@$(MAKE) --no-print-directory status-used)

.PHONY: status-synth status-eco status-used

# The project's own proof of the ECO's netlist, scan_en held low, against the
# patched RTL; on the unchanged run it must fail.
$(STATUS_OUT)/equivalence.sum: $(STATUS_OUT)/6_final.v $(STATUS_SYNTH)/1_synth.v FORCE
	@$(SUM) $@ $(STATUS_OUT)/6_final.v $(STATUS)/synth_design.json $(STATUS_RTL) $(EQUIV_SCRIPT)

$(STATUS_OUT)/equivalence.pass: $(STATUS_OUT)/equivalence.sum
	rm -f $@
	$(call equiv_run,$(STATUS)/synth_design.json,$(STATUS_OUT)/6_final.v,$(STATUS_SYNTH)/1_synth.stages,$(STATUS_OUT)/equivalence,$(STATUS_OUT)/logs/equivalence.log)
	tail -n 1 $(STATUS_OUT)/logs/equivalence.log | tee $@

status-equivalence: $(STATUS_OUT)/equivalence.pass

.PHONY: status-equivalence

# Views and own checks of release 1.5 come from the targets of release 1.0,
# run on the ECO's folder with release 1.5's RTL, constraints and settings.
# The databases are taken as they stand, so that no stage runs there.
STATUS_FLOW_VIEW_VARS := ECO_NESTED=1 GRADE_NESTED=1 FLOW=$(STATUS_FLOW) LOGS=$(STATUS_LOGS) VIEWS=$(STATUS_VIEWS) \
	DESIGN_JSON=$(STATUS)/synth_design.json FUNC_SDC=$(STATUS_SDC) FLOW_SETTINGS="$(STATUS_SETTINGS)" \
	SIMCHECKS=$(STATUS)/simchecks SIM_NETLIST=$(STATUS_FLOW)/6_final.v RESET_RTL="$(STATUS_RTL)" \
	FLOORPLAN_DB=$(SPARES_FLOW)/2_1_floorplan.odb PLACE_DB=$(STATUS_FLOW)/6_final.odb \
	SPARES_USED=$(STATUS_SOURCE)/spares_used.txt CHECK_REVISION=3
STATUS_VT_REPORT := $(STATUS_VIEWS)/attn_engine_vt_leakage.rpt
STATUS_BUILT := $(addprefix $(STATUS_FLOW)/6_final.,odb def v spef gds) $(SPARES_FLOW)/2_1_floorplan.odb $(STATUS_VT_REPORT)
STATUS_VIEW_MAKE := $(MAKE) --no-print-directory $(STATUS_FLOW_VIEW_VARS) VT_REPORT=$(STATUS_VT_REPORT) \
	$(addprefix -o ,$(STATUS_BUILT))

# Vt mix and leakage at TT, release 1.4's final layout against release 1.5's
$(STATUS_VIEWS)/work/vt_eco.sum: $(STATUS_FLOW)/6_final.odb FORCE
	@mkdir -p $(@D)
	@$(SUM) $@ $< $(STATUS_FLOW)/6_final.spef flow/vt_leakage.tcl $(STATUS_COMMON)

$(STATUS_VIEWS)/work/vt_eco.txt: $(STATUS_VIEWS)/work/vt_eco.sum
	$(call status_session,flow/vt_leakage.tcl,$(STATUS_LOGS)/vt_leakage.log,STAGE_CORNER=ss CHECK_DB=$(STATUS_FLOW)/6_final.odb \
		CHECK_SPEF=$(STATUS_FLOW)/6_final.spef REPORT_FILE=$@)

$(STATUS_VT_REPORT): $(SPARES_VIEWS)/work/vt_6_final.txt $(STATUS_VIEWS)/work/vt_eco.txt
	{ echo "Vt mix and leakage of attn_engine release 1.5, a metal-only ECO on release 1.4, at TT with the SRAMs' typical views"; echo; \
	  echo "Release 1.5, the ECO's final layout"; echo; cat $(STATUS_VIEWS)/work/vt_eco.txt; echo; \
	  echo "Release 1.4, the final layout that the ECO starts from"; echo; cat $(SPARES_VIEWS)/work/vt_6_final.txt; } > $@
	@echo "vt report: $@"

status-vt-report: $(STATUS_VT_REPORT)
	@sed -n '1,/^Release 1.4, the final/p' $<

# release 1.5's views, its LEF against release 1.4's, and its Liberty's changes
status-views: status-eco $(STATUS_VT_REPORT) spares-views
	$(STATUS_VIEW_MAKE) views
	@$(MAKE) --no-print-directory status-compare-lef
	@for corner in $(VIEW_CORNERS); do echo "Liberty at $$corner, release 1.4 against release 1.5"; \
		python3 scripts/liberty_changes.py $(SPARES_VIEWS)/attn_engine_$$corner.lib $(STATUS_VIEWS)/attn_engine_$$corner.lib || exit 1; done

status-compare-lef:
	python3 scripts/compare_lef.py $(SPARES_VIEWS)/attn_engine.lef $(STATUS_VIEWS)/attn_engine.lef

STATUS_OWN_CHECKS := $(addprefix status-,$(OWN_CHECKS) check-spares check-revision)

$(STATUS_OWN_CHECKS): status-%:
	$(STATUS_VIEW_MAKE) $*

status-signoff-full: status-views
	signoff run $(STATUS_CONFIG) $(SIGNOFF_ARGS) --out build/signoff_full_error_status -j 4 \
		> $(STATUS_LOGS)/signoff_full.log 2>&1; status=$$?; tail -n 40 $(STATUS_LOGS)/signoff_full.log; exit $$status

# The no-change run, judged by the same configuration on the checks that a
# metal-only change decides, must fail. The goals are left out, since the
# locked ones need the testbench's figures.
STATUS_UNCHANGED_CHECKS := lock,design,structure,frozen,equiv,rtl,routing,lvs,drc

status-unchanged-signoff:
	$(MAKE) --no-print-directory STATUS_ECO=eco_unchanged status-eco
	signoff run $(STATUS_CONFIG) -D eco=eco_unchanged --only $(STATUS_UNCHANGED_CHECKS) --out build/signoff_error_status_unchanged -j 4 \
		> $(STATUS)/eco_unchanged/signoff.log 2>&1; status=$$?; tail -n 30 $(STATUS)/eco_unchanged/signoff.log; \
		if [ $$status -ne 0 ]; then echo "status-unchanged-signoff: sign-off failed the unchanged layout"; \
		else echo "status-unchanged-signoff: sign-off passed a layout with no change"; exit 1; fi

.PHONY: status-vt-report status-views status-compare-lef status-signoff-full status-unchanged-signoff $(STATUS_OWN_CHECKS)

# the used spares and the rerouted nets in the south centre of release 1.5's layout
doc/figures/eco_error_status.png: $(STATUS_FLOW)/6_final.def $(STATUS_FLOW)/touched_nets.txt $(STATUS_SOURCE)/spares_used.txt \
		flow/eco_spares_picture.tcl
	@mkdir -p doc/figures $(STATUS_LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE=$(abspath $@) RESULTS_DIR=$(STATUS_FLOW) FLOW_SETTINGS="$(STATUS_SETTINGS)" \
		USED_SPARES=$(STATUS_SOURCE)/spares_used.txt TOUCHED_NETS=$(STATUS_FLOW)/touched_nets.txt \
		openroad -gui -no_splash flow/eco_spares_picture.tcl > $(STATUS_LOGS)/eco_picture.log 2>&1 \
		|| { tail -20 $(STATUS_LOGS)/eco_picture.log; exit 1; }
	@grep '^eco_spares_picture:' $(STATUS_LOGS)/eco_picture.log
	@test -s $@ || { echo "eco_spares_picture: no image written"; exit 1; }

status-picture: doc/figures/eco_error_status.png

# the spare map of the integration notes with release 1.5's used spares, from
# the ECO's layout as it stands
status-map:
	python3 scripts/spare_map.py $(STATUS_FLOW)/6_final.def --used $(STATUS_SOURCE)/spares_used.txt \
		--used-by "used by release 1.5" --make-target status-map --output doc/spare_map_error_status.rst

.PHONY: status-picture status-map
endif
