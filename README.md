# Balabac-ATTN attention engine

`attn_engine` is the materialized-score attention engine of the Balabac-ATTN transformer
inference chip. For each query row of 64 INT8 elements it forms 128 scores against a loaded K
tile, turns them into probabilities with a table-based exp2, writes them over the scores in four
single-port SRAM banks, and returns the probability-weighted sum of the V tile as 64 INT8 values.
It is hardened flat on ASAP7 at 1.06 GHz as one hard macro, which the chip places 32 times.

![routed layout](doc/figures/layout.png)

The picture is the routed layout of sign-off run 06: the K tile RAMs at the
west, the four score banks in the centre and the V tile RAMs at the east along the north edge, the
logic band below them, and the stripes of M7 kept free for the chip's buses.

## Targets and results

All figures come from sign-off run 06 (`runs/06_signoff.rst`) on the layout of commit 6964b3c,
unless the row names another run.

| target | specification | measured |
|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed |
| clock | core_clk 0.943 ns, cfg_clk 1.887 ns | 0.943 ns and 1.886 ns in the SDC |
| setup slack, SS (0.63 V, 100 C) | 0 or more, 28 ps uncertainty, 5% OCV | +24.7 ps |
| hold slack, SS and FF | 0 or more, 8 ps uncertainty | +23.5 ps at SS, +7.5 ps at FF |
| sustained throughput, 64 rows | row_cycles x lanes at most 8,929.28 (558 cycles at 16 lanes) | 523 cycles a row at 16 lanes, 8,368 |
| lanes | 8 to 16, planned 16 | 16 |
| cells | about 50,000 planned, at most 100,000 | 42,391 synthesized, 47,134 placed |
| outline and utilization | 1.6:1, 54% at the first synthesis | die 210.384 x 133.11 um, 54.06% at the floorplan, 58.5% routed |
| Vt mix | SLVT at most 35%, RVT at least 30% of cells | SLVT 2.81%, RVT 89.11% |
| leakage at TT | reported before and after recovery | 1.06 mW, the same after recovery, which swaps no cell |
| static IR drop | at most 3% per rail | 0.42% (estimate: SRAM power as assumed) |
| power on the workload, TT | reported | 63.13 mW, 45.9 mW of it the SRAMs' assumed power |
| DRC, LVS, routing | clean | clean, 0 markers |
| coverage | 90% of lines and branches | 98.6% and 98.2% |
| mutants caught | 85% of 30, 70% of 20 in control | 90% and 85% |
| signal layers | M1 to M7, a third of M7 left to the chip | M2 to M7 routed, 10 free M7 stripes (33.3%) |

## Status

The design is signed off: sign-off run 06 gives SIGNOFF PASS at both corners in both modes,
and the project's own checks pass on the same layout (Vt mix, utilization, M7 reservation,
floorplan and scan targets, the scan shift through all eight chains, and the four-state reset
simulation). The RTL is frozen with the outline above. The pending list (`signoff/pending`) is
empty. The stages of `make signoff`, run from a clean clone of commit 5c82768,
rebuilt the synthesized netlist and the routed DEF identical, byte for byte, to those of run 06. That
run's whole sign-off also gave SIGNOFF PASS, and its own checks passed (8 of 8). Its lock check
had no lock folder beside the clone to compare with; run 06 compared it and passed.

Open:

- The abstract LEF, the Liberty views of the block and the hand-off targets of the Makefile are
  not built yet. The specification gives the rule for the LEF's M7 obstructions (the reserved
  stripes open, the rest of M7 obstructed).
- Six mutants survive the testbench, within the bars. `runs/03_flattened_rtl.rst` says why each
  was not caught.
- The FF Liberty of the kit's SIMPLE RVT cells skips its XOR2 and XNOR2 arcs, so hold through
  those cells at FF is not checked.
- Power, IR drop and every SRAM timing figure rest on the fakeram macros' typical-only views and
  are estimates.

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's selftest, lint at 16 and 8 lanes and a refused elaboration at 12,
the sign-off command's function checks on the RTL (lock, design, testbench, mutants) and the flow
through placement with its own checks: constraints in both modes, equivalence of the placed
netlist with the RTL, sign-off's early checks on the placed DEF, and the floorplan and scan
targets. It ends with a line `N passed, N failed`.

Other targets: `make synth`, `make place`, `make route`, `make gds`, `make scan-sim`,
`make reset-sim`, and `make signoff`, which rebuilds everything to GDS from a clean checkout and
runs the whole sign-off and the project's own checks. Build output goes to `build/`.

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
| `tests/` | test vectors written by the model, and the scan and reset simulations |
| `constraints/` | the SDC of the func and shift modes |
| `flow/` | the layout stages, run in OpenROAD's Tcl |
| `tools/` | the make include, synthesis script and hooks of the team's tools |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
