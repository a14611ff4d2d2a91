# Balabac-ATTN attention engine

`attn_engine` is the materialized-score attention engine of the Balabac-ATTN transformer
inference chip. For each query row of 64 INT8 elements it forms 128 scores against a loaded K
tile, turns them into probabilities with a table-based exp2, writes them over the scores in four
single-port SRAM banks, and returns the probability-weighted sum of the V tile as 64 INT8 values.
It is hardened flat on ASAP7 as one hard macro, which the chip places 32 times, with one outline
and one set of pins: releases 1.0 to 1.2 at 1.06 GHz, release 1.3 at 1.2 GHz, and release 1.4,
the 1.2 GHz engine with spare cells and a metal-programmable revision for the next tape-out.

<img src="doc/figures/layout_spares.png" alt="release 1.4 layout" width="480">

Release 1.4's final layout (run 21, `make spares-pictures`): the K tile RAMs at the west, the
four score banks in the centre and the V tile RAMs at the east along the north edge, the logic
band below them, the 66 spare clusters in green and the revision's tie pairs in orange.

## Releases 1.3 and 1.4

Release 1.3 is the 1.2 GHz grade built from release 1.1's RTL; its figures come from release
run 18 (commit 3419fbd). Release 1.4 is the same engine rebuilt from RTL with 924 spare cells in 66
clusters and ID[7:0] set by eight pairs of tie cells, so that a later fix or revision needs
only metal; a metal-only trial on a copy of it (run 23) set revision 3 and put two spare
inverters into a cfg_clk net with no cell added, removed, moved or resized. Release 1.4's
sign-off figures come from release run 24 (`runs/24_release.rst`): a `make NUM_CORES=8 signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit ec01935 and the release run of release
1.4's configuration on the same build at commit cd29c69; its flow's figures come from runs 20 and
21. The history and figures of releases 1.0 to 1.3 are in `doc/release_notes.rst`.

| target | specification | release 1.3 | release 1.4 |
|---|---|---|---|
| sign-off | SIGNOFF PASS, both modes, SS and FF, 5% OCV, 28 / 8 ps uncertainty, 0.833 / 1.666 ns | SIGNOFF PASS; release run SIGNOFF PASS | SIGNOFF PASS, 29 checks; release run SIGNOFF PASS, 30 checks, record compared |
| setup slack at SS | not negative | +14.7 ps | +10.5 ps |
| hold slack at SS, FF | not negative; at least 10 ps at FF | +32.9 ps, +13.3 ps | +31.9 ps, +13.2 ps |
| Vt mix | SLVT at most 35%, RVT at least 30% | SLVT 1.94%, RVT 89.16% | SLVT 1.74%, RVT 89.78% |
| standard-cell leakage at TT, before and after recovery | reported | 36.19 uW, 18.88 uW | 42.30 uW, 17.73 uW, of it spares 0.153 uW |
| power on the workload at TT, IR drop | reported; IR at most 3% | 71.70 mW, 0.48% (estimates) | 72.09 mW, 0.48% (estimates); spare flip-flops 263 uW internal at the clock rate |
| throughput at 16 lanes | at most 558 cycles a row | 523 | 523 |
| spares | about 2% of cells, all present at final | none | 924 in 66 clusters, 1.94% of 47,599 cells; worst distance 14.3 um |
| revision | eight pairs; ID 0x41544E02 | none (ID constant) | eight pairs in place, ID 0x41544E02; the trial reads 3 |
| outline, pins, power pins, M7 stripes | release 1.3's; LEF outline and pins equal | release 1.2's | abstract LEF byte for byte release 1.3's |
| utilization, cells | at floorplan and final; at most 100,000 | 54.3%, 58.41%; 47,235 | 54.2%, 58.81%; 42,550 synthesized, 47,599 final |
| scan | eight chains within 5% | 992 to 993 | 1,009 to 1,010, spares on them |
| DRC, LVS, routing, antennas | clean as sign-off judges them | clean; no antenna rules in the kit | clean; no antenna rules in the kit |
| own checks | each fails on its planted fault | 10 of 10 faults | 11 own checks with the spare cluster and revision checks, 13 of 13 faults |
| coverage, mutants | 90%; 85% and 70% | 98.6%, 98.2%; 90%, 85% | 98.6%, 98.2%; 90%, 85%; the change's 8 mutants caught |

Power, IR drop and every SRAM timing figure rest on the fakeram macros' typical-only views and
assumed powers, and are estimates.

## Status

Closed: releases 1.3 and 1.4 are signed off. `make signoff` from a clean checkout beside the
project passed on the five configurations with the lock compared, the faults judged and the own
checks passing on the five layouts (51 of 51), and the release run of sign-off on release 1.4's
configuration passed with the release bars, the record compared and nothing pending (run 24).
Release 1.4's flow closes 0.833 ns with the spares in place, with the grade's one-corner sessions
and margins, meets the Vt mix, and leaks less than release 1.3; its LEF equals release 1.3's, and
the spare cluster and revision checks pass. The metal-only trial passes its own sign-off (frozen,
equivalence with the RTL at revision 3, routing, LVS, DRC, goals) and its revision and M7 checks,
and the same trial with no change fails them (run 23). Releases 1.0 to 1.3 rebuild byte for byte
with release 1.4's scripts (`make check-release-sums`). CI (`.ci/run` with an empty HOME on a
clean clone) passed 12 of 12 in 9.6 minutes at commit f2892af.

Open:

- The metal-only trial's sign-off runs with `--only`, so its verdict is PARTIAL; the locked
  testbench checks ID revision 2 in every run and cannot run on revision 3, so the trial has no
  bench, timing or power check of sign-off's, and its configuration does not include the locked
  limits (run 23). The trial used a revision pair and two inverters; no other spare was tried.
- Sign-off's logic, equivalence and crossing checks judged the placed netlist with spares only
  after the flow had once reached the final layout, not before it as the plan asked (run 19).
- The end-of-job path (design review G1) keeps +10.35 ps at SS in the flow's timing, against
  +47.8 ps in release 1.3, on the SLVT and LVT cells the recovery left.
- The spare flip-flops' internal power is 263 uW at the clock's rate by the Vt report, about twice
  the plan's estimate; sign-off's workload power rose by 0.39 mW in all.
- Six mutants survive the locked testbench, within the bars, the same six as on release 1.3; the
  sampled mutants drew none in release 1.4's change, which its own eight mutants cover.
- The open items of releases 1.0 to 1.3 in `doc/release_notes.rst` hold for release 1.4 where
  they concern the RTL, the testbench, the SRAM views and the views' method.

## Building and testing

The test command, which CI runs, is

    make test

It runs the model's selftest, lint, sign-off's function checks on the RTL of releases 1.0, 1.1
and 1.4, the mutant checks of the changes of releases 1.1 and 1.4 with their planted faults, and
the flows of release 1.0, the grade and release 1.4 through placement with their early checks,
constraints, equivalence and floorplan checks, two at a time, and ends with `N passed, N failed`.

`make signoff` rebuilds the five releases from a clean checkout with their views, signs off
their five configurations (`signoff/attn_engine*.toml`, the trial's aside) and runs the own
checks on the five layouts; `make views` builds the hand-off views, release 1.4's into
`build/grade/spares/views`, with its LEF compared with release 1.3's. Release 1.4's targets:
`spares-place`, `spares-final`, `spares-gds`, `spares-views`, `spares-unit-slack`,
`spares-check-spares`, `spares-check-revision`, `spares-mutants`, `spares-map`,
`spares-pictures`, `spares-signoff-full`, and for the metal-only trial `spares-trial`,
`spares-trial-checks` and `spares-trial-signoff` (`TRIAL_NAME=trial_unchanged` for the trial
that changes nothing). *Integration notes* (`doc/integration.rst`) say what each view holds and
what the chip takes over for each release; *Specification*, sections Release 1.3 speed grade and
Release 1.4 spare cells and metal revision, derive them.

The project needs the sign-off command `signoff` (only its SIGNOFF PASS counts as signed off),
OpenROAD, Yosys, Verilator, KLayout and Python 3, and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`. The synthesis, layout, simulation and equivalence tools, their versions and
the step each runs are in `tools/README.rst`.

## Contents

| folder | holds |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench and the project's SRAM models |
| `model/` | the bit-exact reference model |
| `tests/` | test vectors written by the model, the mutants of the RTL changes, the scan and reset simulations, and the faults planted in the own checks |
| `constraints/` | the SDC of the func and shift modes, and the grade's func SDC |
| `flow/` | the layout stages, run in OpenROAD's Tcl |
| `eco/` | release 1.1's error interrupt ECO (`irq_error/`) and release 1.2's leakage recovery (`leakage/`) |
| `grade/` | release 1.3, the 1.2 GHz grade (`1200mhz/`: settings, pin list, description, make include), and release 1.4 (`spares/`: settings, RTL patch, description, make include, the list of used spares and the metal-only trial's RTL patch) |
| `tools/` | the make include, synthesis script and hooks of the team's tools |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configuration of each release, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, design review and release notes |
| `runs/` | the table of runs and a record of each run that decided something |
