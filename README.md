# Balabac-ATTN attention engine

`attn_engine` is the materialized-score attention engine of the Balabac-ATTN transformer
inference chip. For each query row of 64 INT8 elements it forms 128 scores against a loaded K
tile, turns them into probabilities with a table-based exp2, writes them over the scores in four
single-port SRAM banks, and returns the probability-weighted sum of the V tile as 64 INT8 values.
It is hardened flat on ASAP7 as one hard macro, which the chip places 32 times. Releases 1.0 to
1.5 share one outline, 210.384 by 133.11 um: releases 1.0 to 1.2 at 1.06 GHz, release 1.3 at
1.2 GHz, release 1.4 with spare cells and a metal-programmable revision, and release 1.5,
revision 3, a metal-only ECO on release 1.4 that adds the error cause to IRQ_STATUS. Release 1.6
is release 1.5's engine laid out anew in that outline turned a quarter, for tall slots, and
release 1.7 the same engine in a compact outline of 187.92 by 119.07 um, 79.9% of release 1.4's
area. Release 1.8 is release 1.7 with clock gates on its eight SRAM macros and on about 4,000
storage flip-flops, a drop-in for release 1.7 that draws a third less power on the workload.

<img src="doc/figures/layout_low_power.png" alt="release 1.8 layout" width="480">

Release 1.8's final layout (run 41, `make low-power-pictures`): release 1.7's macro row along the
north edge, the band along the south edge, the 74 spare clusters in green and the register
block's region with the revision's tie pairs in orange.

## Release 1.8

