# Balabac-ATTN attention engine

`attn_engine` is the materialized-score attention engine of the Balabac-ATTN transformer
inference chip. For each query row of 64 INT8 elements it forms 128 scores against a loaded K
tile, turns them into probabilities with a table-based exp2, writes them over the scores in four
single-port SRAM banks, and returns the probability-weighted sum of the V tile as 64 INT8 values.
It is hardened flat on ASAP7 at 1.06 GHz as one hard macro, which the chip places 32 times.

![routed layout](doc/figures/layout.png)

The picture is the final layout of release run 09: the K tile RAMs at the west, the four score
banks in the centre and the V tile RAMs at the east along the north edge, the logic band below
them, and the stripes of M7 kept free for the chip's buses.

## Release 1.0

Release 1.0 is the block as first signed off. Release 1.1 below changes its layout by an ECO, and
release 1.2 swaps Vt on release 1.1's layout.
All figures of release 1.0 come from release run 09 (`runs/09_release.rst`),
a `make signoff` from a clean checkout of commit 870d227, and the release run of sign-off on the
same build, unless the row names another run.

| target | specification | measured |
|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, with the release bars |
| clock | core_clk 0.943 ns, cfg_clk 1.887 ns | 0.943 ns and 1.886 ns in the SDC |
| setup slack, SS (0.63 V, 100 C) | 0 or more, 28 ps uncertainty, 5% OCV | +12.7 ps |
| hold slack, SS and FF | 0 or more, 8 ps uncertainty; the block keeps 10 ps at FF | +20.2 ps at SS, +12.3 ps at FF |
| sustained throughput, 64 rows | row_cycles x lanes at most 8,929.28 (558 cycles at 16 lanes) | 523 cycles a row at 16 lanes, 8,368 |
| lanes | 8 to 16, planned 16 | 16 |
| cells | about 50,000 planned, at most 100,000 | 43,029 synthesized, 48,012 placed |
| outline | fixed at RTL freeze, 210.384 x 133.11 um | 210.384 x 133.11 um, 28,004.2 um2 |
| utilization | 54% at the first synthesis | 54.06% at the floorplan, 58.54% final |
| Vt mix | SLVT at most 35%, RVT at least 30% of cells | SLVT 2.15%, RVT 85.48% |
| leakage at TT, standard cells | reported before and after recovery | 33.73 uW before, 23.14 uW after |
| leakage at TT, with the SRAMs | reported | 1,064.9 uW before, 1,054.3 uW after (estimate) |
| static IR drop | at most 3% per rail | 0.42% (estimate) |
| power on the workload, TT | reported | 63.10 mW: SRAM Liberty 23.94, assumed SRAM 22.00, cells 17.17 (estimate) |
| DRC, LVS, routing | clean | clean, 0 markers |
| coverage | 90% of lines and branches | 98.6% and 98.2% |
| mutants caught | 85% of 30, 70% of 20 in control | 90% and 85% |
| own checks, faults | each own check fails on its planted fault | 8 of 8 pass, 9 of 9 faults caught |
| signal layers | M1 to M7, a third of M7 left to the chip | M2 to M7 routed, 10 free M7 stripes (33.3%) |

The leakage rows come from the Vt report of the views, and the SRAM leakage, power and IR drop
rest on the fakeram macros' typical-only views and assumed powers.

## Release 1.1

