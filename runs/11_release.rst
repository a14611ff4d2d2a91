Release run 11: release 1.1
===========================

Stage reached: ``make NUM_CORES=8 signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
c97591f, which rebuilt release 1.0 from synthesis to GDS and its views, ran the ECO of the error
interrupt on that final database to its GDS and views, signed off both configurations side by
side (four jobs each) and ran the project's own checks on both layouts. The release run of
sign-off on the ECO's configuration followed on the same build, at commit c9e641f, whose only
change that sign-off reads is the committed record. Verdicts::

    SIGNOFF PASS attn_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS attn_engine_irq_error: 30 passed; not applicable: antenna, rebuilt, levels, record
    18 passed, 0 failed

    signoff run signoff/attn_engine_irq_error.toml --release:
    SIGNOFF PASS attn_engine_irq_error: 31 passed; not applicable: antenna, rebuilt, levels

The clean build took 57 minutes on 8 threads: 6 for both layouts and their views, 47 for the two
sign-offs side by side, and under 2 for the own checks. Release 1.0's synthesized netlist, final
netlist and final DEF are byte for byte those of the build that ECO run 10 started from, and the
ECO's final DEF is that of run 10. The record step wrote both configurations' figures to
runs/signoff.csv: release 1.0's rows are those of release run 09, unchanged, and the ECO's rows
are committed from this run. The faults of both
configurations were judged, 9 of 9 caught in each, the ECO's for the first time.

ECO
---

The synthesis of the patched RTL gave 42,836 cells. Its cones for read data bits 0 and 1, the error
enable and irq hold 86 cells on 54 register outputs and ports. The stage's summary::

    cells added 94, removed 14, resized 0, moved 0
    nets routed again 189, nets whose pins changed 189
    added cells by Vt: RVT 94
    scan chain lengths before: 992 993 993 993 992 993 993 993
    scan chain lengths after: 992 993 994 993 992 993 993 993
    scan: u_regs.irq_error_enable$_DFFE_PP_ in the chain from scan_in[2], between u_regs.row_count\[4\]$_DFFE_PP_ and u_regs.errors\[5\]$_DFF_P_
    clock: u_regs.irq_error_enable$_DFFE_PP_ on clknet_leaf_5_cfg_clk, whose buffer lies 2.5 um away
    repair: 7 cells added
    release 1.0: worst setup 10.04 TNS 0.00 (ss), worst hold 21.80 (ss) 13.01 (ff), hold TNS 0.00
    patched and routed: worst setup 10.04 TNS 0.00 (ss), worst hold 21.80 (ss) 12.00 (ff), hold TNS 0.00
    repaired: worst setup 10.04 TNS 0.00 (ss), worst hold 21.80 (ss) 13.06 (ff), hold TNS 0.00

Sign-off's frozen check passed 7 of 7 items: ports, pins, pin order, outline, placement and clock
tree with 0 changes beyond the exceptions (the 14 removed cells under placement, and the new
flip-flop under the clock tree), and no exception that matches nothing. Its goals::

    cells_added     94 (at most 120)
    cells_removed   14 (at most 20)
    cells_moved      0 (at most 0)
    cells_resized    0 (at most 0)
    nets_rerouted  210 (at most 250)

Sign-off counts 210 nets rerouted where the stage counts 189. A comparison of the two final DEFs
gives 94 new nets, 14 removed and 102 whose wires changed; 95 of the 102 changed pins, and 7 kept
their pins but were moved by the router: six signal nets and clknet_leaf_1_cfg_clk. 94 + 102 + 14
is sign-off's 210, and 94 + 95 the stage's 189.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (configuration attn_engine)
     - release 1.1 (configuration attn_engine_irq_error)
   * - setup slack SS / TT / FF (ps)
     - +12.7 / +159.7 / +233.9
     - +12.7 / +159.8 / +233.8
   * - hold slack SS / TT / FF (ps)
     - +20.2 / +18.3 / +12.3
     - +20.2 / +18.3 / +12.6
   * - flow's timing, setup SS / hold SS / hold FF (ps)
     - +10.04 / +21.80 / +13.01
     - +10.04 / +21.80 / +13.06
   * - synthesized cells, placed cells, cell area
     - 43,029, 48,012, 6,987.2 um2
     - 42,836, 48,092, 6,992.8 um2
   * - utilization with taps and macros
     - 58.54%
     - 58.56%
   * - wire length
     - 277,940 um
     - 278,278 um
   * - Vt mix, SLVT / RVT of cells
     - 2.15% / 85.48%
     - 2.14% / 85.50%
   * - standard-cell leakage at TT, after recovery
     - 23.139 uW
     - 23.143 uW
   * - power on the workload at TT, of it leakage
     - 63.104 mW, 1.055 mW
     - 63.106 mW, 1.055 mW
   * - static IR drop
     - 0.42% (2.95 mV)
     - 0.42% (2.95 mV)
   * - clock slew at TT, skew, port skew
     - 40.6, 39.6, 13.1 ps
     - 40.6, 39.6, 13.1 ps
   * - mean cfg_clk arrival at SS
     - 124.1 ps
     - 124.7 ps
   * - cycles a row, 16 lanes
     - 523 (8,368)
     - 523 (8,368)
   * - coverage, lines / branches
     - 98.6% / 98.2%
     - 98.6% / 98.2%
   * - mutants caught, all / control
     - 90% / 85%
     - 90% / 85%
   * - mutants of the change (own check)
     -
     - 15 of 15 caught, at commit ddfe32e
   * - faults of the own checks
     - 9 of 9 caught
     - 9 of 9 caught
   * - scan chains
     - 992 993 993 993 992 993 993 993
     - 992 993 994 993 992 993 993 993

