# Balabac-ATTN attention engine

`attn_engine` is the materialized-score attention engine of the Balabac-ATTN transformer
inference chip. For each query row of 64 INT8 elements it forms 128 scores against a loaded K
tile, turns them into probabilities with a table-based exp2, writes them over the scores in four
single-port SRAM banks, and returns the probability-weighted sum of the V tile as 64 INT8 values.
It is hardened flat on ASAP7 as one hard macro, which the chip places 32 times. Releases 1.0 to
1.5 share one outline, 210.384 by 133.11 um: releases 1.0 to 1.2 at 1.06 GHz, release 1.3 at
1.2 GHz, release 1.4 with spare cells and a metal-programmable revision, and release 1.5,
revision 3, a metal-only ECO on release 1.4 that adds the error cause to IRQ_STATUS. Release 1.6
is release 1.5's engine laid out anew in that outline turned a quarter, 133.11 by 210.384 um, for
tall slots. Release 1.7 is release 1.5's engine laid out anew in a compact outline of release
1.4's shape, 187.92 by 119.07 um, 79.9% of release 1.4's area.

<img src="doc/figures/layout_compact.png" alt="release 1.7 layout" width="480"> <img src="doc/figures/layout_tall.png" alt="release 1.6 layout" width="230">

Release 1.7's final layout (left, run 35, `make compact-pictures`): release 1.4's macro row
along the north edge with its two 8.64 um gaps, the band along the south edge, the 74 spare
clusters in green, the stream input's register region at the west end of the band and the
register block's region at the south centre with the revision's tie pairs in orange. Release
1.6's final layout (right, run 32, `make tall-pictures`) has the K and V groups in the north
corners and the score banks centred below them.

## Releases 1.6 and 1.7

Both are release 1.5's RTL and testbench, byte for byte, built from RTL with the 1.2 GHz grade's
flow, release 1.4's spare cells and metal revision. Release 1.6 (`derivative/tall/`) has its own
macro, pin and spare stages. Release 1.7 (`derivative/compact/`) uses release 1.4's macro, pin
and spare stages and release 1.6's port buffer step with its own settings, pin list and a region
stage that holds the stream input's register beside its pins and the register block beside the
revision pairs; its utilization of 68.4% at the floorplan is its own target, where the other
releases keep the specification's 54%. Release 1.6's figures come from release run 33 (commits
1bd1d49 and 2aaeb15). Release 1.7's come from release run 36
(`runs/36_release.rst`): a `make NUM_CORES=8 signoff SIGNOFF_ARGS=--record` from a clean
checkout of commit 88bcafc, whose release 1.7 layout and figures equal run 35's, and the release
run of release 1.7's configuration on the same build at commit 7873540. Release run 38 rebuilt
both byte for byte with the revised testbench and left every recorded figure unchanged. Releases
1.0 to 1.5 are in `doc/release_notes.rst`.

