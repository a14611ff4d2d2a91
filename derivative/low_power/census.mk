# release 1.8's census: the power breakdown of a level's final layout, the
# load rates of release 1.7's register groups, which decide the gates, and
# the breakdowns of releases 1.7 and 1.8 side by side

LOW_POWER_CENSUS := $(LOW_POWER)/census
CENSUS_LOG := $(LOW_POWER_CENSUS)/census.log
CENSUS_PERIOD_NS := 0.833

BREAKDOWN_LEVEL ?= compact
BREAKDOWN_CONFIG ?= signoff/attn_engine_$(BREAKDOWN_LEVEL).toml
BREAKDOWN_SIGNOFF ?= build/signoff_power_$(BREAKDOWN_LEVEL)
BREAKDOWN_LAYOUT_compact := $(COMPACT)/patched $(COMPACT_FLOW)/1_synth.v $(COMPACT_FLOW)/6_final.def
CENSUS_SIGNOFF ?= build/signoff_power_compact

.PHONY: low-power-signoff-power low-power-breakdown low-power-breakdown-fault low-power-breakdowns low-power-census \
	low-power-ranking

# Sign-off's power check alone, with the workload's gate-level simulation it
# needs, in a folder of its own. The level's layout is only looked for here,
# since its stages belong to the level's own make targets.
low-power-signoff-power:
	@for file in $(BREAKDOWN_LAYOUT_$(BREAKDOWN_LEVEL)); do test -f $$file \
		|| { echo "low-power-signoff-power: $$file missing, build the level's layout first"; exit 1; }; done
	@mkdir -p $(LOW_POWER_CENSUS)
	signoff run $(BREAKDOWN_CONFIG) --only power --out build/signoff_power_$(BREAKDOWN_LEVEL) -j 4 \
		> $(LOW_POWER_CENSUS)/signoff_power_$(BREAKDOWN_LEVEL).log 2>&1 \
		|| { tail -20 $(LOW_POWER_CENSUS)/signoff_power_$(BREAKDOWN_LEVEL).log; exit 1; }
	@grep -E '^(PASS|FAIL) +power|^figures:' $(LOW_POWER_CENSUS)/signoff_power_$(BREAKDOWN_LEVEL).log

# the breakdown of one sign-off folder, for example
# make low-power-breakdown BREAKDOWN_SIGNOFF=build/signoff_full_compact BREAKDOWN_LEVEL=compact
low-power-breakdown: scripts/power_breakdown.py
	@mkdir -p $(LOW_POWER_CENSUS)
	python3 scripts/power_breakdown.py $(BREAKDOWN_SIGNOFF) --config $(BREAKDOWN_CONFIG) \
		--level attn_engine_$(BREAKDOWN_LEVEL) --output $(LOW_POWER_CENSUS)/breakdown_$(BREAKDOWN_LEVEL).txt

# A copy of the sign-off folder whose instance table lacks its switching
# column must stop the breakdown and the comparison, and so must a copy
# without its report.json. A level compared with itself must miss the
# standard cells' fall.
BREAKDOWN_FAULT := $(LOW_POWER_CENSUS)/fault_signoff
BREAKDOWN_MIN_FALL_PCT := 20

low-power-breakdown-fault: scripts/power_breakdown.py
	@rm -rf $(BREAKDOWN_FAULT)
	@mkdir -p $(BREAKDOWN_FAULT)/power $(BREAKDOWN_FAULT)/activity $(BREAKDOWN_FAULT)/layout
	@cut -f 1-3,5- $(BREAKDOWN_SIGNOFF)/power/instances.tsv > $(BREAKDOWN_FAULT)/power/instances.tsv
	@cp $(BREAKDOWN_SIGNOFF)/activity/activity.tcl $(BREAKDOWN_FAULT)/activity/
	@cp $(BREAKDOWN_SIGNOFF)/layout/final.v $(BREAKDOWN_FAULT)/layout/
	@cp $(BREAKDOWN_SIGNOFF)/report.json $(BREAKDOWN_FAULT)/
	@if python3 scripts/power_breakdown.py $(BREAKDOWN_FAULT) --config $(BREAKDOWN_CONFIG) \
		> $(BREAKDOWN_FAULT)/breakdown.log 2>&1; then \
		echo "low-power-breakdown-fault: the breakdown passed without its switching column"; exit 1; fi
	@grep 'power_breakdown: FAIL (.*column switching_w missing' $(BREAKDOWN_FAULT)/breakdown.log \
		|| { echo "low-power-breakdown-fault: the breakdown failed for another reason"; cat $(BREAKDOWN_FAULT)/breakdown.log; exit 1; }
	@if python3 scripts/power_breakdown.py $(BREAKDOWN_SIGNOFF) --config $(BREAKDOWN_CONFIG) --after $(BREAKDOWN_FAULT) \
		--after-config $(BREAKDOWN_CONFIG) > $(BREAKDOWN_FAULT)/compare_column.log 2>&1; then \
		echo "low-power-breakdown-fault: the comparison passed without the switching column"; exit 1; fi
	@grep 'power_breakdown: FAIL (.*column switching_w missing' $(BREAKDOWN_FAULT)/compare_column.log \
		|| { echo "low-power-breakdown-fault: the comparison failed for another reason"; cat $(BREAKDOWN_FAULT)/compare_column.log; exit 1; }
	@rm $(BREAKDOWN_FAULT)/report.json
	@cp $(BREAKDOWN_SIGNOFF)/power/instances.tsv $(BREAKDOWN_FAULT)/power/
	@if python3 scripts/power_breakdown.py $(BREAKDOWN_SIGNOFF) --config $(BREAKDOWN_CONFIG) --after $(BREAKDOWN_FAULT) \
		--after-config $(BREAKDOWN_CONFIG) > $(BREAKDOWN_FAULT)/compare_file.log 2>&1; then \
		echo "low-power-breakdown-fault: the comparison passed without a report.json"; exit 1; fi
	@grep 'power_breakdown: FAIL (missing file .*/report.json)' $(BREAKDOWN_FAULT)/compare_file.log \
		|| { echo "low-power-breakdown-fault: the comparison failed for another reason"; cat $(BREAKDOWN_FAULT)/compare_file.log; exit 1; }
	@if python3 scripts/power_breakdown.py $(BREAKDOWN_SIGNOFF) --config $(BREAKDOWN_CONFIG) --after $(BREAKDOWN_SIGNOFF) \
		--after-config $(BREAKDOWN_CONFIG) --min-cell-fall-pct $(BREAKDOWN_MIN_FALL_PCT) \
		> $(BREAKDOWN_FAULT)/compare_fall.log 2>&1; then \
		echo "low-power-breakdown-fault: a level compared with itself met the fall"; exit 1; fi
	@grep 'power_breakdown: FAIL (the standard cells fall by 0.00%' $(BREAKDOWN_FAULT)/compare_fall.log \
		|| { echo "low-power-breakdown-fault: the comparison failed for another reason"; cat $(BREAKDOWN_FAULT)/compare_fall.log; exit 1; }