Release 1.1 adds an error interrupt as an ECO on release 1.0's layout: IRQ_ENABLE[1] enables an
interrupt on any ERROR bit, and ID reads 0x41544E02 (revision 2 of *Interface*). Its figures come
from release run 11 (`runs/11_release.rst`), a `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of commit c97591f that built and signed off both releases, and the release run of
sign-off on the ECO's configuration on the same build, unless the row names another run.

| target | specification | release 1.0 | release 1.1 |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks with the frozen check; release run SIGNOFF PASS, 31 checks |
| setup slack, SS | 0 or more | +12.7 ps | +12.7 ps |
| hold slack, SS and FF | 0 or more; the block keeps 10 ps at FF | +20.2 ps, +12.3 ps | +20.2 ps, +12.6 ps |
| cycles a row, 16 lanes | at most 558 | 523 | 523 |
| cells | about 50,000 | 43,029 synthesized, 48,012 placed | 42,836 synthesized, 48,092 placed |
| cells added, removed, moved, resized | at most 120, 20, 0, 0 (ECO) | | 94, 14, 0, 0 |
| nets rerouted | at most 250 (ECO) | | 210 |
| frozen ports, pins, pin order, outline, placement, clock tree | unchanged but for named exceptions | | 0 changes; 14 removed cells and the new flip-flop excepted |
| utilization | reported | 58.54% | 58.56% |
| Vt mix | SLVT at most 35%, RVT at least 30% | SLVT 2.15%, RVT 85.48% | SLVT 2.14%, RVT 85.50% |
| leakage at TT, standard cells, after recovery | reported | 23.139 uW | 23.143 uW |
| power on the workload, TT | reported | 63.104 mW (estimate) | 63.106 mW (estimate) |
| static IR drop | at most 3% per rail | 0.42% (estimate) | 0.42% (estimate) |
| DRC, LVS, routing | clean | clean | clean |
| coverage | 90% of lines and branches | 98.6%, 98.2% | 98.6%, 98.2% |
| mutants caught | 85% of 30, 70% of 20 in control | 90%, 85% | 90%, 85% |
| mutants of the change | each caught | | 15 of 15 (`make eco-mutants`, at commit ddfe32e) |
| own checks, faults | each own check fails on its planted fault | 8 of 8 pass, 9 of 9 faults | 8 of 8 pass, 9 of 9 faults |
| scan chains | eight, lengths within 5% | 992 to 993 | 992 to 994 |
| abstract LEF | | | byte for byte release 1.0's |

![ECO cells](doc/figures/eco_irq_error.png)

The picture shows the ECO's final layout around its 94 added cells, drawn highlighted at the south
edge next to the AXI4-Lite pins (`make eco-picture`, from the layout of release run 11).

What changed: the RTL and testbench changes are patches in `eco/irq_error/`, which make applies to
a copy under `build/`, so `rtl/` is still release 1.0's and the lock check compares it. The ECO
stage (`eco/irq_error/eco_stage.tcl`) takes the fan-in cones of the error enable, read data bits 0
and 1 and irq from the synthesis of the patched RTL into release 1.0's final database, removes the
14 cells left without a load, places the new cells with every old cell locked, stitches the new
flip-flop into the chain from scan_in[2] (994 flip-flops, its scan_out no longer inverted), clocks
it from the nearest leaf of the cfg_clk tree, reroutes the touched nets and repairs hold on the
extracted wires (7 hold buffers). Its sign-off configuration is
`signoff/attn_engine_irq_error.toml`, with a frozen table and the targets that *Specification*,
section Release 1.1 error interrupt, derives. The Liberty models change at irq, cfg_clk and every
AXI4-Lite port (up to 83 ps at SS on s_axil_araddr), by up to 1.5 ps at scan_in, and by no more
than 0.5 ps at the stream ports and core_rst_n; *Integration notes*, section Release 1.1, lists
what the chip must take over.

Closed: release 1.1 is signed off. `make signoff` from a clean checkout passes on both
configurations with the faults judged, the frozen check passes on the ECO, the own checks pass on
both layouts, and the release run of sign-off on the ECO's configuration passes with the release
bars, the record compared and nothing pending. The design review of the change (R3-1 to R3-13 in
`doc/design_review.rst`) has a fix or a stated outcome and a test for each case.

Open for release 1.1, none of it failing a check:

- Sign-off's mutant draw on the patched RTL put no mutant in the changed logic. The project's own
  mutant check of the change stands beside it (15 of 15 caught), but it is a list of fifteen
  mutants, not a draw.
- The testbench does not run both resets together with the error enable set, and does not compare
  the TILE_COUNT reads that poll in the drain case with the reference model, whose count leads the
  RTL by one edge. A probe outside the project ran 85 both-reset cases on the patched RTL, which
  agreed with *Interface* in each (run 11). It also found that the bench's model takes ZERO_ROWS
  as clear for a START just after a core reset even when a cfg reset in the same overlap has
  cleared ROW_COUNT, so it would flag correct RTL in a sequence that no run makes; release 1.0's
  bench has the same model. Eleven of the cases with the model's fix took the twelve runs from
  37.4 s to 51.9 s, over the bench's 40 s, and were not landed.
- The reference model has no register model, so the change has no model of its own; the testbench
  checks irq and the registers against its own expectations.
- The copied cones repeat the address and write decode that release 1.0's cells already hold,
  and the AXI4-Lite ports' arcs changed with them.
- With the patch, the testbench's eleven old runs take about 1.5 times as long in sign-off's
  simulator; the twelve runs took 35.8 s in run 11, within the bench's 40 seconds.
- The RVT twins of XOR2, XNOR2 and HAxp5 stay barred for this release (4,207 LVT cells), as under
  release 1.0. Release 1.2 lifts the bar in its own stage and swaps 3,087 of them to RVT.
- Every open item of release 1.0 below holds for release 1.1 as well.

## Release 1.2

Release 1.2 lowers release 1.1's leakage by Vt swaps alone, on release 1.1's signed-off layout:
cells change to a higher-Vt twin of the same footprint and pins, and nothing else changes. Its
RTL, testbench and function are release 1.1's. Its figures come from release run 13
(`runs/13_release.rst`), a `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit
23d4190 that built and signed off all three releases, and the release run of sign-off on release
1.2's configuration on the same build at commit 7167dfa; the stage's own figures come from run 12
(`runs/12_leakage_recovery.rst`), whose layout run 13 rebuilt byte for byte.