| target | specification | release 1.6 | release 1.7 |
|---|---|---|---|
| sign-off | SIGNOFF PASS, every check, both modes, SS and FF, 5% OCV, 28 / 8 ps uncertainty, 0.833 / 1.666 ns; outline goals pass | SIGNOFF PASS, 29 checks, outline goals passed; release run SIGNOFF PASS, 30 checks, record compared | SIGNOFF PASS, 29 checks, outline goals passed; release run SIGNOFF PASS, 30 checks, record compared |
| setup at SS, hold at SS and FF | not negative; hold at FF at least 10 ps | +14.2 ps (a stream input); +33.0 ps, +12.3 ps | +6.2 ps (m_axis_tready to the job control); +37.2 ps, +15.9 ps |
| end-of-job path, stream inputs | reported | 221.7 um, +28.3 ps at SS in the flow; worst stream input +14.2 ps in sign-off | 187.1 um, +23.2 ps at SS in the flow; stream inputs +15.9 ps setup at SS, +24.1 ps hold at FF in sign-off |
| outline, utilization | the level's outline; 54% at the floorplan (release 1.7: 68.4%, its own target), within 2 points | 133.11 x 210.384 um; 54.28% at the floorplan, 59.05% final | 187.92 x 119.07 um; 68.35% at the floorplan, 74.47% final (release 1.4: 58.81%) |
| Vt mix, leakage at TT | SLVT at most 35%, RVT at least 30%; leakage before and after recovery | SLVT 1.78%, RVT 89.23%; 34.94 uW before, 19.07 uW after | SLVT 1.54%, RVT 91.05%; 31.59 uW before, 16.96 uW after (release 1.4: 17.73 uW) |
| power on the workload at TT, IR drop | reported; at most 3% per rail | 72.73 mW, 0.58% (estimates) | 71.9 mW, 0.52% on each rail (estimates) |
| throughput at 16 lanes | 523 expected; at most 558 cycles a row | 523 | 523 |
| function | ID 0x41544E03; bench on RTL and netlist | passes on the RTL and the netlist; RTL and testbench equal release 1.5's | the same; RTL, testbench and synthesized netlist equal release 1.6's |
| M7 reservation, pins, layers | one third within half a point; pins on their edges; signals M1 to M7 | 33.33% in six stripes of 7.395 um at 22.185 um; M1 to M7 | 33.33% in nine stripes of 6.96 um at 20.88 um; release 1.4's edges and order; M1 to M7 |
| spares, scan | about 66 clusters, every logic cell within 17 um; eight chains within 5% | 65 clusters, worst 14.42 um, none used; chains of 1,009 and 1,010 | 74 clusters, worst 14.34 um, none used; chains of 1,011 and 1,012 |
| clock trees | skew and insertion reported at SS and FF | core_clk 248.4 to 286.8 ps at SS, 141.8 to 158.2 ps at FF | core_clk 237.5 to 259.3 ps at SS, 129.7 to 151.1 ps at FF; cfg_clk 82.9 to 88.5 ps at SS |
| DRC, LVS, routing, antennas | clean as sign-off judges them | clean; no antenna rules in the kit | clean, no overflow at the end of global routing; no antenna rules in the kit |
| cells | reported against release 1.6's 48,396 | 48,396 | 48,941 |
| own checks | each fails on its planted fault | 15 of 15 faults | 16 of 16 faults, among them the compact floorplan cut to 54% |
| coverage, mutants | 90%; 85% and 70% | 98.6%, 98.2%; 90%, 85% | 98.6%, 98.2%; 90%, 85% |

Power, IR drop and every SRAM timing figure rest on the fakeram macros' typical-only views and
assumed powers, and are estimates.

## Testbench revision

The testbench, locked from release 1.2 to release 1.7, was revised without any change to RTL,
layout or views: both resets together with the error enable, the model's ZERO_ROWS rule after a
core reset, every TILE_COUNT poll of the drain procedure compared, and the register master's
waits, whose per-call triggers had taken release 1.5's twelve runs to 34.8 s of the bench's 40 s
(`runs/37_testbench_revision.rst`, *Design review* B1 to B5). Release 1.0 runs the base
testbench (`tb/`), releases 1.1 to 1.4 release 1.1's patch of it and releases 1.5 to 1.7 release
1.5's patch on top. All eight releases are signed off with the revised testbench in release run 38
(`runs/38_release.rst`), a `make NUM_CORES=8 signoff SIGNOFF_ARGS=--record` from a clean checkout
of commit 28c3d80; their earlier sign-off with the locked testbench is release run 36 at commit
88bcafc.

| release | configuration | testbench | run 36, locked testbench (88bcafc) | run 38, revised testbench (28c3d80) |
|---|---|---|---|---|
| 1.0 | `attn_engine` | base | SIGNOFF PASS, bench runs 10.23 s | SIGNOFF PASS, bench runs 1.01 s |
| 1.1 | `attn_engine_irq_error` | release 1.1's patch | SIGNOFF PASS, bench runs 16.44 s | SIGNOFF PASS, bench runs 1.08 s |
| 1.2 | `attn_engine_leakage` | release 1.1's patch | SIGNOFF PASS, bench runs 15.32 s | SIGNOFF PASS, bench runs 1.11 s |
| 1.3 | `attn_engine_1200mhz` | release 1.1's patch | SIGNOFF PASS, bench runs 15.24 s | SIGNOFF PASS, bench runs 1.15 s |
| 1.4 | `attn_engine_spares` | release 1.1's patch | SIGNOFF PASS, bench runs 14.48 s | SIGNOFF PASS, bench runs 1.24 s |
| 1.5 | `attn_engine_error_status` | release 1.5's patch | SIGNOFF PASS, bench runs 34.83 s | SIGNOFF PASS, bench runs 1.15 s |
| 1.6 | `attn_engine_tall` | release 1.5's patch | SIGNOFF PASS, bench runs 40.44 s | SIGNOFF PASS, bench runs 1.13 s |
| 1.7 | `attn_engine_compact` | release 1.5's patch | SIGNOFF PASS, bench runs 36.45 s | SIGNOFF PASS, bench runs 1.24 s |