# Releases 1.7 and 1.8 side by side, from their full sign-off runs, which
# make signoff finishes first. This target starts no run of its own and stops
# on a folder that lacks a file.
BREAKDOWN_COMPACT_SIGNOFF ?= build/signoff_full_compact
BREAKDOWN_LOW_POWER_SIGNOFF ?= build/signoff_full_low_power
BREAKDOWN_INPUTS := power/instances.tsv activity/activity.tcl layout/final.v report.json

low-power-breakdowns: scripts/power_breakdown.py
	@for folder in $(BREAKDOWN_COMPACT_SIGNOFF) $(BREAKDOWN_LOW_POWER_SIGNOFF); do for file in $(BREAKDOWN_INPUTS); do \
		test -f $$folder/$$file || { echo "low-power-breakdowns: $$folder/$$file missing, run the level's sign-off first"; \
		exit 1; }; done; done
	@mkdir -p $(LOW_POWER_CENSUS)
	python3 scripts/power_breakdown.py $(BREAKDOWN_COMPACT_SIGNOFF) --config signoff/attn_engine_compact.toml \
		--level attn_engine_compact --output $(LOW_POWER_CENSUS)/breakdown_compact.txt > /dev/null
	python3 scripts/power_breakdown.py $(BREAKDOWN_LOW_POWER_SIGNOFF) --config signoff/attn_engine_low_power.toml \
		--level attn_engine_low_power --output $(LOW_POWER_CENSUS)/breakdown_low_power.txt > /dev/null
	python3 scripts/power_breakdown.py $(BREAKDOWN_COMPACT_SIGNOFF) --config signoff/attn_engine_compact.toml \
		--level attn_engine_compact --after $(BREAKDOWN_LOW_POWER_SIGNOFF) --after-config signoff/attn_engine_low_power.toml \
		--after-level attn_engine_low_power --min-cell-fall-pct $(BREAKDOWN_MIN_FALL_PCT) \
		--output $(LOW_POWER_CENSUS)/breakdown_compare.txt
	$(MAKE) --no-print-directory low-power-breakdown-fault BREAKDOWN_SIGNOFF=$(BREAKDOWN_LOW_POWER_SIGNOFF) \
		BREAKDOWN_LEVEL=low_power

# The probe is bound into release 1.7's patched RTL for this run only, and
# the bench runs its workload at the signed-off period as sign-off does.
low-power-census: $(COMPACT)/patched scripts/load_census.py $(LOW_POWER_SOURCE)/census.sv
	@mkdir -p $(LOW_POWER_CENSUS)
	$(BENCH_SIM) --top attn_engine_tb $(COMPACT_RTL) $(COMPACT)/tb/attn_tb_pkg.sv $(COMPACT)/tb/attn_tb_stim_pkg.sv \
		$(COMPACT)/tb/attn_engine_tb.sv $(MEMORY_MODELS) $(addprefix -v ,$(CELL_MODELS)) $(LOW_POWER_SOURCE)/census.sv \
		+test=workload +period_ns=$(CENSUS_PERIOD_NS) > $(CENSUS_LOG) 2>&1 || { tail -20 $(CENSUS_LOG); exit 1; }
	python3 scripts/load_census.py rates $(CENSUS_LOG) --level attn_engine_compact --synth $(COMPACT_FLOW)/1_synth.v \
		--final $(COMPACT_FLOW)/6_final.v --output $(LOW_POWER_CENSUS)/load_rates.txt

# each group's power now and gated, from the census and release 1.7's power run
low-power-ranking: low-power-census
	python3 scripts/load_census.py rank $(CENSUS_LOG) --level attn_engine_compact --signoff $(CENSUS_SIGNOFF) \
		--output $(LOW_POWER_CENSUS)/ranking_compact.txt
