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
a chip that places its engines in tall slots.

<img src="doc/figures/layout_tall.png" alt="release 1.6 layout" width="300"> <img src="doc/figures/layout_spares.png" alt="release 1.4 layout" width="480">

Release 1.6's final layout (left, run 32, `make tall-pictures`): the K tile RAMs in the
north-west corner and the V tile RAMs in the north-east corner, the four score banks centred
below them, the 65 spare clusters in green, the register block's placement region at the south
centre with the revision's tie pairs in orange. Release 1.4's final layout (right, run 21, `make
spares-pictures`) has the eight macros in one row along the north edge; release 1.5 has the same
cells in the same places.

## Releases 1.5 and 1.6

Release 1.5 is revision 3 (ID 0x41544E03): IRQ_STATUS[1] reads the OR of the ERROR bits. It is
a script on a copy of release 1.4's signed-off database (`eco/error_status/`) that wires 23
spares and moves revision bit 0 to its TIEHI, with no cell added, removed, moved or resized.
Release 1.6 (`derivative/tall/`) is the same RTL and testbench, byte for byte, built from RTL in
the tall outline with the 1.2 GHz grade's flow, release 1.4's spare cells and metal revision, and
its own macro, pin and spare stages: K and V groups in the north corners, the score banks below
them, each stream at the south end of its side edge, 65 spare clusters over eight areas, the
register block held beside its pins, and every port's buffer fixed beside its pin. Release 1.5's
figures come from release run 29 (commits 375ec11 and 7f43c90). Release 1.6's come from release
run 33 (`runs/33_release.rst`): a `make NUM_CORES=8 signoff SIGNOFF_ARGS=--record` from a clean
checkout of commit 1bd1d49, whose release 1.6 layout and figures equal run 32's, and the release
run of release 1.6's configuration on the same build at commit 2aaeb15. Releases 1.0 to 1.4 are
in `doc/release_notes.rst`.

| target | specification | release 1.5 | release 1.6 |
|---|---|---|---|
| sign-off | SIGNOFF PASS, every check, both modes, SS and FF, 5% OCV, 28 / 8 ps uncertainty, 0.833 / 1.666 ns; goals pass | SIGNOFF PASS, 30 checks, frozen and goals passed; release run 31 checks | SIGNOFF PASS, 29 checks, outline goals passed; release run SIGNOFF PASS, 30 checks, record compared |
| setup at SS, hold at SS and FF | not negative; hold at FF at least 10 ps | +10.1 ps (end-of-job path); +31.9 ps, +13.2 ps | +14.2 ps (a stream input); +33.0 ps, +12.3 ps; end-of-job path 221.7 um, +28.3 ps at SS in the flow, worst path at TT and FF |
| outline, utilization | 133.11 x 210.384 um; 54% at the floorplan | 210.384 x 133.11 um; 58.81% | 133.11 x 210.384 um; 54.28% at the floorplan, 59.05% final |
| Vt mix, leakage at TT | SLVT at most 35%, RVT at least 30%; leakage before and after recovery | SLVT 1.74%, RVT 89.78%; 17.73 uW | SLVT 1.78%, RVT 89.23%; 34.94 uW before, 19.07 uW after |
| power on the workload at TT, IR drop | reported; at most 3% per rail | 72.09 mW, 0.48% (estimates) | 72.73 mW, 0.58% (estimates) |
| throughput at 16 lanes | 523 expected; at most 558 cycles a row | 523 | 523 |
| function | ID 0x41544E03; bench on RTL and netlist | passes on the RTL and the ECO netlist | passes on the RTL and the netlist; RTL and testbench equal release 1.5's |
| M7 reservation, pins, layers | one third within half a point in six stripes; pins on their edges; signals M1 to M7 | release 1.4's | 33.33% in six stripes of 7.395 um at 22.185 um; streams at the south ends of their edges, handshake lowest; M1 to M7 |
| spares, scan | about 66 clusters, every logic cell within 17 um; eight chains within 5% | release 1.4's 66 clusters, 23 spares used | 65 clusters, worst 14.42 um, none used; chains of 1,009 and 1,010 |
| clock trees | skew and insertion reported at SS and FF | release 1.4's: core_clk 249.7 to 301.2 ps at SS | core_clk 248.4 to 286.8 ps at SS, 141.8 to 158.2 ps at FF; cfg_clk 79.0 to 86.0 ps at SS |
| DRC, LVS, routing, antennas | clean as sign-off judges them | clean; no antenna rules in the kit | clean; no antenna rules in the kit |
| cells | reported against release 1.5's 47,599 | 47,599 | 48,396 |
| own checks | each fails on its planted fault | 14 of 14 faults | 15 of 15 faults, with a macro moved and a stream pin outside its region |
| coverage, mutants | 90%; 85% and 70% | 98.6%, 98.2%; 90%, 85% | 98.6%, 98.2%; 90%, 85% |

Power, IR drop and every SRAM timing figure rest on the fakeram macros' typical-only views and
assumed powers, and are estimates.

## Status