Bench runs are the sum of the runs' times in sign-off's simulator. Coverage (98.6% of lines, 98.2% of
branches) and mutants (90% of all, 85% of control, the same six survivors) are the same with
both testbenches on every release.

## Status

Closed: releases 1.0 to 1.7 are signed off with the revised testbench. `make signoff` from a
clean checkout of commit 28c3d80 beside the project passed 94 of 94 in 93.8 minutes: SIGNOFF PASS
on the eight configurations with the lock compared and the record renewed (no figure moved), every
planted fault caught, the own checks passing on the eight layouts, the bench model's old ZERO_ROWS
rule failing release 1.1's RTL as it must, and releases 1.0 to 1.7 rebuilt byte for byte (62
files; run 38). Releases 1.6 and 1.7 were first signed off with the locked testbench in run 36,
where the release run of release 1.7's configuration passed with the record compared and nothing
pending. The gaps of the locked testbench (*Design review* B1 to B5, run 37):

- Both resets with the error enable: closed. Both resets at their minimum length with an ERROR
  bit, both enables and irq high, around every cycle of a START and of a done transfer, either
  reset released first, with accesses and a beat in the first cycle after each reset, pass on
  releases 1.1 to 1.7.
- The model's ZERO_ROWS rule after a core reset: closed. The old rule fails release 1.1's RTL in
  the new START sequence (`make eco-bench-fault`), the revised one passes.
- TILE_COUNT in the drain procedure: closed. All 261 polls are compared, with reads at a tile's
  completing edge; *Interface* gives that edge.
- Room in the bench's 40 s: closed. Release 1.5's twelve runs take 1.15 s, from 34.83 s, with no
  case, check or port activity dropped.
- The six surviving mutants: open, with reasons and evidence, since none of them can be shown at
  the ports (below).

Release 1.7's RTL, testbench and synthesized netlist are release 1.6's byte for byte, its layout
meets the compact outline at its own utilization target, and its views are built by `make
views`. The view rules copy the final GDS and netlist again whenever their content
changes, so a working build no longer keeps stale copies (run 35). CI (`.ci/run` with an empty
HOME on a clean clone) passed 21 of 21 in 10.6 minutes at commit c451097, with the revised
testbench and beside the clean-checkout run (run 38).

Open:

- Release 1.6's input register stands about 170 um from its pins at the south end of the west
  edge, so its end-of-job path is 221.7 um, not the plan's 150 um, and its worst setup path at SS
  is a stream input (+14.2 ps; runs 30 and 32). Release 1.7 holds its input register beside the
  pins; release 1.6 stays as released.
- Release 1.7's spare stage gives 74 clusters, not the plan's about 66: with one pitch for the
  band's rows and columns, release 1.4's stage gives 56 or 74 on this floorplan, and 74 keeps at
  least release 1.4's spares.
- Release 1.7's register block region and its post-route hold aim of 19 ps came from a failed
  revision check and a stream input hold of +9.9 ps at FF on its first layout (run 34); the aim
  doubles the FF hold buffers (1,853 against 915).
- Sign-off picks the input delay's reference register with its own delays, so the flow reads port
  paths a few ps away from sign-off: release 1.7's worst setup path at SS, a port path of the
  end-of-job logic, is +6.2 ps in sign-off and +10.03 ps in the flow (run 35).
- Release 1.6's larger post-route setup margin leaves 19.07 uW of leakage at TT against release
  1.4's 17.73 uW (run 32); release 1.7 keeps release 1.4's margins and reaches 16.96 uW.
- The register block of releases 1.6 and 1.7 and their port buffers are held by steps and settings
  of the derivatives' own, which came from failed checks on earlier layouts (runs 31 and 34).
- Sign-off counts an unconnected placed cell that gains its first net as an added cell (run 26);
  no release fails on it.
