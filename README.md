# Balabac-ATTN attention engine

`attn_engine` is the materialized-score attention engine of the Balabac-ATTN transformer
inference chip. For each query row of 64 INT8 elements it forms 128 scores against a loaded K
tile, turns them into probabilities with a table-based exp2, writes them over the scores in four
single-port SRAM banks, and returns the probability-weighted sum of the V tile as 64 INT8 values.
It is hardened flat on ASAP7 as one hard macro, which the chip places 32 times, in two speed
grades with the same outline and pins: releases 1.0 to 1.2 at 1.06 GHz and release 1.3 at
1.2 GHz.

<img src="doc/figures/layout_1200mhz.png" alt="release 1.3 layout" width="480">

Release 1.3's final layout (run 16, `make grade-pictures`): K tile RAMs at the west, the four
score banks in the centre and the V tile RAMs at the east along the north edge, the logic band
below them, and the M7 stripes kept free for the chip's buses.

## Releases 1.2 and 1.3

Release 1.2 is the 1.06 GHz engine with its leakage recovered by Vt swaps; its figures come from
release run 13 at commit 23d4190. Release 1.3 is the 1.2 GHz grade, built anew from release 1.1's
RTL with release 1.2's outline, pins, power pins and M7 stripes; its sign-off figures come from
release run 18 (`runs/18_release.rst`), a `make NUM_CORES=8 signoff SIGNOFF_ARGS=--record` from a
clean checkout of commit 3419fbd and the release run of the grade's configuration on the same
build at commit 2981c9e, and its flow's figures from runs 14 to 16. The history and figures of releases 1.0 to 1.2 are in
`doc/release_notes.rst`.

| target | specification | release 1.2 | release 1.3 |
|---|---|---|---|
| sign-off | SIGNOFF PASS, both modes, SS and FF, 5% OCV, 28 / 8 ps uncertainty | SIGNOFF PASS, release run | SIGNOFF PASS; release run SIGNOFF PASS, 30 checks, record compared |
| clocks | core_clk, cfg_clk | 0.943 ns, 1.886 ns | 0.833 ns, 1.666 ns |
| setup slack at SS | not negative | +15.0 ps | +14.7 ps |
| hold slack at SS, FF | not negative; at least 10 ps at FF | +20.2 ps, +12.6 ps | +32.9 ps, +13.3 ps |
| Vt mix | SLVT at most 35%, RVT at least 30% | SLVT 2.09%, RVT 92.02% | SLVT 1.94%, RVT 89.16% |
| standard-cell leakage at TT, Vt report | before and after recovery | 23.14 uW, 19.69 uW | 36.19 uW, 18.88 uW |
| throughput at 16 lanes | at most 558 cycles a row | 523 cycles, 2.03 rows per us | 523 cycles, 2.30 rows per us |
| lanes | 16 | 16 | 16 |
| outline, pins, power pins, M7 stripes | release 1.2's; LEF outline and pins equal | 210.384 x 133.11 um, 10 stripes | abstract LEF byte for byte release 1.2's |
| utilization | at floorplan and final | 54.06%, 58.56% | 54.3%, 58.41% |
| cells | at most 100,000 | 42,836 synthesized, 48,092 final | 42,782 synthesized, 47,235 final |
| static IR drop at TT | at most 3% | 0.42% (estimate) | 0.48% (estimate) |
| power on the workload at TT | reported | 63.04 mW (estimate) | 71.70 mW (estimate) |
| DRC, LVS, routing, antennas | clean as sign-off judges them | clean; no antenna rules in the kit | clean; no antenna rules in the kit |
| own checks | each fails on its planted fault | 8 of 8, 9 of 9 faults | 9 of 9 with the LEF comparison, 10 of 10 faults |
| scan | eight chains within 5% | 992 to 994 | 992 to 993 |
| coverage, mutants | 90%; 85% and 70% | 98.6%, 98.2%; 90%, 85% | 98.6%, 98.2%; 90%, 85% |

Power, IR drop and every SRAM timing figure rest on the fakeram macros' typical-only views and
assumed powers (2.27 and 3.97 mW at 1.2 GHz), and are estimates.

## Status

Closed for release 1.3: release 1.3 is signed off. `make signoff` from a clean checkout passes on
the four configurations with the faults judged and the own checks pass on the four layouts, and
the release run of sign-off on the grade's configuration passes with the release bars, the
record compared and nothing pending (run 18). The grade's flow closes 0.833 ns with every stage
timing one corner a session, the Vt mix and leakage targets are met after recovery, and the LEF
equals release 1.2's. The end-of-job path (design review G1)
meets in one cycle, so the grade has no RTL change of its own. Releases 1.0, 1.1 and 1.2 rebuild
byte for byte (`make check-release-sums`). CI runs the grade's flow through placement with its
early check and equivalence (`make test` took 6 minutes at commit c2b6bc7).

Open:

- The clean checkout of run 18 stood outside the folder that holds the lock, so its four
  sign-offs gave the lock check as not applicable; the release run and run 17 passed it.
- The end-of-job path keeps 35.6 ps at sign-off on the SLVT and LVT cells that the recovery left
  on it; a later flow change can take that margin, and `make grade-unit-slack` reports it.
- The grade reads the same ID as releases 1.1 and 1.2, so software tells the grades apart only
  from the chip's configuration.
- Six mutants survive the locked testbench, within the bars (run 17).
- Post-route repair needs two pairs of one-corner sessions, FF then SS, since each corner's
  repair takes slack that only the other sees (run 15); no repair sees both at once.
- The signal pins come from a committed list written from release 1.2's final DEF; the LEF
  comparison, not the flow, catches a change of release 1.2's pins.
- The static timer reads one XOR hold path at FF 6.75 ps later than the flow's timer (run 16).
- The open items of releases 1.0 to 1.2 in `doc/release_notes.rst` hold for release 1.3 where
  they concern the RTL, the testbench, the SRAM views and the views' method.

## Building and testing

The test command, which CI runs, is

    make test

It runs the model's selftest, lint, sign-off's function checks on the RTL of releases 1.0 and
1.1, the mutant check of release 1.1's change with its planted fault, and the flows of release
1.0 and of the grade through placement with their early checks, constraints, equivalence and
floorplan checks, two at a time, and ends with `N passed, N failed`.

`make signoff` rebuilds the four releases from a clean checkout with their views, signs off
their four configurations (`signoff/*.toml`) and runs the own checks on the four layouts;
`make views` builds the hand-off views, release 1.3's into `build/grade/1200mhz/views`, with its
LEF compared with release 1.2's. Grade targets: `grade-place`, `grade-final`, `grade-gds`,
`grade-views`, `grade-unit-slack`, `grade-ff-compare`, `grade-pictures`, `grade-signoff-full`.
*Integration notes* (`doc/integration.rst`) say what each view holds and what the chip takes
over for each release; *Specification*, section Release 1.3 speed grade, derives the grade.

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
| `tests/` | test vectors written by the model, the scan and reset simulations, and the faults planted in the own checks |
| `constraints/` | the SDC of the func and shift modes, and the grade's func SDC |
| `flow/` | the layout stages, run in OpenROAD's Tcl |
| `eco/` | release 1.1's error interrupt ECO (`irq_error/`) and release 1.2's leakage recovery (`leakage/`) |
| `grade/` | release 1.3, the 1.2 GHz grade: settings, pin list, description and make include |
| `tools/` | the make include, synthesis script and hooks of the team's tools |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configuration of each release, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, design review and release notes |
| `runs/` | the table of runs and a record of each run that decided something |