Release 1.8 (`derivative/low_power/`) is release 1.5's function, exactly, in release 1.7's
outline, pins and stripes, with a patch of its own that adds 101 clock gates and removes the hold
multiplexers that they replace: a gate for each macro behind its wrapper, and gates on the query
buffer, the slot table, the output FIFO, the capture registers and the stream input's beat
register (*Specification*, section Release 1.8 dynamic power recovery; *Design review* P1 to P5
and L1 to L4). Its figures come from the working build: the layout of run 41, whose settings are commit
a755b26's, and its sign-off in run 43 at commit bddda1f. Release run 44, a `make NUM_CORES=8
signoff SIGNOFF_ARGS=--record` from a clean checkout of commit bddda1f, rebuilt the same release
1.8 layout byte for byte and signed it off again, and the release run of its configuration
followed on that build. Release 1.7's figures come from release run 36 and run 35.

| target | specification | release 1.7 | release 1.8 |
|---|---|---|---|
| sign-off | SIGNOFF PASS, every check, both modes, SS and FF, 5% OCV, 0.833 / 1.666 ns; power and outline goals pass | SIGNOFF PASS, 29 checks; release run SIGNOFF PASS, 30 checks | SIGNOFF PASS, 29 checks, power and outline goals met (runs 43 and 44); release run SIGNOFF PASS, 30 checks, record compared (run 44) |
| power on the workload at TT | at most 54.0 mW | 71.90 mW | 48.27 mW, of which the macros' clock pins 7.53 mW (25.83) and the macros' assumed 24.96 mW (estimates) |
| standard cells' power | at least a fifth below release 1.7 | 19.97 mW | 14.65 mW, 26.6% lower |
| setup at SS, hold at SS and FF | not negative; hold at FF at least 10 ps | +6.2 ps; +37.2 ps, +15.9 ps | +12.5 ps (the softmax's row sum); +29.7 ps, +12.6 ps |
| gate enables, stream inputs, m_axis_tready | reported | K macro pins +120 ps; stream inputs +15.9 ps; m_axis_tready +6.2 ps | worst enable +20.5 ps (unit gates), K and V gates +80.8 ps, banks +428.8 ps; s_axis_tvalid +10.7 ps, m_axis_tready +10.4 ps in the flow, +117.2 ps at TT in sign-off |
| hold buffers at FF after routing | reported against 1,853 and 915 | 1,853 | 701 |
| function | bench unchanged on RTL and netlist; 523 cycles a row; equal to release 1.5 | passes; 523 | passes on RTL and netlist; 523; proved equal to release 1.5 with the gates as load enables, macro gates proved open wherever ce_in is high |
| outline, LEF | release 1.7's; utilization reported | 187.92 x 119.07 um; 74.47% | the same, LEF's outline, pins and M7 stripes equal to release 1.7's; 71.19% |
| Vt mix, leakage at TT | SLVT at most 35%, RVT at least 30%; before and after | SLVT 1.54%, RVT 91.05%; 31.59, 16.96 uW | SLVT 2.46%, RVT 87.99%; 34.60, 20.28 uW |
| IR drop | at most 3% per rail | 0.52% on each rail | 0.46% VDD, 0.56% VSS |
| scan, spares, revision | eight chains within 5%; 74 clusters; revision 3 | 1,011 to 1,012; 74, worst 14.34 um; 3 | 1,011 to 1,012; 74, worst 14.31 um; 3 |
| clock trees | reported | core_clk 237.5 to 259.3 ps at SS | core_clk 257.5 to 287.2 ps at SS, macros 276.4 to 286.6 ps, gated registers 6.1 ps after the others |
| DRC, LVS, routing, antennas | clean as sign-off judges them | clean | clean, no overflow at the end of global routing |
| own checks | each fails on its planted fault | 16 of 16 | 18 of 18, with the gate check and the LEF comparison |
| coverage, mutants | 90%; 85% and 70% | 98.6%, 98.2%; 90%, 85% | 98.6%, 98.2%; 90%, 85%; the patch's own 39 mutants, 30 caught and 9 listed |

Power, IR drop and every SRAM timing figure rest on the fakeram macros' typical-only views and
assumed powers, and are estimates. The macros' clock-pin saving rests on the abstract SRAM view,
which charges every clock edge.

## Status

Closed: releases 1.0 to 1.8 are signed off. `make signoff` from a clean checkout of commit
bddda1f beside the project passed 115 of 115 in 110.1 minutes: SIGNOFF PASS on the nine
configurations with the record renewed (no figure moved), every planted fault caught, the own
checks passing on the nine layouts, releases 1.0 to 1.7 rebuilt byte for byte (62 files) and
release 1.8's outputs added to the sums (70 files; run 44). Release 1.8 meets every target of its
plan: the census chose its groups (run 39), its RTL passes the locked bench and is proved equal to
release 1.5's (runs 40 and 43), and its layout passes every sign-off check with 48.27 mW on the
workload (runs 41, 43 and 44). CI (`.ci/run` with an empty HOME on a clean clone of commit
d9083e3) passed 27 of 27 in 15.2 minutes, within the 20-minute aim (run 44).

Open:

- Release 1.8 leaks 20.28 uW at TT against release 1.7's 16.96 uW: 1.72 uW in the clock gates,
  which the tree builder sizes into LVT and SLVT and the Vt recovery leaves as they are, and the
  rest in the score array's datapath. A trial with RVT gates leaked 1.70 uW more and was dropped
  (run 42).
- Nine of release 1.8's own mutants survive the locked testbench: six that no input can show and
  three that need a wait for a bank or an early division, which no bench run causes; they are
  listed with their reasons (run 40).
- Release 1.8's RTL proof runs on open tools, since the team's equivalence tool refused or could
  not decide it (`tools/README.rst`). It proves the release against release 1.5 from equal
  register states and the macro gates from the resets on; scan shift is not covered by it.
- The saving at the macros' clock pins is an estimate on the abstract SRAM view.
- Release 1.6's input register stands about 170 um from its pins, so its end-of-job path is
  221.7 um (runs 30 and 32); release 1.6 stays as released.
- Sign-off picks the input delay's reference register with its own delays, so the flow reads port
  paths a few ps away from sign-off (run 35); release 1.8 repairs the input ports' hold paths 4 ps
  beyond its 15 ps aim for that reason.
- Sign-off counts an unconnected placed cell that gains its first net as an added cell (run 26);
  no release fails on it.
- Sign-off's rtl check rests 683 to 687 of about 24,850 compare points, in the output stage's
  multiplier, on random cycles rather than a proof, on releases 1.5 to 1.8.
- Six mutants of sign-off's draw survive the testbench on every release since 1.3, within the
  bars, with their reasons (run 37).
- The testbench leaves open what a START does when its write meets the entry of a reset: the
  refusal bits of one passed on as core_rst_n is first sampled low, and whether one written at the
  second cfg edge of a cfg reset starts a job. A scratch bench traced both on every release's RTL
  (run 45), and *Interface* now gives the outcomes, which no project test checks.
- Two of the testbench's checks depend on the order in which the simulator runs processes at one
  cfg edge, and its 700-cycle wait for a held row's FIFO would be too short at 8 lanes, which no run
  uses (run 37).
- The open items of releases 1.0 to 1.7 in `doc/release_notes.rst` hold for release 1.8 where they
  concern the RTL, the testbench, the SRAM views and the views' method.

## Building and testing

The test command, which CI runs, is

    make test

It runs the model's selftest, lint, sign-off's function checks on the RTL of releases 1.0, 1.1,
1.4, 1.5 and 1.8, the mutant checks of the changes of releases 1.1, 1.4, 1.5 and 1.8 with their
planted faults, the bench model's old ZERO_ROWS rule on release 1.1's RTL, which must fail
(`eco-bench-fault`), release 1.8's RTL proof against release 1.5's with its two planted faults,
the flows of release 1.0, the grade, release 1.4 and releases 1.6, 1.7 and 1.8 through placement
with their early checks, constraints, equivalence and floorplan checks, and shows the RTL and
testbench of release 1.6 equal to release 1.5's and release 1.7's equal to release 1.6's, so that
the bench runs once for the three; release 1.7 takes release 1.6's synthesized netlist where the
inputs are equal, so the two derivatives' flows run one after the other. Checks run two at a
time, ending with `N passed, N failed`. Release 1.5's ECO needs release 1.4's routed database, so
it runs in `make signoff` and not in CI.

`make signoff` rebuilds the nine releases from a clean checkout with their views, signs off
their nine configurations (`signoff/attn_engine*.toml`, the trial's aside), runs the own checks
on the nine layouts, compares the released outputs of releases 1.0 to 1.8 with their sums, signs
off release 1.5's ECO run with the change switched off, which must fail, and compares the power
breakdowns of releases 1.7 and 1.8 (`low-power-breakdowns`). `make views` builds the hand-off
views, release 1.6's, 1.7's and 1.8's into `build/derivative/tall/views`,
`build/derivative/compact/views` and `build/derivative/low_power/views`, with their Liberty arcs
compared with release 1.5's (releases 1.6 and 1.7) and release 1.7's (release 1.8). Release 1.8's targets: `low-power-place`,
`low-power-final`, `low-power-gds`, `low-power-views`, `low-power-equivalence`, the own checks as
`low-power-check-gates`, `low-power-compare-lef`, `low-power-check-spares` and the rest,
`low-power-gate-report`, `low-power-clock-report`, `low-power-census`, `low-power-breakdowns`,
`low-power-pictures` and `low-power-signoff-full`. Release 1.7's are the `compact-` targets,
release 1.6's the `tall-` targets, release 1.5's the `status-` targets and release 1.4's the
`spares-` targets. *Integration notes* (`doc/integration.rst`) say what each view holds and what
the chip takes over for each release; *Specification*, sections Release 1.3 speed grade to Release
1.8 dynamic power recovery, derive them.

The project needs the sign-off command `signoff` (only its SIGNOFF PASS counts as signed off),
OpenROAD, Yosys with its ABC and SBY, Verilator, KLayout and Python 3, and the ASAP7 platform of OpenROAD-flow-scripts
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
| `eco/` | release 1.1's error interrupt ECO (`irq_error/`), release 1.2's leakage recovery (`leakage/`) and release 1.5's metal-only ECO (`error_status/`: RTL and testbench patches, description, the ECO stage and its timing script, the list of used spares, make include) |
| `grade/` | release 1.3, the 1.2 GHz grade (`1200mhz/`: settings, pin list, description, make include), and release 1.4 (`spares/`: settings, RTL patch, description, make include, the list of used spares and the metal-only trial's RTL patch) |
| `derivative/` | release 1.6, the tall outline (`tall/`: settings, description, macro, pin, spare and port buffer stages, the list of used spares, make include), release 1.7, the compact outline (`compact/`: settings, description, pin list and its generator, region stage, the list of used spares, make include), and release 1.8, the clock gates (`low_power/`: RTL patch, settings, description, tree step, chain order, post-route session, gate check and report, census probe, make includes) |
| `tools/` | the make include, synthesis script and hooks of the team's tools |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configuration of each release, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, design review and release notes |
| `runs/` | the table of runs and a record of each run that decided something |