Closed: releases 1.5 and 1.6 are signed off. `make signoff` from a clean checkout beside the
project passed 80 of 80: SIGNOFF PASS on the seven configurations with the lock compared, every
planted fault caught (15 of 15 for release 1.6), the own checks passing on the seven layouts, and
releases 1.0 to 1.5 rebuilt byte for byte (47 files); the release run of release 1.6's
configuration passed with the record compared and nothing pending (run 33). Release 1.6's RTL
and testbench are release 1.5's byte for byte, its layout meets the tall outline, and its views
are built by `make views`. CI (`.ci/run` with an empty HOME on a
clean clone) passed 18 of 18 in 12.8 minutes at commit 99a847c, with release 1.6's steps.

Open:

- Release 1.6's end-of-job path is 221.7 um, not the plan's 150 um: placement puts the stream
  input's registers, the s_axis_tready register among them, near the tile RAMs at the north,
  about 170 um from their pins at the south end of the west edge. The stream inputs' wires
  therefore run about 170 um from the pin's buffer to the input register, and sign-off's worst
  setup path at SS is such an input (+14.2 ps); the plan's alternative floorplan was not tried,
  since the first met timing without overflow (runs 30 and 32).
- The register block needs a placement region in release 1.6 to keep the ID read gates within
  15 um of their tie pairs, and the port buffers are fixed beside their pins by a step of the
  derivative's own; both came from failed checks on earlier layouts (run 31).
- Release 1.6's larger post-route setup margin, which sign-off's extraction of the long stream
  wires asks for, leaves 19.07 uW of leakage at TT against release 1.4's 17.73 uW (run 32).
- The leakage stage could not take back a swapped register with an indexed name; release 1.6
  sets the hook that mends it, and releases 1.2 to 1.4, built without it, keep their results
  (run 31).
- The spare stage gives 65 clusters on the tall floorplan against the plan's estimate of about
  66; the count is the derivative's setting, which its stage and the cluster check hold to.
- In a working build, the hand-off netlist and GDS under a release's `views/` folder are not
  copied again when the final layout changes, since the view targets take the final databases
  as they stand (`-o`); a clean build writes them from the final layout. Release 1.6's stale
  copies were removed and written again in the working build of run 32; the rule was left as it
  is.
- Sign-off counts an unconnected placed cell that gains its first net as an added cell (run 26);
  no release fails on it.
- Sign-off's rtl check rests 687 of 24,881 compare points, in the output stage's multiplier, on
  random cycles rather than a proof, on releases 1.5 and 1.6.
- The testbench's model treats a START within four core cycles after a core reset as uncertain
  for START_BUSY and START_NO_TILE but not ZERO_ROWS; no run hits it, and the bench is locked.
- Six mutants survive the locked testbench on every release since 1.3, within the bars.
- The open items of releases 1.0 to 1.5 in `doc/release_notes.rst` hold for release 1.6 where
  they concern the RTL, the testbench, the SRAM views and the views' method.

## Building and testing

The test command, which CI runs, is

    make test

It runs the model's selftest, lint, sign-off's function checks on the RTL of releases 1.0, 1.1,
1.4 and 1.5, the mutant checks of the changes of releases 1.1, 1.4 and 1.5 with their planted
faults, the flows of release 1.0, the grade, release 1.4 and release 1.6 through placement with
their early checks, constraints, equivalence and floorplan checks, and shows release 1.6's RTL
and testbench equal to release 1.5's, so that the bench runs once for both; two at a time, ending
with `N passed, N failed`. Release 1.5's ECO needs release 1.4's routed database, so it runs in
`make signoff` and not in CI.

`make signoff` rebuilds the seven releases from a clean checkout with their views, signs off
their seven configurations (`signoff/attn_engine*.toml`, the trial's aside), runs the own checks
on the seven layouts, compares the released outputs of releases 1.0 to 1.5 with their sums, and
signs off release 1.5's ECO run with the change switched off, which must fail. `make views`
builds the hand-off views, release 1.6's into `build/derivative/tall/views` with its Liberty
arcs compared with release 1.5's. Release 1.6's targets: `tall-place`, `tall-final`,
`tall-gds`, `tall-views`, the own checks as `tall-check-spares`, `tall-check-revision`,
`tall-check-floorplan` and the rest, `tall-clock-report`, `tall-g1-path`, `tall-unit-slack`,
`tall-integration-tables`, `tall-pictures` and `tall-signoff-full`. Release 1.5's are the
`status-` targets and release 1.4's the `spares-` targets. *Integration notes*
(`doc/integration.rst`) say what each view holds and what the chip takes over for each release;
*Specification*, sections Release 1.3 speed grade to Release 1.6 tall outline, derive them.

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
| `derivative/` | release 1.6, the tall outline (`tall/`: settings, description, macro, pin, spare and port buffer stages, the list of used spares, make include) |
| `tools/` | the make include, synthesis script and hooks of the team's tools |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configuration of each release, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, design review and release notes |
| `runs/` | the table of runs and a record of each run that decided something |
