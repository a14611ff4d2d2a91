# leakage recovery by Vt swaps on the release 1.1 layout

LEAK_SOURCE := eco/leakage
LEAK := build/eco/leakage
LEAK_FLOW := $(LEAK)/flow
LEAK_LOGS := $(LEAK_FLOW)/logs
LEAK_VIEWS := $(LEAK)/views
LEAK_SCRIPTS := $(addprefix $(LEAK_SOURCE)/,stage.sh tt_leakage.py session.tcl baseline.tcl swap.tcl check.tcl final.tcl ff_rows.tcl)
LEAK_COMPARE_SCRIPTS := $(addprefix $(LEAK_SOURCE)/,ff_compare.tcl ff_alone.tcl ff_table.py) flow/corners.tcl

.PHONY: leakage-layout leakage-gds leakage-views leakage-ff-compare leakage-signoff-full

# the swaps on release 1.1's final database
LEAK_STAGE_INPUTS := $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.spef $(LEAK_SCRIPTS) flow/settings.tcl \
	constraints/attn_engine_func.sdc constraints/attn_engine_shift.sdc

$(LEAK_FLOW)/6_final.sum: $(LEAK_STAGE_INPUTS) FORCE
	@mkdir -p $(@D)
	@$(SUM) $@ $(LEAK_STAGE_INPUTS)

$(LEAK_FLOW)/6_final.odb $(LEAK_FLOW)/6_final.def $(LEAK_FLOW)/6_final.v $(LEAK_FLOW)/6_final.spef &: $(LEAK_FLOW)/6_final.sum
	RUN_SESSION="$(pnr_script)" START_DB=$(ECO_FLOW)/6_final.odb START_SPEF=$(ECO_FLOW)/6_final.spef \
		RESULTS_DIR=$(LEAK_FLOW) LIB_DIR=$(PLATFORM)/lib/NLDM $(LEAK_SOURCE)/stage.sh
	@cat $(LEAK_FLOW)/6_leakage_report.txt

leakage-layout: $(LEAK_FLOW)/6_final.odb

# The rows that the stage's last FF session sampled, timed again in a new
# session with the FF views alone, in the static timer alone, and in the
# flow's session with both corners loaded.
LEAK_ROWS := $(LEAK_FLOW)/work/ff_rows_stage.tsv
LEAK_COMPARE := $(LEAK_FLOW)/6_leakage_ff_compare.txt

$(LEAK_COMPARE): $(LEAK_FLOW)/6_final.odb $(LEAK_COMPARE_SCRIPTS)
	@mkdir -p $(LEAK_LOGS)
	for session in alone two_corner; do \
		$(call pnr_check,$(LEAK_SOURCE)/ff_compare.tcl,$(LEAK_FLOW)/6_final.odb,$(LEAK_LOGS)/ff_compare_$$session.log,\
			STAGE_SESSION=$$session STAGE_CORNER=ff STAGE_DB=$(LEAK_FLOW)/6_final.odb STAGE_SPEF=$(LEAK_FLOW)/6_final.spef \
			STAGE_ROWS=$(LEAK_ROWS) STAGE_OUT=$(LEAK_FLOW)/work/ff_rows_$$session.tsv) \
	done
	STAGE_NETLIST=$(LEAK_FLOW)/6_final.v STAGE_SPEF=$(LEAK_FLOW)/6_final.spef STAGE_ROWS=$(LEAK_ROWS) \
		STAGE_OUT=$(LEAK_FLOW)/work/ff_rows_timer.tsv sta -no_init -no_splash -threads $(NUM_CORES) -exit \
		$(LEAK_SOURCE)/ff_alone.tcl > $(LEAK_LOGS)/ff_compare_timer.log 2>&1 || { tail -20 $(LEAK_LOGS)/ff_compare_timer.log; exit 1; }
	@echo "arc warnings in the two-corner session: $$(grep -c STA-1122 $(LEAK_LOGS)/ff_compare_two_corner.log)"
	python3 $(LEAK_SOURCE)/ff_table.py --output $@ --session "stage, FF views alone" $(LEAK_ROWS) \
		--session "new session, FF views alone" $(LEAK_FLOW)/work/ff_rows_alone.tsv \
		--session "static timer, FF views alone" $(LEAK_FLOW)/work/ff_rows_timer.tsv \
		--session "flow's session, SS and FF views" $(LEAK_FLOW)/work/ff_rows_two_corner.tsv

leakage-ff-compare: $(LEAK_COMPARE)

$(LEAK_FLOW)/6_gds.sum: $(LEAK_FLOW)/6_final.def FORCE
	@$(SUM) $@ $< flow/stream_gds.py

$(LEAK_FLOW)/6_final.gds: $(LEAK_FLOW)/6_gds.sum
	$(PYTHON_EXE) flow/stream_gds.py --tech $(PLATFORM)/KLayout/asap7.lyt --top attn_engine --allow-empty 'fakeram_.*' \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)) $(LEAK_FLOW)/6_final.def $@ \
		> $(LEAK_LOGS)/6_gds.log 2>&1 || { tail -30 $(LEAK_LOGS)/6_gds.log; exit 1; }

leakage-gds: $(LEAK_FLOW)/6_final.gds