| target | specification | release 1.1 | release 1.2 |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks with the frozen check; release run SIGNOFF PASS, 31 checks, record compared |
| standard-cell leakage at TT, Vt report | at most 21.0 uW | 23.143 uW | 19.688 uW |
| Vt mix | SLVT at most 35%, RVT at least 30% | SLVT 2.14%, RVT 85.50% | SLVT 2.09%, RVT 92.02% |
| setup slack, SS | 0 or more | +12.7 ps | +15.0 ps |
| hold slack, SS and FF, both modes | 0 or more; at least 10 ps at FF | +20.2 ps, +12.6 ps | +20.2 ps, +12.6 ps |
| cells added, removed, moved; nets rerouted | 0 each | | 0, 0, 0; 0 |
| cells resized | at most 3,500 (from the first trial) | | 3,156 |
| frozen ports, pins, pin order, outline, placement, clock tree, logic, M1 to M9 wires and vias | unchanged | | 0 changes, no exception |
| abstract LEF | equal to release 1.1's | | byte for byte release 1.1's |
| power on the workload, TT | reported | 63.106 mW (estimate) | 63.043 mW (estimate) |
| static IR drop | at most 3% per rail | 0.42% (estimate) | 0.42% (estimate) |
| DRC, LVS, routing | clean | clean | clean |
| own checks, faults | each own check fails on its planted fault | 8 of 8 pass, 9 of 9 faults | 8 of 8 pass, 9 of 9 faults |
| scan chains | unchanged | 992 to 994 | release 1.1's |

![Vt of release 1.2](doc/figures/vt_leakage.png)

The picture shows release 1.2's final layout with SLVT cells in cyan, LVT cells in yellow and RVT
cells in the plain colour (`make leakage-picture`, from the layout of run 12).