- Sign-off's rtl check rests 687 of 24,881 compare points, in the output stage's multiplier, on
  random cycles rather than a proof, on releases 1.5, 1.6 and 1.7.
- Six mutants survive the revised testbench on every release since 1.3, within the bars. None of
  them changes a port under stimulus that *Interface* allows, so they stay listed with their
  reasons (run 37): the minimum reset length for two lost resets, a clock gate whose registers
  change only under its enable, the exhaustive sweep of an exp2 mask bit, and the bank schedule's
  bound on refusals of the score writer for two more. The twin comparison behind that evidence
  ran in a scratch copy and is not one of the project's checks.
- Two of the testbench's checks depend on the order in which the simulator runs processes at one
  cfg edge (the master's back-pressure flag, and `expect_irq_step` waiting on the irq samples);
  both orders are legal and every run passes. Its 700-cycle wait for a held row's FIFO would be
  too short at 8 lanes, which no run uses (run 37).
- The open items of releases 1.0 to 1.6 in `doc/release_notes.rst` hold for release 1.7 where
  they concern the RTL, the testbench, the SRAM views and the views' method.

## Building and testing

The test command, which CI runs, is

    make test

It runs the model's selftest, lint, sign-off's function checks on the RTL of releases 1.0, 1.1,
1.4 and 1.5, the mutant checks of the changes of releases 1.1, 1.4 and 1.5 with their planted
faults, the bench model's old ZERO_ROWS rule on release 1.1's RTL, which must fail
(`eco-bench-fault`), the flows of release 1.0, the grade, release 1.4 and releases 1.6 and 1.7 through
placement with their early checks, constraints, equivalence and floorplan checks, and shows the
RTL and testbench of release 1.6 equal to release 1.5's and release 1.7's equal to release 1.6's,
so that the bench runs once for the three; release 1.7 takes release 1.6's synthesized netlist
where the inputs are equal, so the two derivatives' flows run one after the other. Checks run two
at a time, ending with `N passed, N failed`. Release 1.5's ECO needs release 1.4's routed
database, so it runs in `make signoff` and not in CI.

`make signoff` rebuilds the eight releases from a clean checkout with their views, signs off
their eight configurations (`signoff/attn_engine*.toml`, the trial's aside), runs the own checks
on the eight layouts, compares the released outputs of releases 1.0 to 1.7 with their sums, and
signs off release 1.5's ECO run with the change switched off, which must fail. `make views`
builds the hand-off views, release 1.6's and 1.7's into `build/derivative/tall/views` and
`build/derivative/compact/views` with their Liberty arcs compared with release 1.5's. Release
1.7's targets: `compact-place`, `compact-final`, `compact-gds`, `compact-views`, the own checks as
`compact-check-spares`, `compact-check-revision`, `compact-check-floorplan` and the rest,
`compact-clock-report`, `compact-g1-path`, `compact-macro-paths`, `compact-unit-areas`,
`compact-unit-slack`, `compact-congestion`, `compact-integration-tables`, `compact-pictures` and
`compact-signoff-full`. Release 1.6's are the `tall-` targets, release 1.5's the `status-` targets
and release 1.4's the `spares-` targets. *Integration notes* (`doc/integration.rst`) say what
each view holds and what the chip takes over for each release; *Specification*, sections Release
1.3 speed grade to Release 1.7 compact outline, derive them.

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
| `eco/` | release 1.1's error interrupt ECO (`irq_error/`), release 1.2's leakage recovery (`leakage/`) and release 1.5's metal-only ECO (`error_status/`: RTL and testbench patches, description, the ECO stage and its timing script, the list of used spares, make include) |
| `grade/` | release 1.3, the 1.2 GHz grade (`1200mhz/`: settings, pin list, description, make include), and release 1.4 (`spares/`: settings, RTL patch, description, make include, the list of used spares and the metal-only trial's RTL patch) |
| `derivative/` | release 1.6, the tall outline (`tall/`: settings, description, macro, pin, spare and port buffer stages, the list of used spares, make include), and release 1.7, the compact outline (`compact/`: settings, description, pin list and its generator, region stage, the list of used spares, make include) |
| `tools/` | the make include, synthesis script and hooks of the team's tools |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configuration of each release, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, design review and release notes |
| `runs/` | the table of runs and a record of each run that decided something |
