# Balabac-ATTN attention engine

`attn_engine` is the materialized-score attention engine of the Balabac-ATTN transformer
inference chip. For each query row of 64 INT8 elements it forms 128 scores against a loaded K
tile, turns them into probabilities with a table-based exp2, writes them over the scores in four
single-port SRAM banks, and returns the probability-weighted sum of the V tile as 64 INT8 values.
It is hardened flat on ASAP7 as one hard macro, which the chip places 32 times, with one outline
and one set of pins: releases 1.0 to 1.2 at 1.06 GHz, release 1.3 at 1.2 GHz, release 1.4, the
1.2 GHz engine with spare cells and a metal-programmable revision for the next tape-out, and
release 1.5, revision 3, which adds the error cause to IRQ_STATUS as a metal-only ECO on
release 1.4.

<img src="doc/figures/layout_spares.png" alt="release 1.4 layout" width="480">

Release 1.4's final layout (run 21, `make spares-pictures`): the K tile RAMs at the west, the
four score banks in the centre and the V tile RAMs at the east along the north edge, the logic
band below them, the 66 spare clusters in green and the revision's tie pairs in orange. Release
1.5 has the same cells in the same places; `doc/figures/eco_error_status.png` shows its 23 used
spares and rerouted nets (run 26).

## Releases 1.4 and 1.5

Release 1.4 is the 1.2 GHz engine rebuilt from RTL with 924 spare cells in 66 clusters and ID[7:0]
set by eight pairs of tie cells. Release 1.5 is revision 3: IRQ_STATUS[1] reads the OR of the
ERROR bits, so a handler finds the cause of an error interrupt there, and ID reads 0x41544E03. It
is made on a copy of release 1.4's signed-off database by a script (`eco/error_status/`) that
wires 23 spares into D | (load & araddr == 0x01C & |errors) at the s_axil_rdata[1] register and
moves revision bit 0 to its TIEHI, with no cell added, removed, moved or resized. Release 1.4's
sign-off figures come from release run 24 (commit ec01935). Release 1.5's come from release run
29 (`runs/29_release.rst`): a `make NUM_CORES=8 signoff SIGNOFF_ARGS=--record` from a clean
checkout of commit 375ec11 and the release run of release 1.5's configuration on the same build
at commit 7f43c90; its ECO's figures come from run 26. Releases 1.0 to 1.3 are in
`doc/release_notes.rst`.

| target | specification | release 1.4 | release 1.5 |
|---|---|---|---|
| sign-off | SIGNOFF PASS, every check, both modes, SS and FF, 5% OCV, 28 / 8 ps uncertainty, 0.833 / 1.666 ns; frozen and goals pass | SIGNOFF PASS; release run SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks, frozen and goals passed; release run SIGNOFF PASS, 31 checks, record compared; the same ECO with its change off fails equiv, rtl and frozen |
| setup at SS, hold at SS and FF | not negative; hold at FF at least 10 ps; the changed read paths reported | +10.5 ps; +31.9 ps, +13.2 ps | +10.1 ps (end-of-job path); +31.9 ps, +13.2 ps; s_axil_araddr to s_axil_rdata[1] +90.3 ps (+173.1 in 1.4), the new term +216.1 ps, irq +285.1 ps |
| cells changed | 0 added, removed, moved, resized; spares used listed | (a new layout) | 0, 0, 0, 0; 23 spares in clusters 03, 04, 15, 02, 16 listed; 52 nets rerouted (51 touched) |
| Vt mix, leakage at TT | release 1.4's mix; leakage reported | SLVT 1.74%, RVT 89.78%; 17.73 uW | SLVT 1.74%, RVT 89.78%; 17.73 uW |
| power on the workload at TT, IR drop | reported; IR at most 3% | 72.09 mW, 0.48% (estimates) | 72.09 mW, 0.48% (estimates) |
| throughput at 16 lanes | 523 expected; at most 558 cycles a row | 523 | 523 |
| revision and function | ID 0x41544E03; IRQ_STATUS[1] in the bench on RTL and ECO netlist | ID 0x41544E02 | ID 0x41544E03; bench passes on the RTL and the ECO netlist; 14 of 14 mutants of the change caught |
| outline, pins, power pins, M7 stripes | release 1.4's; LEF outline, pins and M7 obstructions equal | release 1.3's | abstract LEF byte for byte release 1.4's |
| scan | release 1.4's chains; shift simulation passes | 1,009 to 1,010, spares on them | release 1.4's chains; shift simulation passes |
| DRC, LVS, routing, antennas | clean as sign-off judges them | clean; no antenna rules in the kit | clean; no antenna rules in the kit |
| own checks | each fails on its planted fault | 13 of 13 faults | 14 of 14 faults, with the unlisted-spare fault; own equivalence proof of the ECO netlist passes and fails with the change off |
| coverage, mutants | 90%; 85% and 70% | 98.6%, 98.2%; 90%, 85% | 98.6%, 98.2%; 90%, 85% |