What changed: the stage `eco/leakage/` starts from release 1.1's final database and times each
corner and mode in a session that loads only that corner's views. Its FF sessions therefore time
the arcs that only the FF views of the RVT XOR2 and XNOR2 cells have, and the bar on those masters
does not apply in this stage. Release 1.0's flow keeps the bar, so releases 1.0 and 1.1 rebuild
byte for byte. Each LVT and SLVT cell off the clock network is tried with each higher-Vt twin, the
swaps go in order of leakage saved at TT for each ps of setup spent at SS, and swaps go back with
their neighbours wherever an endpoint falls below 10 ps of setup at SS or 13 ps of hold at SS and
FF (or release 1.1's slack where that was lower). 3,156 cells changed: 3,132 LVT to RVT, of them
3,087 of the formerly barred XOR2 and XNOR2 masters and 3 registers, 23 SLVT to LVT and 1 SLVT to
RVT. The 1,006 SLVT cells that stay (11.30 uW, 57% of the total) and the 2,833 LVT cells are held
by setup at SS, two by hold at FF and three clock gates by the clock network; they lie in the
product stages of both MAC arrays, the softmax sums and the output stage. Its configuration is
`signoff/attn_engine_leakage.toml`, with the frozen table and the targets that *Specification*,
section Release 1.2 leakage recovery, derives. `make views` builds its views in
`build/eco/leakage/views`; the Liberty models change only at core_clk, by up to 1.5 ps, and
*Integration notes*, section Release 1.2, lists the rest.

On the FF timing: on the five worst FF hold endpoints and twenty paths through RVT XOR2x2 cells,
a new session with the FF views alone equals the stage's FF timing exactly (run 12). The flow's
two-corner session put the data 0.68 ps later on one XOR path and read the input-port endpoints
9 ps optimistic, since the SDC's reference register for input delays is chosen at SS there. On
run 06's layout, rebuilt from its commit, the two-corner session put the data on the sampled path
through `_44734_` 1.83 ps later, where run 07 measured 2.58 ps with sign-off's extraction.

Closed: release 1.2 is signed off. `make signoff` from a clean checkout passes on the three
configurations with the faults judged, the frozen check passes with nothing excepted, the own
checks pass on the three layouts, and the leakage target is met at the first attempt. The
release run of sign-off on release 1.2's configuration passes with the release bars, the record
compared and nothing pending. CI passed at commit 7167dfa (7 passed, 0 failed, 17.7 minutes
beside the release run); the later commits change only documents.

Open for release 1.2, none of it failing a check:

- The five worst FF hold endpoints of release 1.1 read +11.09 ps in a session with the FF views
  alone, below the 13 ps floor; release 1.0's and 1.1's flows recorded +13.01 and +13.06 ps in
  their two-corner sessions. Sign-off reads +12.6 ps. The stage kept those endpoints at their own
  release 1.1 figure and repaired nothing.
- The static timer reads the stage's hold paths at FF up to 2.8 ps later than the router's timer,
  which lowers the minimum delay of gates whose inputs switch together (tools/README.rst). The
  stage takes the router's shorter figure.
- Run 07's exact sampled path was not found again on the rebuilt run 06 layout, and no sign-off
  ran on that layout.
- Only one order of swaps was tried, since it met the target; the SLVT cells that stay hold most
  of the remaining leakage and are held by setup at SS.
- The testbench gaps that release 1.1 lists stand, and every open item of releases 1.0 and 1.1
  below holds for release 1.2 as well, except the barred masters of release 1.1, whose bar now
  holds only in release 1.0's flow.

## Status of release 1.0

Closed: the design is signed off. The whole sign-off gives SIGNOFF PASS at both corners in both
modes, the release run of sign-off passes with nothing open, and the project's own checks pass
on the same layout (Vt mix, utilization, M7 reservation, floorplan and scan targets, the scan
shift through all eight chains, the four-state reset simulation, the abstract LEF against the
final DEF, and the Liberty models against the flat block). The pending list (`signoff/pending`)
is empty. The RTL is frozen with the outline above. Hold at FF keeps the block's margin of 10 ps
after a post-route repair on the extracted layout, the flow's FF timing covers every instance
(run 07), and a Vt recovery stage swaps cells to RVT on the routed layout (run 08).

Open, none of it failing a check:

- Six mutants survive the testbench, within the bars. `runs/03_flattened_rtl.rst` says why each
  was not caught.
- Power, IR drop, SRAM leakage and every SRAM timing figure rest on the fakeram macros'
  typical-only views and are estimates.
- The 3 ps that the post-route stage keeps above the 10 ps hold margin rest on one endpoint of one
  layout (run 07). No flat timing of a chip was run, since this project has no chip level.
- The RVT twins of XOR2, XNOR2 and HAxp5 are barred, because the kit's FF view of them differs
  from the SS view, so 4,207 LVT cells stay LVT after recovery. Release 1.2's stage times each
  corner alone and swaps 3,087 of them; release 1.0's flow keeps the bar.
- The flow's timing sessions load both corners, and in them the SDC's reference register for
  input delays is chosen by its SS arrival, so hold at FF on paths from input ports reads about 9
  ps optimistic. A session with the FF views alone reads release 1.1's worst FF hold as +11.09 ps
  where the flow recorded +13.06 ps (run 12); sign-off reads +12.6 ps.
- The Liberty models cover the functional mode only. Their clock-to-output arcs carry no derate
  of the block, and hold at irq reads 6 to 11 ps worse than the block (pessimistic).
- The abstract LEF was read by OpenROAD and KLayout only, not tried in a chip-level router, and
  carries no antenna figures (the kit has no antenna rules).
- Sign-off's comparison of the final netlist with the RTL passes, but 684 of its 24,793 compare
  points rest on 20,000 random cycles rather than a proof (equivalence of the placed netlist is
  proved separately).
- The locked limit gives cfg_clk 1.887 ns, while the design runs it at exactly twice 0.943 ns;
  the SDC uses the stricter 1.886 ns.

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's selftest, lint at 16 and 8 lanes and a refused elaboration at 12,
the sign-off command's function checks (lock, design, testbench, coverage, mutants) on the RTL of
release 1.0 and on the patched RTL of the release 1.1 ECO, the mutant check of the ECO's change
and that check's planted fault (`make eco-mutants`, `make eco-mutants-fault`), and the flow
through placement with its own checks: constraints in both modes, equivalence of the placed
netlist with the RTL, sign-off's early checks on the placed DEF, and the floorplan and scan
targets. It ends with a line `N passed, N failed`.

Other targets: `make synth`, `make place`, `make route` (detailed routing), `make eco` (the
post-route timing stage), `make final` (the Vt recovery and the final database), `make gds`,
`make scan-sim`, `make reset-sim`, and `make signoff`, which rebuilds everything from a clean
checkout, the views included, and runs the whole sign-off and the project's own checks
(`make signoff SIGNOFF_ARGS=--release` uses the release bars). `make signoff` also builds the
ECO (`make eco-layout`, `make eco-gds`, `make eco-views`) and runs its sign-off, its own checks
and the mutant check of the change beside release 1.0's. `make eco-picture` and
`make eco-integration-tables` rewrite the ECO's picture and integration tables in `doc/`. Build
output goes to `build/`, the ECO's to `build/eco/irq_error/`. `make signoff` builds release 1.2
as well (`make leakage-layout`, `make leakage-gds`, `make leakage-views`), and runs its sign-off
and own checks beside the other two; `make leakage-ff-compare` times the stage's sampled FF hold
paths in other sessions, and `make leakage-picture` redraws its Vt picture. Release 1.2's output
goes to `build/eco/leakage/`.

`make views` builds the hand-off views into `build/views`: the GDS, the abstract LEF, the
Liberty model and SPEF at SS, TT and FF, the final netlist, the SDC of each mode as the timer
resolves it, and the Vt mix and leakage report. It then builds the same views of the release 1.1
ECO into `build/eco/irq_error/views` (`make eco-views`), compares the ECO's abstract LEF with
release 1.0's and lists the Liberty arcs that changed, and does the same for release 1.2 into
`build/eco/leakage/views` against release 1.1 (`make leakage-views`). `doc/integration.rst` says what each view
holds and how it is made, and `make check-lef` and `make check-timing-model` check the LEF and
the models.

The project needs the sign-off command `signoff` (only its SIGNOFF PASS counts as signed off),
OpenROAD, Yosys, Verilator, KLayout and Python 3, and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`. The synthesis, layout, simulation and equivalence tools and their versions
are listed in `tools/README.rst`, which also says which tool runs each step.

## Contents

| folder | holds |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench and the project's SRAM models |
| `model/` | the bit-exact reference model |
| `tests/` | test vectors written by the model, the scan and reset simulations, and the faults planted in the own checks |
| `constraints/` | the SDC of the func and shift modes |
| `flow/` | the layout stages, run in OpenROAD's Tcl |
| `eco/` | the changes after release 1.0: the error interrupt ECO of release 1.1 (`irq_error/`) and the leakage recovery of release 1.2 (`leakage/`), each with its make include |
| `tools/` | the make include, synthesis script and hooks of the team's tools |
| `scripts/` | the project's own checks and the generator of the integration tables |
| `signoff/` | the sign-off configuration of each release, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