The flow's timing is the stage's own on its extraction: the Vt recovery stage for release 1.0 and
the ECO stage for release 1.1. The IR drop and power rest on the fakeram typical views and the
specification's assumed SRAM power, as in release 1.0.

Own checks
----------

All 18 steps of make signoff passed: the views of both releases, both sign-offs, and on each
layout the Vt mix, utilization, M7 reservation, floorplan and scan targets, the scan shift through
all eight chains of the final netlist, the four-state reset simulation of the RTL and the final
netlist, the abstract LEF against the final DEF, and the Liberty models against the flat block at
SS, TT and FF. The ECO's abstract LEF is byte for byte release 1.0's. Its Liberty models differ at
irq, cfg_clk and every AXI4-Lite port (up to 83.05 ps at SS on s_axil_araddr, 54.20 at TT and
36.05 at FF) and by up to 1.47 ps at scan_in; the stream ports and core_rst_n changed by no more
than 0.5 ps.

The mutant check of the change (``make eco-mutants``) landed after c97591f and is not among the
18 steps. It ran at commit ddfe32e on the same patched RTL: the unchanged copy passed all twelve
runs, and each of the fifteen mutants failed the error interrupt run, the first that the check
runs. Its planted fault, a mutant that changes only a comment, was reported as surviving, and the
check failed on it as it must.

Release run
-----------

``signoff run signoff/attn_engine_irq_error.toml --release`` took 28 minutes at 8 jobs and passed
31 checks with the release bars, among them the record, which compared 17 figures with the rows
that the clean run wrote, the frozen check and the faults (9 of 9). Antenna is not applicable,
since the kit has no antenna rules, and no rebuilt view or hardened macro is listed. The pending
list is empty. The six mutants that survive are those of release 1.0 (runs 03 and 09), at the
same lines of the patched copy::

    PASS  frozen       7 of 7 items passed, 209 s
    PASS  slack        36 of 36 items passed, 240 s
    PASS  drc          3 of 3 items passed, 1303 s
    PASS  mutants      2 of 2 items passed, 1458 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  faults       9 of 9 items passed, 78 s
    PASS  record       17 of 17 items passed, 0 s

Not checked
-----------

Sign-off's comparison of each final netlist with its RTL notes that 684 compare points rest on
20,000 random cycles rather than a proof (684 of 24,793 in release 1.0, 684 of 24,796 in the
ECO). The LEF in a chip-level router, the Liberty models in a chip's timing, and flat timing of a
chip with 32 copies were not run, since this project has no chip level. The testbench does not
assert both resets together with the error enable set, and does not compare the TILE_COUNT reads
that poll in the drain case with the reference model.

A probe outside the testbench, a copy of the patched bench with one more mode, ran 85 cases of
both resets on the patched RTL at seed 1 with an ERROR bit and both enables set beforehand: 19
reset timings (the same edge and either reset earlier, minimum and longer lengths, and either
release order) with each of ID, IRQ_ENABLE, ERROR and IRQ_STATUS as the first read, and 9 cases
with a START during the overlap. The RTL agreed with *Interface* in every case: irq low from the
cfg logic's reset on, ID 0x41544E02 and IRQ_ENABLE, ERROR and IRQ_STATUS 0 at the first access,
and a new error raising irq only after IRQ_ENABLE was written. The bench's own model disagreed in
two of the START cases, with correct RTL. After a core reset it takes ZERO_ROWS as clear for a
START, while a cfg reset in the same overlap has cleared ROW_COUNT, so ERROR reads 0x14
(START_NO_TILE and ZERO_ROWS). No run of the testbench makes that sequence. The probe ran in the
project's simulator only.

Eleven of these cases (eight timings, each first read twice, and three START cases), with the
model's fix, were then tried as part of the error interrupt run in sign-off's bench check. They
failed there at the last cfg edge of each case, where the check read the current edge's irq
sample before the bench had recorded it; with the check stopped one edge short they passed in
both simulators. They took the twelve runs from 37.4 s to 51.9 s in sign-off's simulator on an
idle machine, over the bench's 40 s, so neither the cases nor the model's fix were landed, and
make test does not repeat them.