# Views and own checks of release 1.2 come from the targets of release 1.0,
# run on its folders, with release 1.1's RTL. The databases are taken as they
# stand, so that no stage of the earlier releases runs there.
LEAK_VT_REPORT := $(LEAK_VIEWS)/attn_engine_vt_leakage.rpt
LEAK_BUILT := $(addprefix $(LEAK_FLOW)/6_final.,odb def v spef gds) $(FLOW)/2_1_floorplan.odb $(LEAK_VT_REPORT)
LEAK_MAKE := $(MAKE) --no-print-directory ECO_NESTED=1 FLOW=$(LEAK_FLOW) VIEWS=$(LEAK_VIEWS) VT_REPORT=$(LEAK_VT_REPORT) \
	SIMCHECKS=$(LEAK)/simchecks SIM_NETLIST=$(LEAK_FLOW)/6_final.v RESET_RTL="$(ECO_RTL)" \
	FLOORPLAN_DB=$(FLOW)/2_1_floorplan.odb PLACE_DB=$(LEAK_FLOW)/6_final.odb $(addprefix -o ,$(LEAK_BUILT))

# Vt mix and leakage at TT, release 1.1 against release 1.2
$(LEAK_VIEWS)/work/vt_leakage.sum: $(LEAK_FLOW)/6_final.odb FORCE
	@mkdir -p $(@D)
	@$(SUM) $@ $< $(LEAK_FLOW)/6_final.spef flow/vt_leakage.tcl flow/settings.tcl $(FUNC_SDC)

$(LEAK_VIEWS)/work/vt_leakage.txt: $(LEAK_VIEWS)/work/vt_leakage.sum
	$(call pnr_check,flow/vt_leakage.tcl,$(LEAK_FLOW)/6_final.odb,$(LEAK_LOGS)/vt_leakage.log,CHECK_SPEF=$(LEAK_FLOW)/6_final.spef REPORT_FILE=$@)

$(LEAK_VT_REPORT): $(ECO_VIEWS)/work/vt_eco.txt $(LEAK_VIEWS)/work/vt_leakage.txt $(LEAK_FLOW)/6_final.odb
	{ echo "Vt mix and leakage of attn_engine release 1.2, at TT with the SRAMs' typical views"; echo; \
	  echo "Release 1.1, the final layout that the leakage recovery starts from"; echo; cat $(ECO_VIEWS)/work/vt_eco.txt; echo; \
	  echo "Release 1.2, after the Vt swaps"; echo; cat $(LEAK_VIEWS)/work/vt_leakage.txt; echo; \
	  cat $(LEAK_FLOW)/6_leakage_report.txt; } > $@
	@echo "vt report: $@"

leakage-views: $(LEAK_FLOW)/6_final.gds $(LEAK_VT_REPORT) $(LEAK_COMPARE) eco-views
	$(LEAK_MAKE) views
	@cmp -s $(ECO_VIEWS)/attn_engine.lef $(LEAK_VIEWS)/attn_engine.lef \
		&& echo "abstract LEF: release 1.2's equals release 1.1's" \
		|| { echo "abstract LEF: release 1.2's differs from release 1.1's"; diff $(ECO_VIEWS)/attn_engine.lef $(LEAK_VIEWS)/attn_engine.lef | head -20; }
	@for corner in $(VIEW_CORNERS); do echo "Liberty at $$corner, release 1.1 against release 1.2"; \
		python3 scripts/liberty_changes.py $(ECO_VIEWS)/attn_engine_$$corner.lib $(LEAK_VIEWS)/attn_engine_$$corner.lib || exit 1; \
		echo "leakage figures in the $$corner views: $$(grep -c cell_leakage_power $(ECO_VIEWS)/attn_engine_$$corner.lib) and $$(grep -c cell_leakage_power $(LEAK_VIEWS)/attn_engine_$$corner.lib)"; done

LEAK_OWN_CHECKS := $(addprefix leakage-,$(OWN_CHECKS))

$(LEAK_OWN_CHECKS): leakage-%:
	$(LEAK_MAKE) $*

leakage-signoff-full: leakage-views
	signoff run signoff/attn_engine_leakage.toml $(SIGNOFF_ARGS) --out build/signoff_full_leakage -j 4 \
		> $(LEAK_LOGS)/signoff_full.log 2>&1; status=$$?; tail -n 40 $(LEAK_LOGS)/signoff_full.log; exit $$status

.PHONY: $(LEAK_OWN_CHECKS)

# release 1.2's final layout with its cells coloured by Vt
doc/figures/vt_leakage.png: $(LEAK_FLOW)/6_final.def flow/vt_picture.tcl
	@mkdir -p doc/figures $(LEAK_LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE=$(abspath $@) RESULTS_DIR=$(LEAK_FLOW) \
		openroad -gui -no_splash flow/vt_picture.tcl > $(LEAK_LOGS)/vt_picture.log 2>&1 \
		|| { tail -20 $(LEAK_LOGS)/vt_picture.log; exit 1; }
	@grep '^vt_picture:' $(LEAK_LOGS)/vt_picture.log
	@test -s $@ || { echo "vt_picture: no image written"; exit 1; }

leakage-picture: doc/figures/vt_leakage.png

.PHONY: leakage-picture
