# synthesis, place and route, simulation and equivalence
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

NUM_CORES ?= 8

# synthesis: design description, constraints, netlist, stages for the equivalence check
SYNTH_SCRIPT := tools/synth.tcl
synth_run = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) > $(5) 2>&1 || { tail -30 $(5); exit 1; }

# one layout stage: script, log; the stages find their databases in RESULTS_DIR
pnr_run = RESULTS_DIR=$(FLOW) $(PNR) -threads $(NUM_CORES) -no_splash -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# a layout check on a database: script, database, log, further variables
pnr_check = $(4) CHECK_DB=$(2) $(PNR) -threads $(NUM_CORES) -no_splash -exit $(1) > $(3) 2>&1 || { tail -30 $(3); exit 1; }

# the command that runs one layout script, for stages that run several in turn
pnr_script = $(PNR) -threads $(NUM_CORES) -no_splash -exit

# equivalence of the placed netlist with the RTL
EQUIV_SCRIPT := tools/eqcheck.sh
equiv_run = $(EQUIV_SCRIPT) $(1) $(2) $(3) $(4) > $(5) 2>&1 || { tail -30 $(5); exit 1; }

# four-state simulation with the kit's cell models, their specify blocks off:
# top, include folders, sources, cell model libraries, log
SIM_THREADS := 4
SIM_TIME_LIMIT := 150
sim_run = timeout --verbose $(SIM_TIME_LIMIT) $(SIM) sim --top $(1) --timescale 1ns/1ps -nospecify \
	--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(addprefix +incdir+,$(2)) $(3) \
	$(addprefix -v ,$(4)) > $(5) 2>&1

# the testbench on RTL sources; the caller adds top, sources, cell models and plusargs
BENCH_SIM := $(SIM) sim --timescale 1ns/1ps -nospecify --threads 2 --build-threads 2

# release 1.8's RTL against release 1.5's, each clock gate read as a load
# enable, with the proof of the macro gates: golden and candidate design
# descriptions, work folder, log. eqcheck could not serve this step (see
# eqcheck_clock_gates.txt), so the script runs open tools.
GATE_EQUIV_SCRIPT := scripts/gate_equivalence.sh
gate_equiv_run = $(GATE_EQUIV_SCRIPT) $(1) $(2) $(3) > $(4) 2>&1 || { tail -30 $(4); exit 1; }
