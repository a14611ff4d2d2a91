# release 1.8: release 1.7 with clock gates on the eight macros and on the
# storage register groups, from release 1.1's, 1.4's and 1.5's RTL patches and
# a patch of its own

LOW_POWER_SOURCE := derivative/low_power
LOW_POWER := build/derivative/low_power
LOW_POWER_FLOW := $(LOW_POWER)/flow
LOW_POWER_LOGS := $(LOW_POWER_FLOW)/logs
LOW_POWER_VIEWS := $(LOW_POWER)/views
LOW_POWER_CONFIG := signoff/attn_engine_low_power.toml
LOW_POWER_RTL_PATCHES := $(COMPACT_RTL_PATCHES) $(LOW_POWER_SOURCE)/rtl.patch
LOW_POWER_TB_PATCHES := $(COMPACT_TB_PATCHES)
LOW_POWER_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LOW_POWER_SOURCE)/design.json)

.PHONY: low-power-patch low-power-signoff-ci low-power-mutants low-power-mutants-fault

ifeq ($(GRADE_NESTED),)

# release 1.5's RTL with release 1.8's patch after it, and release 1.5's
# testbench, on a copy of the derivative's own
$(LOW_POWER)/patch.sum: $(LOW_POWER_RTL_PATCHES) $(LOW_POWER_TB_PATCHES) $(RTL) $(BENCH_SOURCES) FORCE
	@mkdir -p $(@D)
	@$(SUM) $@ $(LOW_POWER_RTL_PATCHES) $(LOW_POWER_TB_PATCHES) $(RTL) $(BENCH_SOURCES)

$(LOW_POWER)/patched: $(LOW_POWER)/patch.sum
	rm -rf $(LOW_POWER)/rtl $(LOW_POWER)/tb $@
	cp -r rtl tb $(LOW_POWER)/
	for patch in $(LOW_POWER_RTL_PATCHES) $(LOW_POWER_TB_PATCHES); do \
		patch -p1 -s -d $(LOW_POWER) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(LOW_POWER_RTL): $(LOW_POWER)/patched

$(LOW_POWER)/synth_design.json: $(LOW_POWER_SOURCE)/design.json $(LOW_POWER)/patched
	sed 's#"$(LOW_POWER)/#"#' $< > $@

low-power-patch: $(LOW_POWER)/patched $(LOW_POWER)/synth_design.json

# sign-off's function checks on release 1.8's RTL, in CI
low-power-signoff-ci: low-power-patch
	signoff run $(LOW_POWER_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci_low_power -j $(NUM_CORES)

# hand-written mutants of release 1.8's clock gates, each of which the
# testbench must fail but for the survivors that the list names with their
# reasons, and the check's planted fault, a mutant that changes only a comment
LOW_POWER_MUTANT_CHECK = python3 scripts/eco_mutants.py --design $(LOW_POWER_SOURCE)/design.json --copy $(LOW_POWER) \
	--simulator "$(BENCH_SIM)" --memory-models $(MEMORY_MODELS) --cell-models $(CELL_MODELS) \
	--first +test=workload --first +test=slots

low-power-mutants: $(LOW_POWER)/patched
	@mkdir -p $(LOW_POWER)/function
	@$(LOW_POWER_MUTANT_CHECK) --mutants tests/cases/low_power_mutants.ini --work $(LOW_POWER)/mutants \
		> $(LOW_POWER)/function/low_power_mutants.log 2>&1; status=$$?; cat $(LOW_POWER)/function/low_power_mutants.log; exit $$status

low-power-mutants-fault: $(LOW_POWER)/patched
	@mkdir -p $(LOW_POWER)/function
	@$(LOW_POWER_MUTANT_CHECK) --mutants tests/faults/low_power_mutants_null.ini --work $(LOW_POWER)/mutants_fault \
		> $(LOW_POWER)/function/low_power_mutants_fault.log 2>&1; status=$$?; tail -n 3 $(LOW_POWER)/function/low_power_mutants_fault.log; \
		if [ $$status -ne 0 ] && grep -q '^comment_only: SURVIVED' $(LOW_POWER)/function/low_power_mutants_fault.log; \
		then echo "low-power-mutants-fault: the planted fault was caught"; \
		else echo "low-power-mutants-fault: the check passed its planted fault"; exit 1; fi

endif