Power, IR drop and every SRAM timing figure rest on the fakeram macros' typical-only views and
assumed powers, and are estimates.

## Status

Closed: releases 1.4 and 1.5 are signed off. `make signoff` from a clean checkout beside the
project passed on the six configurations with the lock compared, the faults judged and the own
checks passing on the six layouts (67 of 67), and the release run of sign-off on release 1.5's
configuration passed with the release bars, the record compared and nothing pending (run 29).
Release 1.5's ECO is a metal-only change on release 1.4's database: frozen base layers, pins and
outline, 0 cells changed, its LEF equal to release 1.4's, the bench passing on the RTL and on the
ECO netlist with every run, the project's own proof of the ECO netlist against the RTL complete,
and the same script with the change off failing sign-off and the proof (run 27). Releases 1.0 to
1.4 rebuild byte for byte (`make check-release-sums`, 39 files). The Liberty comparison's 676 ps
on release 1.4 was an artefact of the comparison, now mended (run 25). CI (`.ci/run` with an empty
HOME on a clean clone) passed 15 of 15 in 13.8 minutes at commit 7f43c90.

Open:

- The extracted pin capacitance of 19 AXI4-Lite ports moves by -1.7% to +3.1% at SS through
  coupling to the rerouted wires beside their nets; their gate loads and wires are release 1.4's
  (*Integration notes*, section Release 1.5).
- Sign-off counts a placed cell that was unconnected and gains its first net as an added cell
  (a probe on release 1.4 that only connected one spare TIEHI read `cells_added: 1`, run 26).
  Release 1.5 therefore uses no spare input that needs a constant 1 (no OAI22, no TIEHI), which
  costs a fifth cluster; the probe is the only evidence and the count was not raised as a
  pending item, since no release fails it.
- The old read path of s_axil_rdata[1] lost 82.8 ps to the gates at D (+90.3 ps left at SS), and
  the end-of-job path (design review G1) is the worst setup path at +10.1 ps, 0.5 ps less than
  in release 1.4, taken to come from coupling to the new wires (run 28).
- Sign-off's rtl check rests 686 of its 24,885 compare points, in the output stage's
  multiplier, on 20,000 random cycles rather than a proof, as on release 1.4; the project's own
  proof of the ECO netlist is complete (run 29).
- The testbench's model treats a START written within four core cycles after a core reset ends
  as uncertain for START_BUSY and START_NO_TILE but not for ZERO_ROWS; no run writes such a START
  with ROW_COUNT 0, and the locked bench was left as it is.
- The spare flip-flops' internal power is 263 uW at the clock's rate by the Vt report, about twice
  the plan's estimate (release 1.4).
- Six mutants survive the locked testbench, within the bars, the same six as on releases 1.3 and
  1.4; the change's own fourteen mutants are all caught.
- The open items of releases 1.0 to 1.3 in `doc/release_notes.rst` hold for releases 1.4 and 1.5
  where they concern the RTL, the testbench, the SRAM views and the views' method.

## Building and testing

The test command, which CI runs, is

    make test

It runs the model's selftest, lint, sign-off's function checks on the RTL of releases 1.0, 1.1,
1.4 and 1.5, the mutant checks of the changes of releases 1.1, 1.4 and 1.5 with their planted
faults, and the flows of release 1.0, the grade and release 1.4 through placement with their
early checks, constraints, equivalence and floorplan checks, two at a time, and ends with
`N passed, N failed`. Release 1.5's ECO needs release 1.4's routed database, so it runs in
`make signoff` and not in CI.

`make signoff` rebuilds the six releases from a clean checkout with their views, signs off
their six configurations (`signoff/attn_engine*.toml`, the trial's aside), runs the own checks on
the six layouts, and signs off release 1.5's ECO run with the change switched off, which must
fail; `make views` builds the hand-off views, release 1.5's into `build/eco/error_status/views`,
with its LEF compared with release 1.4's and its Liberty arcs with release 1.4's. Release 1.5's
targets: `status-eco` (the ECO stage, its timing sessions, GDS and the synthesis of its RTL;
`STATUS_ECO=eco_unchanged` for the run with the change off), `status-used`,
`status-equivalence`, `status-views`, `status-check-spares`, `status-check-revision`,
`status-mutants`, `status-map`, `status-picture`, `status-signoff-full` and
`status-unchanged-signoff`. Release 1.4's are the `spares-` targets, with the metal-only trial
(`spares-trial`). *Integration notes* (`doc/integration.rst`) say what each view holds and what
the chip takes over for each release; *Specification*, sections Release 1.3 speed grade, Release
1.4 spare cells and metal revision and Release 1.5 error status, derive them.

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
| `tools/` | the make include, synthesis script and hooks of the team's tools |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configuration of each release, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, design review and release notes |
| `runs/` | the table of runs and a record of each run that decided something |
