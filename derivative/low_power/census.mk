# release 1.8's census: the power breakdown of a level's final layout and the
# load rates of release 1.7's register groups, which decide the gates

LOW_POWER_CENSUS := $(LOW_POWER)/census
CENSUS_LOG := $(LOW_POWER_CENSUS)/census.log
CENSUS_PERIOD_NS := 0.833

BREAKDOWN_LEVEL ?= compact
BREAKDOWN_CONFIG ?= signoff/attn_engine_$(BREAKDOWN_LEVEL).toml
BREAKDOWN_SIGNOFF ?= build/signoff_power_$(BREAKDOWN_LEVEL)
BREAKDOWN_LAYOUT_compact := $(COMPACT)/patched $(COMPACT_FLOW)/1_synth.v $(COMPACT_FLOW)/6_final.def
CENSUS_SIGNOFF ?= build/signoff_power_compact

.PHONY: low-power-signoff-power low-power-breakdown low-power-breakdown-fault low-power-census low-power-ranking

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
# column must stop the breakdown.
BREAKDOWN_FAULT := $(LOW_POWER_CENSUS)/fault_signoff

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
