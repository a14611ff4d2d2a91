# error interrupt ECO on the release 1.0 layout

ECO_SOURCE := eco/irq_error
ECO := build/eco/irq_error
ECO_FLOW := $(ECO)/flow
ECO_LOGS := $(ECO_FLOW)/logs
ECO_VIEWS := $(ECO)/views
ECO_PATCHES := $(ECO_SOURCE)/rtl.patch $(ECO_SOURCE)/tb.patch
ECO_RTL := $(addprefix $(ECO)/,$(RTL))
BENCH_SOURCES := $(wildcard tb/*.sv)

# changed registers, by name up to the synthesis suffix, and changed outputs
ECO_REGISTERS := u_regs.irq_error_enable u_regs.s_axil_rdata[0] u_regs.s_axil_rdata[1]
ECO_PORTS := irq

.PHONY: eco-patch eco-synth eco-layout eco-gds eco-views eco-signoff-ci

# patched copies of the RTL and the testbench
$(ECO)/patch.sum: $(ECO_PATCHES) $(RTL) $(BENCH_SOURCES) FORCE
	@mkdir -p $(@D)
	@$(SUM) $@ $(ECO_PATCHES) $(RTL) $(BENCH_SOURCES)

$(ECO)/patched: $(ECO)/patch.sum
	rm -rf $(ECO)/rtl $(ECO)/tb $@
	cp -r rtl tb $(ECO)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(ECO_RTL): $(ECO)/patched

eco-patch: $(ECO)/patched

# synthesis of the patched RTL, from a description whose paths start at the copy
$(ECO_FLOW)/1_synth.sum: $(ECO)/patched $(ECO_SOURCE)/design.json $(SYNTH_SCRIPT) flow/settings.tcl $(FUNC_SDC) FORCE
	@mkdir -p $(@D)
	@$(SUM) $@ $(ECO_SOURCE)/design.json $(ECO_RTL) $(SYNTH_SCRIPT) flow/settings.tcl $(FUNC_SDC)

$(ECO_FLOW)/1_synth.v: $(ECO_FLOW)/1_synth.sum
	@mkdir -p $(ECO_LOGS)
	sed 's#"$(ECO)/#"#' $(ECO_SOURCE)/design.json > $(ECO)/synth_design.json
	rm -rf $(ECO_FLOW)/1_synth.stages
	$(call synth_run,$(ECO)/synth_design.json,$(FUNC_SDC),$@,$(ECO_FLOW)/1_synth.stages,$(ECO_LOGS)/1_synth.log)

eco-synth: $(ECO_FLOW)/1_synth.v

# fan-in cones of the changed registers and outputs in the new netlist
$(ECO_FLOW)/cones.tcl: $(ECO_FLOW)/1_synth.v flow/eco_cones.py
	python3 flow/eco_cones.py $< $(addprefix --register ,$(ECO_REGISTERS)) $(addprefix --port ,$(ECO_PORTS)) --output $@

# the cones taken into release 1.0's final database, placed, routed and repaired
ECO_STAGE_INPUTS := $(FLOW)/6_final.odb $(FLOW)/6_final.spef $(ECO_FLOW)/cones.tcl $(ECO_SOURCE)/eco_stage.tcl \
	flow/extraction.tcl flow/corners.tcl $(LAYOUT_COMMON) $(FUNC_SDC)

$(ECO_FLOW)/6_final.sum: $(ECO_STAGE_INPUTS) FORCE
	@$(SUM) $@ $(ECO_STAGE_INPUTS)

$(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.v $(ECO_FLOW)/6_final.spef &: $(ECO_FLOW)/6_final.sum
	@mkdir -p $(ECO_LOGS)
	$(call pnr_check,$(ECO_SOURCE)/eco_stage.tcl,$(FLOW)/6_final.odb,$(ECO_LOGS)/6_eco.log,RESULTS_DIR=$(ECO_FLOW) \
		START_SPEF=$(FLOW)/6_final.spef ECO_CONES=$(ECO_FLOW)/cones.tcl)
	@grep -A40 '^ECO summary' $(ECO_FLOW)/6_eco_report.txt

eco-layout: $(ECO_FLOW)/6_final.odb

$(ECO_FLOW)/6_gds.sum: $(ECO_FLOW)/6_final.def FORCE
	@$(SUM) $@ $< flow/stream_gds.py

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_gds.sum
	$(PYTHON_EXE) flow/stream_gds.py --tech $(PLATFORM)/KLayout/asap7.lyt --top attn_engine --allow-empty 'fakeram_.*' \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)) $(ECO_FLOW)/6_final.def $@ \
		> $(ECO_LOGS)/6_gds.log 2>&1 || { tail -30 $(ECO_LOGS)/6_gds.log; exit 1; }

eco-gds: $(ECO_FLOW)/6_final.gds

# sign-off's function checks on the patched RTL
eco-signoff-ci: $(ECO)/patched
	signoff run signoff/attn_engine_irq_error.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci_irq_error -j $(NUM_CORES)

# Views and own checks of the ECO come from the targets of release 1.0, run on
# the ECO's folders. The ECO's databases are taken as they stand, so that no
# stage of release 1.0's flow runs there.
ECO_VT_REPORT := $(ECO_VIEWS)/attn_engine_vt_leakage.rpt
ECO_BUILT := $(addprefix $(ECO_FLOW)/6_final.,odb def v spef gds) $(FLOW)/2_1_floorplan.odb $(ECO_VT_REPORT)
ECO_MAKE := $(MAKE) --no-print-directory ECO_NESTED=1 FLOW=$(ECO_FLOW) VIEWS=$(ECO_VIEWS) VT_REPORT=$(ECO_VT_REPORT) \
	SIMCHECKS=$(ECO)/simchecks SIM_NETLIST=$(ECO_FLOW)/6_final.v RESET_RTL="$(ECO_RTL)" \
	FLOORPLAN_DB=$(FLOW)/2_1_floorplan.odb PLACE_DB=$(ECO_FLOW)/6_final.odb $(addprefix -o ,$(ECO_BUILT))

# Vt mix and leakage at TT, release 1.0's final layout against the ECO's
$(ECO_VIEWS)/work/vt_eco.sum: $(ECO_FLOW)/6_final.odb FORCE
	@mkdir -p $(@D)
	@$(SUM) $@ $< $(ECO_FLOW)/6_final.spef flow/vt_leakage.tcl flow/settings.tcl $(FUNC_SDC)

$(ECO_VIEWS)/work/vt_eco.txt: $(ECO_VIEWS)/work/vt_eco.sum
	$(call pnr_check,flow/vt_leakage.tcl,$(ECO_FLOW)/6_final.odb,$(ECO_LOGS)/vt_leakage.log,CHECK_SPEF=$(ECO_FLOW)/6_final.spef REPORT_FILE=$@)

$(ECO_VT_REPORT): $(VIEW_WORK)/vt_after.txt $(ECO_VIEWS)/work/vt_eco.txt $(ECO_FLOW)/6_final.odb
	{ echo "Vt mix and leakage of attn_engine release 1.1, at TT with the SRAMs' typical views"; echo; \
	  echo "Release 1.0, the final layout that the ECO starts from"; echo; cat $(VIEW_WORK)/vt_after.txt; echo; \
	  echo "Release 1.1, the ECO's final layout"; echo; cat $(ECO_VIEWS)/work/vt_eco.txt; echo; \
	  sed -n '/^ECO summary/,/^removed cells/p' $(ECO_FLOW)/6_eco_report.txt; } > $@
	@echo "vt report: $@"

eco-views: $(ECO_FLOW)/6_final.gds $(ECO_VT_REPORT) $(HANDOFF_VIEWS)
	$(ECO_MAKE) views
	@cmp -s $(ABSTRACT_LEF) $(ECO_VIEWS)/attn_engine.lef \
		&& echo "abstract LEF: the ECO's equals release 1.0's" \
		|| { echo "abstract LEF: the ECO's differs from release 1.0's"; diff $(ABSTRACT_LEF) $(ECO_VIEWS)/attn_engine.lef | head -20; }
	@for corner in $(VIEW_CORNERS); do echo "Liberty at $$corner, release 1.0 against the ECO"; \
		python3 scripts/liberty_changes.py $(VIEWS)/attn_engine_$$corner.lib $(ECO_VIEWS)/attn_engine_$$corner.lib || exit 1; done

ECO_OWN_CHECKS := $(addprefix eco-,$(OWN_CHECKS))

$(ECO_OWN_CHECKS): eco-%:
	$(ECO_MAKE) $*

eco-signoff-full: eco-views
	signoff run signoff/attn_engine_irq_error.toml $(SIGNOFF_ARGS) --out build/signoff_full_irq_error -j 4 \
		> $(ECO_LOGS)/signoff_full.log 2>&1; status=$$?; tail -n 40 $(ECO_LOGS)/signoff_full.log; exit $$status

.PHONY: eco-signoff-full $(ECO_OWN_CHECKS)

# hand-written mutants of the change, each of which the testbench must fail,
# and the check's planted fault, a mutant that changes only a comment
ECO_MUTANT_CHECK = python3 scripts/eco_mutants.py --design $(ECO_SOURCE)/design.json --copy $(ECO) \
	--simulator "$(BENCH_SIM)" --memory-models $(MEMORY_MODELS) --cell-models $(CELL_MODELS) \
	--first +test=irq_error --first +test=registers

eco-mutants: $(ECO)/patched
	@mkdir -p $(ECO_LOGS)
	@$(ECO_MUTANT_CHECK) --mutants tests/cases/irq_error_mutants.ini --work $(ECO)/mutants \
		> $(ECO_LOGS)/eco_mutants.log 2>&1; status=$$?; cat $(ECO_LOGS)/eco_mutants.log; exit $$status

eco-mutants-fault: $(ECO)/patched
	@mkdir -p $(ECO_LOGS)
	@$(ECO_MUTANT_CHECK) --mutants tests/faults/irq_error_mutants_null.ini --work $(ECO)/mutants_fault \
		> $(ECO_LOGS)/eco_mutants_fault.log 2>&1; status=$$?; tail -n 3 $(ECO_LOGS)/eco_mutants_fault.log; \
		if [ $$status -ne 0 ] && grep -q '^comment_only: SURVIVED' $(ECO_LOGS)/eco_mutants_fault.log; \
		then echo "eco-mutants-fault: the planted fault was caught"; \
		else echo "eco-mutants-fault: the check passed its planted fault"; exit 1; fi

.PHONY: eco-mutants eco-mutants-fault

# tables of the integration notes for release 1.1, read from the ECO's final layout
eco-integration-tables:
	$(MAKE) --no-print-directory integration-tables INTEGRATION_DEF=$(ECO_FLOW)/6_final.def \
		INTEGRATION_NETLIST=$(ECO_FLOW)/6_final.v INTEGRATION_TABLES=doc/integration_tables_irq_error.rst
	sed -i 's/make integration-tables rewrites it/make eco-integration-tables rewrites it/' doc/integration_tables_irq_error.rst

.PHONY: eco-integration-tables

# picture of the ECO's layout around the added cells, which are drawn highlighted
doc/figures/eco_irq_error.png: $(ECO_FLOW)/6_final.def $(FLOW)/6_final.def flow/eco_picture.tcl
	@mkdir -p doc/figures $(ECO_LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE=$@ RESULTS_DIR=$(ECO_FLOW) BASE_DEF=$(FLOW)/6_final.def \
		openroad -gui -no_splash flow/eco_picture.tcl > $(ECO_LOGS)/eco_picture.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/eco_picture.log; exit 1; }
	@grep '^eco_picture:' $(ECO_LOGS)/eco_picture.log

eco-picture: doc/figures/eco_irq_error.png

.PHONY: eco-picture

# The bench model's rule for ZERO_ROWS after a core reset, as it stood before
# the testbench revision, must fail release 1.1's RTL in the irq_error run.
BENCH_FAULT := $(ECO)/bench_fault

eco-bench-fault: $(ECO)/patched
	@rm -rf $(BENCH_FAULT) && mkdir -p $(BENCH_FAULT) $(ECO_LOGS)
	@cp -r $(ECO)/tb $(BENCH_FAULT)/tb
	@patch -p1 -s -d $(BENCH_FAULT) --no-backup-if-mismatch < tests/faults/bench_zero_rows_model.patch
	@$(BENCH_SIM) --top attn_engine_tb $(ECO_RTL) $(BENCH_FAULT)/tb/attn_tb_pkg.sv $(BENCH_FAULT)/tb/attn_tb_stim_pkg.sv \
		$(BENCH_FAULT)/tb/attn_engine_tb.sv $(MEMORY_MODELS) $(addprefix -v ,$(CELL_MODELS)) +test=irq_error \
		> $(ECO_LOGS)/bench_fault.log 2>&1; \
	if grep -q '^BENCH FAIL' $(ECO_LOGS)/bench_fault.log && grep -q 'check failed.*read of 020: ' $(ECO_LOGS)/bench_fault.log; \
	then echo "eco-bench-fault: the old ZERO_ROWS rule fails release 1.1's RTL"; grep -m 2 'check failed' $(ECO_LOGS)/bench_fault.log; \
	else echo "eco-bench-fault: the old ZERO_ROWS rule did not fail"; tail -n 5 $(ECO_LOGS)/bench_fault.log; exit 1; fi

.PHONY: eco-bench-fault
