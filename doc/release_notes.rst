attn_engine release notes
=========================

``attn_engine`` is the materialized-score attention engine of the Balabac-ATTN transformer
inference chip, hardened flat on ASAP7 as one hard macro, which the chip places 32 times. Release
1.0 runs at 1.06 GHz. Release 1.1 changes release 1.0's layout by an ECO that adds an error
interrupt, and release 1.2 swaps Vt on release 1.1's layout to lower leakage. Release 1.3 is the
1.2 GHz grade built anew from release 1.1's RTL, and release 1.4 the same grade rebuilt with spare
cells and a metal-programmable revision. Release 1.5 adds the error cause to IRQ_STATUS as a
metal-only ECO on release 1.4, release 1.6 is release 1.5's engine laid out anew in release
1.4's outline turned a quarter, release 1.7 the same engine in a compact outline of 79.9% of
release 1.4's area, and release 1.8 is release 1.7 with clock gates on its macros and storage
registers. Each release keeps its own scripts and settings, and ``make signoff`` rebuilds
and signs off all of them from a clean checkout. The testbench revision after release 1.7 changed
no release's RTL or layout, and since run 38 every release is signed off with the revised
testbench. This document gives every release, the README
the figures of the latest two, and the runs named in each entry hold their records.
Figures that rest on the fakeram macros' typical-only views and assumed powers are estimates,
and the tables mark them.

Release 1.0
-----------

Release 1.0 is the block as first signed off. All its figures come from release run 09, a
``make signoff`` from a clean checkout of commit 870d227, and from the release run of sign-off on
the same build, unless the row names another run.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - target
     - specification
     - measured
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, with the release bars
   * - clock
     - core_clk 0.943 ns, cfg_clk 1.887 ns
     - 0.943 ns and 1.886 ns in the SDC
   * - setup slack, SS (0.63 V, 100 C)
     - 0 or more, 28 ps uncertainty, 5% OCV
     - +12.7 ps
   * - hold slack, SS and FF
     - 0 or more, 8 ps uncertainty, and the block keeps 10 ps at FF
     - +20.2 ps at SS, +12.3 ps at FF
   * - sustained throughput, 64 rows
     - row_cycles x lanes at most 8,929.28 (558 cycles at 16 lanes)
     - 523 cycles a row at 16 lanes, 8,368
   * - lanes
     - 8 to 16, planned 16
     - 16
   * - cells
     - about 50,000 planned, at most 100,000
     - 43,029 synthesized, 48,012 placed
   * - outline
     - fixed at RTL freeze, 210.384 x 133.11 um
     - 210.384 x 133.11 um, 28,004.2 um2
   * - utilization
     - 54% at the first synthesis
     - 54.06% at the floorplan, 58.54% final
   * - Vt mix
     - SLVT at most 35%, RVT at least 30% of cells
     - SLVT 2.15%, RVT 85.48%
   * - leakage at TT, standard cells
     - reported before and after recovery
     - 33.73 uW before, 23.14 uW after
   * - leakage at TT, with the SRAMs
     - reported
     - 1,064.9 uW before, 1,054.3 uW after (estimate)
   * - static IR drop
     - at most 3% per rail
     - 0.42% (estimate)
   * - power on the workload, TT
     - reported
     - 63.10 mW, of it 23.94 mW from the SRAM Liberty, 22.00 mW assumed for the SRAMs and
       17.17 mW of cells (estimate)
   * - DRC, LVS, routing
     - clean
     - clean, 0 markers
   * - coverage
     - 90% of lines and branches
     - 98.6% and 98.2%
   * - mutants caught
     - 85% of 30, 70% of 20 in control
     - 90% and 85%
   * - own checks, faults
     - each own check fails on its planted fault
     - 8 of 8 pass, 9 of 9 faults caught
   * - signal layers
     - M1 to M7, a third of M7 left to the chip
     - M2 to M7 routed, 10 free M7 stripes (33.3%)

The leakage rows come from the Vt report of the views. The SRAM leakage, the power and the IR
drop rest on the fakeram macros' typical-only views and assumed powers.

.. figure:: figures/layout.png
   :width: 80%

   The final layout of release run 09. The K tile RAMs are at the west, the four score banks in
   the centre and the V tile RAMs at the east, along the north edge. The logic band lies below
   them, and the stripes of M7 are kept free for the chip's buses.

Closed
~~~~~~

Release 1.0 is signed off. The whole sign-off gives SIGNOFF PASS at both corners in both modes,
the release run of sign-off passes with nothing open, and the project's own checks pass on the
same layout. These are the Vt mix, utilization, M7 reservation, floorplan and scan targets, the
scan shift through all eight chains, the four-state reset simulation, the abstract LEF against
the final DEF, and the Liberty models against the flat block. The pending list
(``signoff/pending``) was empty. The RTL is frozen with the outline above. Hold at FF keeps the
block's margin of 10 ps after a post-route repair on the extracted layout, the flow's FF timing
covers every instance (run 07, *Hold margin at FF and the fast view's XOR arcs*), and a Vt
recovery stage swaps cells to RVT on the routed layout (run 08, *Post-route timing, Vt recovery
and sign-off run 08*).

Open
~~~~

None of these items fails a check.

- Six mutants survive the testbench, within the bars. Run 03, *Mutants on the flattened RTL*,
  says why each was not caught.
- Power, IR drop, SRAM leakage and every SRAM timing figure rest on the fakeram macros'
  typical-only views and are estimates.
- The 3 ps that the post-route stage keeps above the 10 ps hold margin rest on one endpoint of
  one layout (run 07). No flat timing of a chip was run, since this project has no chip level.
- The RVT twins of XOR2, XNOR2 and HAxp5 are barred, because the kit's FF view of them differs
  from the SS view, so 4,207 LVT cells stay LVT after recovery. Release 1.2's stage times each
  corner alone and swaps 3,087 of them, and release 1.0's flow keeps the bar.
- The flow's timing sessions load both corners, and in them the SDC's reference register for
  input delays is chosen by its SS arrival, so hold at FF on paths from input ports reads about
  9 ps optimistic. A session with the FF views alone reads release 1.1's worst FF hold as
  +11.09 ps where the flow recorded +13.06 ps (run 12, *Run 12: leakage recovery by Vt swaps*).
  Sign-off reads +12.6 ps.
- The Liberty models cover the functional mode only. Their clock-to-output arcs carry no derate
  of the block, and hold at irq reads 6 to 11 ps worse than the block, which is pessimistic.
- The abstract LEF was read by OpenROAD and KLayout only, not tried in a chip-level router, and
  carries no antenna figures, since the kit has no antenna rules.
- Sign-off's comparison of the final netlist with the RTL passes, but 684 of its 24,793 compare
  points rest on 20,000 random cycles rather than a proof. Equivalence of the placed netlist is
  proved separately.
- The locked limit gives cfg_clk 1.887 ns, while the design runs it at exactly twice 0.943 ns.
  The SDC uses the stricter 1.886 ns.

Release 1.1
-----------

Release 1.1 adds an error interrupt as an ECO on release 1.0's layout. IRQ_ENABLE[1] enables an
interrupt on any ERROR bit, and ID reads 0x41544E02 (revision 2 of *Interface*). Its figures come
from release run 11, a ``make NUM_CORES=8 signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
c97591f that built and signed off both releases, and from the release run of sign-off on the
ECO's configuration on the same build, at commit c9e641f, unless the row names another run.

.. list-table::
   :header-rows: 1
   :widths: 24 26 22 28

   * - target
     - specification
     - release 1.0
     - release 1.1
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks with the frozen check, and the release run SIGNOFF PASS, 31 checks
   * - setup slack, SS
     - 0 or more
     - +12.7 ps
     - +12.7 ps
   * - hold slack, SS and FF
     - 0 or more, and the block keeps 10 ps at FF
     - +20.2 ps, +12.3 ps
     - +20.2 ps, +12.6 ps
   * - cycles a row, 16 lanes
     - at most 558
     - 523
     - 523
   * - cells
     - about 50,000
     - 43,029 synthesized, 48,012 placed
     - 42,836 synthesized, 48,092 placed
   * - cells added, removed, moved, resized
     - at most 120, 20, 0, 0 (ECO)
     -
     - 94, 14, 0, 0
   * - nets rerouted
     - at most 250 (ECO)
     -
     - 210
   * - frozen ports, pins, pin order, outline, placement, clock tree
     - unchanged but for named exceptions
     -
     - 0 changes, with the 14 removed cells and the new flip-flop excepted
   * - utilization
     - reported
     - 58.54%
     - 58.56%
   * - Vt mix
     - SLVT at most 35%, RVT at least 30%
     - SLVT 2.15%, RVT 85.48%
     - SLVT 2.14%, RVT 85.50%
   * - leakage at TT, standard cells, after recovery
     - reported
     - 23.139 uW
     - 23.143 uW
   * - power on the workload, TT
     - reported
     - 63.104 mW (estimate)
     - 63.106 mW (estimate)
   * - static IR drop
     - at most 3% per rail
     - 0.42% (estimate)
     - 0.42% (estimate)
   * - DRC, LVS, routing
     - clean
     - clean
     - clean
   * - coverage
     - 90% of lines and branches
     - 98.6%, 98.2%
     - 98.6%, 98.2%
   * - mutants caught
     - 85% of 30, 70% of 20 in control
     - 90%, 85%
     - 90%, 85%
   * - mutants of the change
     - each caught
     -
     - 15 of 15 (``make eco-mutants``, at commit ddfe32e)
   * - own checks, faults
     - each own check fails on its planted fault
     - 8 of 8 pass, 9 of 9 faults
     - 8 of 8 pass, 9 of 9 faults
   * - scan chains
     - eight, lengths within 5%
     - 992 to 993
     - 992 to 994
   * - abstract LEF
     -
     -
     - byte for byte release 1.0's

.. figure:: figures/eco_irq_error.png
   :width: 60%

   The ECO's final layout around its 94 added cells, drawn highlighted at the south edge next to
   the AXI4-Lite pins. Drawn by ``make eco-picture`` from the layout of release run 11.

Changes
~~~~~~~

The RTL and testbench changes are patches in ``eco/irq_error/``, which make applies to a copy
under ``build/``, so ``rtl/`` is still release 1.0's and the lock check compares it. The ECO stage
(``eco/irq_error/eco_stage.tcl``) takes the fan-in cones of the error enable, read data bits 0
and 1 and irq from the synthesis of the patched RTL into release 1.0's final database, and
removes the 14 cells left without a load. It places the new cells with every old cell locked,
stitches the new flip-flop into the chain from scan_in[2] (994 flip-flops, its scan_out no longer
inverted) and clocks it from the nearest leaf of the cfg_clk tree. It then reroutes the touched
nets and repairs hold on the extracted wires, which adds 7 hold buffers. Its sign-off
configuration is ``signoff/attn_engine_irq_error.toml``, with a frozen table and the targets that
*Specification*, section Release 1.1 error interrupt, derives.

The Liberty models change at irq, cfg_clk and every AXI4-Lite port (up to 83 ps at SS on
s_axil_araddr), by up to 1.5 ps at scan_in, and by no more than 0.5 ps at the stream ports and
core_rst_n. *Integration notes*, section Release 1.1, list what the chip must take over.

Closed
~~~~~~

Release 1.1 is signed off. ``make signoff`` from a clean checkout passes on both configurations
with the faults judged, the frozen check passes on the ECO, and the own checks pass on both
layouts. The release run of sign-off on the ECO's configuration passes with the release bars,
the record compared and nothing pending. The design review of the change (R3-1 to R3-13 in
*Design review*) has a fix or a stated outcome and a test for each case.

Open
~~~~

None of these items fails a check.

- Sign-off's mutant draw on the patched RTL put no mutant in the changed logic. The project's own
  mutant check of the change stands beside it (15 of 15 caught), but it is a list of fifteen
  mutants, not a draw.
- The testbench does not run both resets together with the error enable set, and does not compare
  the TILE_COUNT reads that poll in the drain case with the reference model, whose count leads the
  RTL by one edge. A probe outside the project ran 85 both-reset cases on the patched RTL, which
  agreed with *Interface* in each (release run 11). It also found that the bench's model takes
  ZERO_ROWS as clear for a START just after a core reset even when a cfg reset in the same overlap
  has cleared ROW_COUNT, so it would flag correct RTL in a sequence that no run makes. Release
  1.0's bench has the same model. Eleven of the cases with the model's fix took the twelve runs
  from 37.4 s to 51.9 s, over the bench's 40 s, and were not landed. The testbench revision
  closes this item (section Testbench revision).
- The reference model has no register model, so the change has no model of its own. The testbench
  checks irq and the registers against its own expectations.
- The copied cones repeat the address and write decode that release 1.0's cells already hold,
  and the AXI4-Lite ports' arcs changed with them.
- With the patch, the testbench's eleven old runs were stated to take about 1.5 times as long in
  sign-off's simulator, and the twelve runs 35.8 s, within the bench's 40 seconds. Release 1.1's
  README gave these figures; no run record holds them.
- The RVT twins of XOR2, XNOR2 and HAxp5 stay barred for this release (4,207 LVT cells), as under
  release 1.0. Release 1.2 lifts the bar in its own stage and swaps 3,087 of them to RVT.
- Every open item of release 1.0 holds for release 1.1 as well.

Release 1.2
-----------

Release 1.2 lowers release 1.1's leakage by Vt swaps alone, on release 1.1's signed-off layout.
Cells change to a higher-Vt twin of the same footprint and pins, and nothing else changes. Its
RTL, testbench and function are release 1.1's. Its figures come from release run 13, a ``make
NUM_CORES=8 signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 23d4190 that built and signed off
all three releases, and from the release run of sign-off on release 1.2's configuration on the
same build at commit 7167dfa. The stage's own figures come from run 12, whose layout run 13
rebuilt byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 28 24 20 28

   * - target
     - specification
     - release 1.1
     - release 1.2
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks with the frozen check, and the release run SIGNOFF PASS, 31
       checks, record compared
   * - standard-cell leakage at TT, Vt report
     - at most 21.0 uW
     - 23.143 uW
     - 19.688 uW
   * - Vt mix
     - SLVT at most 35%, RVT at least 30%
     - SLVT 2.14%, RVT 85.50%
     - SLVT 2.09%, RVT 92.02%
   * - setup slack, SS
     - 0 or more
     - +12.7 ps
     - +15.0 ps
   * - hold slack, SS and FF, both modes
     - 0 or more, and at least 10 ps at FF
     - +20.2 ps, +12.6 ps
     - +20.2 ps, +12.6 ps
   * - cells added, removed, moved, and nets rerouted
     - 0 each
     -
     - 0, 0, 0, and 0
   * - cells resized
     - at most 3,500 (from the first trial)
     -
     - 3,156
   * - frozen ports, pins, pin order, outline, placement, clock tree, logic, M1 to M9 wires and
       vias
     - unchanged
     -
     - 0 changes, no exception
   * - abstract LEF
     - equal to release 1.1's
     -
     - byte for byte release 1.1's
   * - power on the workload, TT
     - reported
     - 63.106 mW (estimate)
     - 63.043 mW (estimate)
   * - static IR drop
     - at most 3% per rail
     - 0.42% (estimate)
     - 0.42% (estimate)
   * - DRC, LVS, routing
     - clean
     - clean
     - clean
   * - own checks, faults
     - each own check fails on its planted fault
     - 8 of 8 pass, 9 of 9 faults
     - 8 of 8 pass, 9 of 9 faults
   * - scan chains
     - unchanged
     - 992 to 994
     - release 1.1's

.. figure:: figures/vt_leakage.png
   :width: 80%

   Release 1.2's final layout with SLVT cells in cyan, LVT cells in yellow and RVT cells in the
   plain colour. Drawn by ``make leakage-picture`` from the layout of run 12.

Changes
~~~~~~~

The stage ``eco/leakage/`` starts from release 1.1's final database and times each corner and
mode in a session that loads only that corner's views. Its FF sessions therefore time the arcs
that only the FF views of the RVT XOR2 and XNOR2 cells have, and the bar on those masters does
not apply in this stage. Release 1.0's flow keeps the bar, so releases 1.0 and 1.1 rebuild byte
for byte. Each LVT and SLVT cell off the clock network is tried with each higher-Vt twin, and the
swaps go in order of leakage saved at TT for each ps of setup spent at SS. Swaps go back with
their neighbours wherever an endpoint falls below 10 ps of setup at SS or 13 ps of hold at SS and
FF, or below release 1.1's slack where that was lower.

3,156 cells changed. 3,132 went from LVT to RVT, of them 3,087 of the formerly barred XOR2 and
XNOR2 masters and 3 registers, 23 from SLVT to LVT and 1 from SLVT to RVT. The 1,006 SLVT cells
that stay (11.30 uW, 57% of the total) and the 2,833 LVT cells are held by setup at SS, two by
hold at FF and three clock gates by the clock network. They lie in the product stages of both
MAC arrays, the softmax sums and the output stage. The configuration is
``signoff/attn_engine_leakage.toml``, with the frozen table and the targets that
*Specification*, section Release 1.2 leakage recovery, derives. ``make views`` builds its views
in ``build/eco/leakage/views``. The Liberty models change only at core_clk, by up to 1.5 ps, and
*Integration notes*, section Release 1.2, list the rest.

FF timing of the stage
~~~~~~~~~~~~~~~~~~~~~~

On the five worst FF hold endpoints and twenty paths through RVT XOR2x2 cells, a new session
with the FF views alone equals the stage's FF timing exactly (run 12). The flow's two-corner
session put the data 0.68 ps later on one XOR path, and read the input-port endpoints 9 ps
optimistic, since the SDC's reference register for input delays is chosen at SS there. On run
06's layout, rebuilt from its commit, the two-corner session put the data on the sampled path
through ``_44734_`` 1.83 ps later, where run 07 measured 2.58 ps with sign-off's extraction.

Closed
~~~~~~

Release 1.2 is signed off. ``make signoff`` from a clean checkout passes on the three
configurations with the faults judged, the frozen check passes with nothing excepted, the own
checks pass on the three layouts, and the leakage target is met at the first attempt. The
release run of sign-off on release 1.2's configuration passes with the release bars, the record
compared and nothing pending. CI passed at commit 7167dfa (7 passed, 0 failed, 17.7 minutes
beside the release run), and the commits after it that recorded release 1.2 changed only
documents.

Open
~~~~

None of these items fails a check.

- The five worst FF hold endpoints of release 1.1 read +11.09 ps in a session with the FF views
  alone, below the 13 ps floor. Release 1.0's and 1.1's flows recorded +13.01 and +13.06 ps in
  their two-corner sessions, and sign-off reads +12.6 ps. The stage kept those endpoints at their
  own release 1.1 figure and repaired nothing.
- The static timer reads the stage's hold paths at FF up to 2.8 ps later than the router's timer,
  which lowers the minimum delay of gates whose inputs switch together (*Tools*, section Notes).
  The stage takes the router's shorter figure.
- Run 07's exact sampled path was not found again on the rebuilt run 06 layout, and no sign-off
  ran on that layout.
- Only one order of swaps was tried, since it met the target. The SLVT cells that stay hold most
  of the remaining leakage and are held by setup at SS.
- The testbench gaps that release 1.1 lists stand, and every open item of releases 1.0 and 1.1
  holds for release 1.2 as well, except the barred masters of release 1.1, whose bar now holds
  only in release 1.0's flow.

Release 1.3
-----------

Release 1.3 is the 1.2 GHz grade, built anew from release 1.1's RTL with release 1.2's outline,
pins, power pins and M7 stripes. Its sign-off figures come from release run 18, a ``make
NUM_CORES=8 signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 3419fbd and the release
run of the grade's configuration on the same build at commit 2981c9e, and its flow's figures from
runs 14 to 16.

.. list-table::
   :header-rows: 1
   :widths: 28 24 20 28

   * - target
     - specification
     - release 1.2
     - release 1.3
   * - sign-off verdict
     - SIGNOFF PASS, both modes, SS and FF, 5% OCV, 28 / 8 ps uncertainty
     - SIGNOFF PASS, release run
     - SIGNOFF PASS; release run SIGNOFF PASS, 30 checks, record compared
   * - clocks
     - core_clk, cfg_clk
     - 0.943 ns, 1.886 ns
     - 0.833 ns, 1.666 ns
   * - setup slack at SS
     - not negative
     - +15.0 ps
     - +14.7 ps
   * - hold slack at SS, FF
     - not negative; at least 10 ps at FF
     - +20.2 ps, +12.6 ps
     - +32.9 ps, +13.3 ps
   * - Vt mix
     - SLVT at most 35%, RVT at least 30%
     - SLVT 2.09%, RVT 92.02%
     - SLVT 1.94%, RVT 89.16%
   * - standard-cell leakage at TT, Vt report, before and after recovery
     - reported
     - 23.14 uW, 19.69 uW
     - 36.19 uW, 18.88 uW
   * - throughput at 16 lanes
     - at most 558 cycles a row
     - 523 cycles, 2.03 rows per us
     - 523 cycles, 2.30 rows per us
   * - outline, pins, power pins, M7 stripes
     - release 1.2's; LEF outline and pins equal
     - 210.384 x 133.11 um, 10 stripes
     - abstract LEF byte for byte release 1.2's
   * - utilization, at floorplan and final
     - reported
     - 54.06%, 58.56%
     - 54.3%, 58.41%
   * - cells
     - at most 100,000
     - 42,836 synthesized, 48,092 final
     - 42,782 synthesized, 47,235 final
   * - static IR drop at TT
     - at most 3%
     - 0.42% (estimate)
     - 0.48% (estimate)
   * - power on the workload at TT
     - reported
     - 63.04 mW (estimate)
     - 71.70 mW (estimate)
   * - DRC, LVS, routing, antennas
     - clean as sign-off judges them
     - clean; no antenna rules in the kit
     - clean; no antenna rules in the kit
   * - own checks
     - each fails on its planted fault
     - 8 of 8, 9 of 9 faults
     - 9 of 9 with the LEF comparison, 10 of 10 faults
   * - scan
     - eight chains within 5%
     - 992 to 994
     - 992 to 993
   * - coverage, mutants
     - 90%; 85% and 70%
     - 98.6%, 98.2%; 90%, 85%
     - 98.6%, 98.2%; 90%, 85%

Power, IR drop and every SRAM timing figure rest on the fakeram macros' typical-only views and
assumed powers (2.27 and 3.97 mW at 1.2 GHz), and are estimates.

Closed
~~~~~~

Release 1.3 is signed off. ``make signoff`` from a clean checkout passed on the four
configurations with the faults judged, the own checks passed on the four layouts, and the release
run of sign-off on the grade's configuration passed with the release bars, the record compared
and nothing pending (run 18). The grade's flow closes 0.833 ns with every stage timing one corner
a session, the Vt mix and leakage targets are met after recovery, and the LEF equals release
1.2's. The end-of-job path (design review G1) meets in one cycle, so the grade has no RTL change
of its own. CI took 6 minutes at commit c2b6bc7.

Open
~~~~

None of these items fails a check.

- The clean checkout of run 18 stood outside the folder that holds the lock, so its four
  sign-offs gave the lock check as not applicable; the release run and run 17 passed it.
- The end-of-job path keeps 35.6 ps at sign-off on the SLVT and LVT cells that the recovery left
  on it; a later flow change can take that margin, and ``make grade-unit-slack`` reports it.
- The grade reads the same ID as releases 1.1 and 1.2, so software tells the grades apart only
  from the chip's configuration.
- Six mutants survive the locked testbench, within the bars (run 17).
- Post-route repair needs two pairs of one-corner sessions, FF then SS, since each corner's
  repair takes slack that only the other sees (run 15); no repair sees both at once.
- The signal pins come from a committed list written from release 1.2's final DEF; the LEF
  comparison, not the flow, catches a change of release 1.2's pins.
- The static timer reads one XOR hold path at FF 6.75 ps later than the flow's timer (run 16).
- The open items of releases 1.0 to 1.2 hold for release 1.3 where they concern the RTL, the
  testbench, the SRAM views and the views' method.

Release 1.4
-----------

Release 1.4 is the 1.2 GHz engine of release 1.3 rebuilt from RTL with 924 spare cells in 66
clusters and ID[7:0] set by eight pairs of tie cells, so that a later fix or revision needs only
metal. Its function, ID (0x41544E02), outline, pins, power pins and M7 stripes are release 1.3's.
A metal-only trial on a copy of it (run 23) set revision 3 and put two spare inverters into a
cfg_clk net with no cell added, removed, moved or resized. Its sign-off figures come from release
run 24, a ``make NUM_CORES=8 signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
ec01935 and the release run of release 1.4's configuration on the same build at commit cd29c69,
and its flow's figures from runs 20 and 21.

.. list-table::
   :header-rows: 1
   :widths: 24 24 22 30

   * - target
     - specification
     - release 1.3
     - release 1.4
   * - sign-off verdict
     - SIGNOFF PASS, both modes, SS and FF, 5% OCV, 28 / 8 ps uncertainty, 0.833 / 1.666 ns
     - SIGNOFF PASS; release run SIGNOFF PASS
     - SIGNOFF PASS, 29 checks; release run SIGNOFF PASS, 30 checks, record compared
   * - setup slack at SS
     - not negative
     - +14.7 ps
     - +10.5 ps
   * - hold slack at SS, FF
     - not negative; at least 10 ps at FF
     - +32.9 ps, +13.3 ps
     - +31.9 ps, +13.2 ps
   * - Vt mix
     - SLVT at most 35%, RVT at least 30%
     - SLVT 1.94%, RVT 89.16%
     - SLVT 1.74%, RVT 89.78%
   * - standard-cell leakage at TT, before and after recovery
     - reported
     - 36.19 uW, 18.88 uW
     - 42.30 uW, 17.73 uW, of it spares 0.153 uW
   * - power on the workload at TT, IR drop
     - reported; IR at most 3%
     - 71.70 mW, 0.48% (estimates)
     - 72.09 mW, 0.48% (estimates); spare flip-flops 263 uW internal at the clock rate
   * - throughput at 16 lanes
     - at most 558 cycles a row
     - 523
     - 523
   * - spares
     - about 2% of cells, all present at final
     - none
     - 924 in 66 clusters, 1.94% of 47,599 cells; worst distance 14.3 um
   * - revision
     - eight pairs; ID 0x41544E02
     - none (ID constant)
     - eight pairs in place, ID 0x41544E02; the trial reads 3
   * - outline, pins, power pins, M7 stripes
     - release 1.3's; LEF outline and pins equal
     - release 1.2's
     - abstract LEF byte for byte release 1.3's
   * - utilization, cells
     - at floorplan and final; at most 100,000
     - 54.3%, 58.41%; 47,235
     - 54.2%, 58.81%; 42,550 synthesized, 47,599 final
   * - scan
     - eight chains within 5%
     - 992 to 993
     - 1,009 to 1,010, spares on them
   * - DRC, LVS, routing, antennas
     - clean as sign-off judges them
     - clean; no antenna rules in the kit
     - clean; no antenna rules in the kit
   * - own checks
     - each fails on its planted fault
     - 10 of 10 faults
     - 11 own checks with the spare cluster and revision checks, 13 of 13 faults
   * - coverage, mutants
     - 90%; 85% and 70%
     - 98.6%, 98.2%; 90%, 85%
     - 98.6%, 98.2%; 90%, 85%; the change's 8 mutants caught

Power, IR drop and every SRAM timing figure rest on the fakeram macros' typical-only views and
assumed powers, and are estimates.

Closed
~~~~~~

Release 1.4 is signed off. ``make signoff`` from a clean checkout beside the project passed on the
five configurations with the lock compared, the faults judged and the own checks passing on the
five layouts (51 of 51), and the release run of sign-off on release 1.4's configuration passed with
the release bars, the record compared and nothing pending (run 24). Release 1.4's flow closes
0.833 ns with the spares in place, with the grade's one-corner sessions and margins, meets the Vt
mix, and leaks less than release 1.3. Its LEF equals release 1.3's, and the spare cluster and
revision checks pass. The metal-only trial passes its own sign-off (frozen, equivalence with the
RTL at revision 3, routing, LVS, DRC, goals) and its revision and M7 checks, and the same trial
with no change fails them (run 23). Releases 1.0 to 1.3 rebuild byte for byte with release 1.4's
scripts (``make check-release-sums``). CI passed 12 of 12 in 9.6 minutes at commit f2892af.

Open
~~~~

None of these items fails a check.

- The metal-only trial's sign-off runs with ``--only``, so its verdict is PARTIAL. The locked
  testbench checks ID revision 2 in every run and cannot run on revision 3, so the trial has no
  bench, timing or power check of sign-off's, and its configuration does not include the locked
  limits (run 23). The trial used a revision pair and two inverters, and no other spare was tried.
  Release 1.5 is the first real use of the spares.
- Sign-off's logic, equivalence and crossing checks judged the placed netlist with spares only
  after the flow had once reached the final layout, not before it as the plan asked (run 19).
- The end-of-job path (design review G1) keeps +10.35 ps at SS in the flow's timing, against
  +47.8 ps in release 1.3, on the SLVT and LVT cells that the recovery left.
- The spare flip-flops' internal power is 263 uW at the clock's rate by the Vt report, about twice
  the plan's estimate, and sign-off's workload power rose by 0.39 mW in all.
- Six mutants survive the locked testbench, within the bars, the same six as on release 1.3. The
  sampled mutants drew none in release 1.4's change, which its own eight mutants cover.
- The open items of releases 1.0 to 1.3 hold for release 1.4 where they concern the RTL, the
  testbench, the SRAM views and the views' method.

Release 1.5
-----------

Release 1.5 is revision 3 (ID 0x41544E03): IRQ_STATUS[1] reads the OR of the ERROR bits. It is a
script on a copy of release 1.4's signed-off database (``eco/error_status/``) that wires 23 spares
and moves revision bit 0 to its TIEHI, with no cell added, removed, moved or resized. Its figures
come from release run 29 (commits 375ec11 and 7f43c90), and the table is the README's release 1.5
column as it stood until release 1.7.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - target
     - specification
     - release 1.5
   * - sign-off
     - SIGNOFF PASS, every check, both modes, SS and FF, 5% OCV, 28 / 8 ps uncertainty,
       0.833 / 1.666 ns; goals pass
     - SIGNOFF PASS, 30 checks, frozen and goals passed; release run 31 checks
   * - setup at SS, hold at SS and FF
     - not negative; hold at FF at least 10 ps
     - +10.1 ps (end-of-job path); +31.9 ps, +13.2 ps
   * - outline, utilization
     - release 1.4's outline; 54% at the floorplan
     - 210.384 x 133.11 um; 58.81%
   * - Vt mix, leakage at TT
     - SLVT at most 35%, RVT at least 30%; leakage before and after recovery
     - SLVT 1.74%, RVT 89.78%; 17.73 uW
   * - power on the workload at TT, IR drop
     - reported; at most 3% per rail
     - 72.09 mW, 0.48% (estimates)
   * - throughput at 16 lanes
     - 523 expected; at most 558 cycles a row
     - 523
   * - function
     - ID 0x41544E03; bench on RTL and netlist
     - passes on the RTL and the ECO netlist
   * - M7 reservation, pins, layers
     - one third within half a point; pins on their edges; signals M1 to M7
     - release 1.4's
   * - spares, scan
     - about 66 clusters, every logic cell within 17 um; eight chains within 5%
     - release 1.4's 66 clusters, 23 spares used
   * - clock trees
     - skew and insertion reported at SS and FF
     - release 1.4's: core_clk 249.7 to 301.2 ps at SS
   * - DRC, LVS, routing, antennas
     - clean as sign-off judges them
     - clean; no antenna rules in the kit
   * - cells
     - reported
     - 47,599
   * - own checks
     - each fails on its planted fault
     - 14 of 14 faults
   * - coverage, mutants
     - 90%; 85% and 70%
     - 98.6%, 98.2%; 90%, 85%

The change, its mutants, its equivalence proof and its sign-off are described in *Specification*,
section Release 1.5 error status, a metal-only ECO, and *Design review*, section Release 1.5 error
status.

Release 1.6
-----------

Release 1.6 is release 1.5's engine, revision 3 at 1.2 GHz with release 1.4's spare cells and
metal revision, laid out anew in release 1.4's outline turned a quarter, 133.11 um wide by
210.384 um tall, for a chip that places its engines in columns. Its level is ``attn_engine_tall``,
its files are in ``derivative/tall/`` and its output goes to ``build/derivative/tall/``. The top
module stays ``attn_engine``. *Specification*, section Release 1.6 tall outline, derives its
floorplan, and *Design review*, section Release 1.6 tall outline, gives T1 to T6. Its sign-off
figures come from run 32, the sign-off of release 1.6's configuration on the final layout of commit
1bd1d49 in the working build, and its flow's figures from runs 30 to 32. The release run, run 33, is
a ``make signoff`` from a clean checkout of commit 1bd1d49, which passed 80 of 80 with SIGNOFF
PASS on the seven configurations and the same release 1.6 layout and figures as run 32, and the
release run of release 1.6's configuration, which passed 30 checks with the record compared. CI
with release 1.6's steps passed 18 of 18 in 12.8 minutes.

.. list-table::
   :header-rows: 1
   :widths: 24 24 22 30

   * - target
     - specification
     - release 1.5
     - release 1.6
   * - sign-off verdict
     - SIGNOFF PASS, both modes, SS and FF, 5% OCV, 28 / 8 ps uncertainty, 0.833 / 1.666 ns
     - SIGNOFF PASS, 30 checks with the frozen check (release run 29)
     - SIGNOFF PASS, 29 checks, the outline goals met
   * - setup slack at SS
     - not negative
     - +10.1 ps (end-of-job path)
     - +14.2 ps (s_axis_tdata[28] to the input register); +119.4 ps at TT, +171.3 ps at FF
   * - hold slack at SS, FF
     - not negative; at least 10 ps at FF
     - +31.9 ps, +13.2 ps
     - +33.0 ps, +12.3 ps
   * - end-of-job path (design review G1), flow's extraction at SS
     - reported with its length
     - release 1.4's layout, 182.8 um, +10.35 ps
     - 221.7 um, +28.29 ps; the worst setup path at TT and FF in sign-off
   * - Vt mix
     - SLVT at most 35%, RVT at least 30%
     - SLVT 1.74%, RVT 89.78%
     - SLVT 1.78%, LVT 8.99%, RVT 89.23%
   * - standard-cell leakage at TT, before and after recovery
     - reported
     - 42.30 uW, 17.73 uW (release 1.4's recovery)
     - 34.94 uW, 19.07 uW
   * - power on the workload at TT, IR drop
     - reported; IR at most 3% per rail
     - 72.09 mW, 0.48% (estimates)
     - 72.73 mW, 0.58% on VDD and 0.53% on VSS (estimates)
   * - throughput at 16 lanes
     - at most 558 cycles a row
     - 523
     - 523 (row_cycles x lanes 8,368)
   * - outline
     - 133.10 to 133.12 by 210.38 to 210.39 um
     - 210.384 x 133.11 um
     - 133.11 x 210.384 um, 28,004.2 um2
   * - utilization, cells
     - at floorplan and final; at most 100,000
     - 54.2%, 58.81%; 47,599 final
     - 54.28%, 59.05%; 42,841 synthesized, 48,396 final
   * - M7 left to the chip
     - one third within half a point, the LEF open over it only
     - ten stripes, 33.3%
     - six stripes of 7.395 um at 22.185 um, 33.33%
   * - spares
     - 65 clusters, every logic cell within 17 um
     - 66 clusters, 23 spares used
     - 65 clusters, 910 spares, worst distance 14.42 um, none used
   * - revision
     - ID 0x41544E03
     - revision 3
     - revision 3 from the eight pairs
   * - scan
     - eight chains within 5%
     - 1,009 to 1,010
     - 1,009 to 1,010, two lockup latches
   * - DRC, LVS, routing, antennas
     - clean as sign-off judges them
     - clean; no antenna rules in the kit
     - clean, no overflow at the end of global routing; no antenna rules in the kit
   * - own checks
     - each fails on its planted fault
     - 14 of 14 faults
     - every own check passes, 15 of 15 faults
   * - coverage, mutants
     - 90%; 85% and 70%
     - 98.6%, 98.2%; 90%, 85%
     - 98.6%, 98.2%; 90%, 85%

Power, IR drop and every SRAM timing figure rest on the fakeram macros' typical-only views and
assumed powers, and are estimates.

What stays. The RTL and testbench are release 1.5's patched files byte for byte, so ID reads
0x41544E03 and every register, port transfer, latency and CYCLES is release 1.5's. The clocks and
port budgets are the grade's, the limits are the grade's with the tall outline, and the area is
release 1.4's. The spare clusters keep release 1.4's cells and ties, the revision pairs their place
beside the register block's read port, and the power grid release 1.4's straps and pitches. One
third of M7 stays with the chip's buses, and every own check of release 1.4 runs on the new layout.
Releases 1.0 to 1.5 keep their RTL, scripts, settings and outputs.

What changed. The macros sit in three groups, K in the north-west corner, V in the north-east corner
and the score banks centred below them, and the logic takes a west strip, an east strip, the bank
channel and a south band. Each stream takes the south end of its side edge with its handshake pins
lowest, and the south groups stand at the centre of the short edge. The chip's share of M7 is six
stripes 7.395 um wide at a pitch of 22.185 um. The spare stage lists its own areas and places 65
clusters. The derivative has its own macro, pin and spare stages, and the floorplan check reads
each level's macro table and pin regions from its settings, the released levels' tables stating
their present rules. The register block is held in a placement region of 12 by 8 um beside the
revision pairs, so that the ID read gates stay within 15 um of their pairs. A step at the end of
placement fixes every port buffer beside its pin and puts a BUFx12f beside each clock pin, from
which the tree is built, so that the timing models agree with the block. Post-route repair aims at
30 ps of setup and 17 ps of hold, and the Vt recovery keeps 25 ps of setup and takes back swapped
registers with indexed names. No RTL change of the derivative's own was needed.

The Liberty views differ from release 1.5's on every port, since the pins, the floorplan and the
paths behind them are new. *Integration notes*, section Release 1.6, list the changes by class with
the reason for each.

Closed
~~~~~~

Release 1.6's configuration passes sign-off on its final layout with every own check passing and
all 15 planted faults caught (run 32). The flow closes 0.833 ns in the tall outline with the grade's
one-corner sessions, meets the Vt mix, and needs no RTL change. The M7 reservation, the abstract
LEF with its six open stripes, the floorplan check with the derivative's macro table and pin
regions, the spare cluster check and the revision check pass. Releases 1.0 to 1.5 rebuild byte for
byte with release 1.6's scripts in the working build (``make check-release-sums``, 47 files,
run 31).

Open
~~~~

None of these items fails a check.

- The end-of-job path is 221.7 um against the plan's 150 um, because placement puts the stream
  input's registers, the s_axis_tready register among them, near the tile RAMs and not at the west
  pins. The stream inputs' wires run about 170 um from the pin's buffer to the input register, and
  sign-off's worst setup path at SS is such an input (+14.2 ps). The plan's alternative floorplan
  was not tried, since the first met timing without overflow (runs 30 and 32).
- The post-route setup margins of 30 and 25 ps, which sign-off's heavier extraction of the long
  stream wires asks for, leave 19.07 uW of leakage at TT. With the grade's margins the same
  floorplan reached 17.35 uW but missed setup in sign-off by 7.2 ps (runs 31 and 32).
- The register block's placement region and the port buffer step came from failed checks on
  earlier layouts of the derivative (run 31).
- Releases 1.2 to 1.4 were built without the recovery's hook for indexed names, so their stages
  may have taken back other neighbours where an indexed register was the cause. Their checks
  passed, so their results stand (run 31).
- The K and V word and tile write paths were not measured one by one. Sign-off's timing covers
  them.
- Sign-off's rtl check rests 687 of 24,881 compare points, in the output stage, on 20,000 random
  cycles rather than a proof, as on release 1.5.
- Six mutants survive the locked testbench, the same six as on releases 1.3 to 1.5.
- The open items of releases 1.0 to 1.5 hold for release 1.6 where they concern the RTL, the
  testbench, the SRAM views and the views' method.

Release 1.7
-----------

Release 1.7 is release 1.5's engine, revision 3 at 1.2 GHz with release 1.4's spare cells and
metal revision, laid out anew in a compact outline of 187.92 by 119.07 um, 79.9% of release 1.4's
area with release 1.4's core ratio of 1.6, edge roles and macro row. Its level is
``attn_engine_compact``, its files are in ``derivative/compact/`` and its output goes to
``build/derivative/compact/``. The top module stays ``attn_engine``. *Specification*, section
Release 1.7 compact outline, derives its floorplan, and *Design review*, section Release 1.7
compact outline, gives C1 to C11. Its figures come from run 35, the sign-off of release 1.7's
configuration on the final layout of commit 8e13805 in the working build, and its flow's from runs
34 and 35. The release run, run 36, is a ``make signoff`` from a clean checkout of commit 88bcafc,
which passed 93 of 93 with SIGNOFF PASS on the eight configurations and the same release 1.7
layout and figures as run 35, and the release run of release 1.7's configuration, which passed 30
checks with the record compared. CI with release 1.7's steps passed 20 of 20 in 12.6 minutes at
commit 88bcafc.

.. list-table::
   :header-rows: 1
   :widths: 24 24 22 30

   * - target
     - specification
     - release 1.4
     - release 1.7
   * - sign-off verdict
     - SIGNOFF PASS, both modes, SS and FF, 5% OCV, 28 / 8 ps uncertainty, 0.833 / 1.666 ns
     - SIGNOFF PASS (release run 24)
     - SIGNOFF PASS, 29 checks, the outline goals met; release run 30 checks, record compared
   * - setup slack at SS
     - not negative
     - release 1.5's +10.1 ps (end-of-job path)
     - +6.2 ps (m_axis_tready to u_job_ctrl.cycles[18]); +116.6 ps at TT, +174.1 ps at FF
   * - hold slack at SS, FF
     - not negative; at least 10 ps at FF
     - release 1.5's +31.9 ps, +13.2 ps
     - +37.2 ps, +15.9 ps (the tile write data into v_ram0)
   * - end-of-job path (design review G1), flow's extraction at SS
     - reported with its length
     - 182.8 um, +10.35 ps
     - 187.1 um, +23.18 ps
   * - stream inputs in sign-off
     - reported
     - not reported
     - setup +15.9 ps at SS, hold +24.1 ps at FF, the register beside the pins
   * - Vt mix
     - SLVT at most 35%, RVT at least 30%
     - SLVT 1.74%, RVT 89.78%
     - SLVT 1.54%, LVT 7.41%, RVT 91.05%
   * - standard-cell leakage at TT, before and after recovery
     - reported
     - 42.30 uW, 17.73 uW
     - 31.59 uW, 16.96 uW
   * - power on the workload at TT, IR drop
     - reported; IR at most 3% per rail
     - release 1.5's 72.09 mW, 0.48% (estimates)
     - 71.9 mW, 0.52% on each rail (estimates)
   * - throughput at 16 lanes
     - at most 558 cycles a row
     - 523
     - 523
   * - outline
     - 187.91 to 187.93 by 119.06 to 119.08 um, 22,375.3 to 22,375.9 um2
     - 210.384 x 133.11 um, 28,004.2 um2
     - 187.92 x 119.07 um, 22,375.6 um2
   * - utilization, cells
     - 68.4% within 2 points at the floorplan, the derivative's own target; at most 100,000 cells
     - 54.2%, 58.81%; 47,599 final
     - 68.35%, 74.47%; 42,841 synthesized, 48,941 final
   * - M7 left to the chip
     - one third within half a point, the LEF open over it only
     - ten stripes, 33.3%
     - nine stripes of 6.96 um at 20.88 um, 33.33%
   * - spares
     - about 66 clusters, every logic cell within 17 um
     - 66 clusters, none used
     - 74 clusters, 1,036 spares, worst distance 14.34 um, none used
   * - revision
     - ID 0x41544E03
     - revision 2
     - revision 3 from the eight pairs
   * - scan
     - eight chains within 5%
     - 1,009 to 1,010
     - 1,011 to 1,012, one lockup latch
   * - DRC, LVS, routing, antennas
     - clean as sign-off judges them
     - clean; no antenna rules in the kit
     - clean, no overflow at the end of global routing; no antenna rules in the kit
   * - own checks
     - each fails on its planted fault
     - 13 of 13 faults
     - every own check passes, 16 of 16 faults

Power, IR drop and every SRAM timing figure rest on the fakeram macros' typical-only views and
assumed powers, and are estimates.

What stays. The RTL and testbench are release 1.6's patched files byte for byte, and so is the
synthesized netlist, so ID reads 0x41544E03 and every register, port transfer, latency and CYCLES
is release 1.5's. The clocks and port budgets are the grade's, and the limits the grade's with the
compact outline. The macro row, the pin edges and order, the spare clusters' cells and ties, the
revision pairs' place beside the read port, the power grid's straps and pitches and the M7 rule are
release 1.4's, and release 1.4's macro, pin and spare stages and release 1.6's port buffer step
build it with the derivative's settings. Releases 1.0 to 1.6 keep their RTL, scripts, settings and
outputs.

What changed. The core is 183.6 by 114.75 um, the gaps between the groups 8.64 um and the band
30.67 um. Utilization at the floorplan is 68.4%, the derivative's own target, and placement aims
at a row density of 0.66. The pins move with the edges by a generated list. The spare pitch is
11.8 um and gives 74 clusters. A region stage holds the stream input's register beside its pins and
the register block beside the revision pairs, and post-route hold repair aims at 19 ps. No RTL
change of the derivative's own was needed. The view rules now copy the final GDS and netlist
whenever their content changes.

The Liberty views differ from release 1.5's on every port. *Integration notes*, section Release
1.7, list the changes by class with the reason for each.

Closed
~~~~~~

Release 1.7 is signed off. Its configuration passes sign-off on its final layout with every own
check passing and all 16 planted faults caught (run 35), and ``make signoff`` from a clean
checkout beside the project passed 93 of 93, with the release run of release 1.7's configuration
passing with the record compared and nothing pending (run 36). The flow closes 0.833 ns in the compact outline at 68.4% utilization with the grade's
one-corner sessions and release 1.4's setup margins, meets the Vt mix, leaks less than release 1.4
and needs no RTL change. Releases 1.0 to 1.6 rebuild byte for byte with release 1.7's scripts in
the working build and in the clean checkout (``make check-release-sums``, 55 files, runs 35 and
36).

Open
~~~~

None of these items fails a check.

- The spare stage gives 74 clusters (1,036 spares) against the plan's about 66. With one pitch for
  the band's rows and columns, release 1.4's stage gives 56 or 74 on this floorplan, and 74 keeps
  at least release 1.4's spares.
- The register block's region and the hold aim of 19 ps came from a failed revision check and a
  stream input hold of +9.9 ps at FF on the first layout (run 34). The larger hold aim added 1,853
  hold buffers at FF, against 915 on the first layout.
- Sign-off picks the input delay's reference register with its own delays, 5.8 ps earlier at FF
  than the flow's session on the first layout; the flow's port paths therefore read a few ps away
  from sign-off's, and the worst setup path at SS (+6.2 ps) is a port path that the flow read at
  +10.03 ps.
- Release 1.6's input register stands about 170 um from its pins and its end-of-job path is
  221.7 um (runs 30 and 32); release 1.7 holds the register beside the pins, and release 1.6 stays
  as released.
- The M6 map counts the global routes' guide boxes, which overstate at a net's bends, so single
  gcells read over 100% where the router found no overflow.
- Sign-off's rtl check rests 687 of 24,881 compare points, in the output stage, on random cycles
  rather than a proof, as on releases 1.5 and 1.6.
- Six mutants survive the locked testbench, the same as on releases 1.3 to 1.6.
- The open items of releases 1.0 to 1.6 hold for release 1.7 where they concern the RTL, the
  testbench, the SRAM views and the views' method.

Testbench revision
------------------

The testbench, locked from release 1.2 on, was revised to close the gaps that these notes listed
for it. No RTL, RTL patch, layout or view changed, and releases 1.0 to 1.7 rebuild byte for byte
(run 38). The revision is in the base testbench (``tb/``), which release 1.0 runs, and in release
1.1's testbench patch (``eco/irq_error/tb.patch``), which releases 1.1 to 1.4 run and on which
release 1.5's patch builds for releases 1.5 to 1.7. *Design review*, section Testbench revision,
gives the gaps as B1 to B5, and run 37 records the times, the cases and the mutant evidence.

- Both resets together with IRQ_ENABLE.ERROR set, an ERROR bit set and irq high, at their minimum
  length, from random parameters and error causes, at each cycle of a START and of a done
  transfer, either reset released first, with a query row, a read and an IRQ_ENABLE write in the
  first cycle after each reset (releases 1.1 to 1.7, in the irq_error and irq_status runs).
- The bench model leaves ZERO_ROWS open for a START in the first four core cycles after a core
  reset while ROW_COUNT is 0, and a START timed 1 to 4 cycles after a core reset that a cfg reset
  overlapped checks the outcome exactly. ``make eco-bench-fault`` shows the old rule failing
  release 1.1's RTL (every release).
- Reads of STATUS and TILE_COUNT at the core edge that changes them are judged against the state
  from before that edge, and all 261 TILE_COUNT polls of the drain procedure are compared
  (releases 1.1 to 1.7; the model's rule applies to every release).
- The register master's callers wait on two shared events rather than each on its own ticket,
  which the simulator had evaluated at every time step. Release 1.5's twelve runs take 1.12 s
  together in sign-off's simulator, against 34.8 s in release run 36, and no case, check or port
  activity was dropped (every release).
- The six surviving mutants keep their reasons, now with evidence: a twin comparison of every
  output port found no difference for any of them, and none can be shown at the ports.

*Interface* states the edge at which the tile state changes and what a read at that edge returns
(section Tile state), and the outcome of both resets with the error enable set and of the first
START after a core reset (section Resets).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - release
     - testbench
     - all runs in sign-off's simulator, run 36 and run 38 (s)
     - coverage, mutants with the revised bench (locked bench: the same)
   * - 1.0
     - base (``tb/``)
     - 10.23, 1.01
     - 98.6%, 98.2%; 90%, 85%; six survivors
   * - 1.1
     - release 1.1's patch
     - 16.44, 1.08
     - 98.6%, 98.2%; 90%, 85%; six survivors
   * - 1.2
     - release 1.1's patch
     - 15.32, 1.11
     - 98.6%, 98.2%; 90%, 85%; six survivors
   * - 1.3
     - release 1.1's patch
     - 15.24, 1.15
     - 98.6%, 98.2%; 90%, 85%; six survivors
   * - 1.4
     - release 1.1's patch
     - 14.48, 1.24
     - 98.6%, 98.2%; 90%, 85%; six survivors
   * - 1.5
     - release 1.5's patch
     - 34.83, 1.15
     - 98.6%, 98.2%; 90%, 85%; six survivors
   * - 1.6
     - release 1.5's patch
     - 40.44, 1.13
     - 98.6%, 98.2%; 90%, 85%; six survivors
   * - 1.7
     - release 1.5's patch
     - 36.45, 1.24
     - 98.6%, 98.2%; 90%, 85%; six survivors

Closed
~~~~~~

Every gap of the locked testbench listed in these notes is closed. ``make signoff`` from a clean
checkout of commit 28c3d80 beside the project gave SIGNOFF PASS on the eight configurations with
the revised testbench and the record renewed, caught every planted fault, passed the own checks on
the eight layouts and rebuilt releases 1.0 to 1.7 byte for byte against their sums (62 files, run
38). CI with the revised bench passed 21 of 21 in 10.6 minutes at commit c451097.

Open
~~~~

- The six mutants survive, within the bars, and stay listed with their reasons (run 37).
- The twin comparison and the stress run behind that evidence ran in a scratch copy and are not
  part of the project's checks.
- Two checks depend on the simulator's order of processes at one cfg edge (the master's
  back-pressure flag, and ``expect_irq_step`` waiting on the irq samples); both orders are legal
  and every run passes. The 700-cycle wait for a held row's FIFO would be too short at 8 lanes,
  which no run uses (run 37).

Release 1.8
-----------

Release 1.8 is release 1.7 with clock gates on its eight SRAM macros and on the storage registers,
a drop-in for release 1.7: release 1.5's function, revision 3 at 1.2 GHz, in release 1.7's
outline, pins, M7 stripes and power straps. Its level is ``attn_engine_low_power``, its files are
in ``derivative/low_power/`` and its output goes to ``build/derivative/low_power/``. The top
module stays ``attn_engine``. *Specification*, section Release 1.8 dynamic power recovery,
derives its gates, and *Design review*, section Release 1.8 dynamic power recovery, gives P1 to
P5 and L1 to L4. Its figures come from run 43, the sign-off of release 1.8's configuration on the
final layout of commit a755b26 in the working build, and its flow's from runs 41 and 42; run 39 is
the census and run 40 the RTL patch. The release run, run 44, is a ``make signoff`` from a clean checkout of commit bddda1f, which
passed 115 of 115 with SIGNOFF PASS on the nine configurations and release 1.8's layout equal to
the working build's, and the release run of release 1.8's configuration on the same build, which
passed 30 checks with the record compared and nothing pending. CI with
release 1.8's steps passed 27 of 27 in 15.2 minutes.

.. list-table::
   :header-rows: 1
   :widths: 24 24 22 30

   * - target
     - specification
     - release 1.7
     - release 1.8
   * - sign-off verdict
     - SIGNOFF PASS, both modes, SS and FF, 5% OCV, 28 / 8 ps uncertainty, 0.833 / 1.666 ns
     - SIGNOFF PASS (release run 36)
     - SIGNOFF PASS, 29 checks, the power and outline goals met; release run 30 checks, record compared
   * - power on the workload at TT
     - at most 54.0 mW
     - 71.90 mW
     - 48.27 mW (estimate)
   * - standard cells' power on the workload
     - at least a fifth below release 1.7's
     - 19.97 mW
     - 14.65 mW, 26.6% lower
   * - setup slack at SS
     - not negative
     - +6.2 ps
     - +12.5 ps (the softmax's row sum); +117.2 ps at TT, +169.9 ps at FF
   * - hold slack at SS, FF
     - not negative; at least 10 ps at FF
     - +37.2 ps, +15.9 ps
     - +29.7 ps, +12.6 ps (the writer's data into s_bank2)
   * - gate enables at SS (flow)
     - reported
     -
     - unit gates +20.5 ps, K and V gates +80.8 ps, banks +428.8 ps, query buffer +63.5 ps, slot
       table +46.6 ps, FIFO +134.3 ps, capture +333.2 ps, beat register +332.1 ps
   * - hold buffers at FF after routing
     - reported
     - 1,853
     - 701
   * - Vt mix
     - SLVT at most 35%, RVT at least 30%
     - SLVT 1.54%, RVT 91.05%
     - SLVT 2.46%, RVT 87.99%
   * - standard-cell leakage at TT, before and after recovery
     - reported
     - 31.59 uW, 16.96 uW
     - 34.60 uW, 20.28 uW
   * - IR drop
     - at most 3% per rail
     - 0.52% on each rail
     - 0.46% on VDD, 0.56% on VSS (estimates)
   * - throughput at 16 lanes
     - at most 558 cycles a row
     - 523
     - 523
   * - outline, utilization, cells
     - release 1.7's outline
     - 74.47%; 42,841 synthesized, 48,941 final
     - 65.3% at the floorplan, 71.19% final; 35,742 synthesized, 40,542 final
   * - spares, revision, scan
     - 74 clusters; revision 3; eight chains within 5%
     - 74, worst 14.34 um; 3; 1,011 to 1,012
     - 74, worst 14.31 um; 3; 1,011 to 1,012, one lockup latch
   * - DRC, LVS, routing, antennas
     - clean as sign-off judges them
     - clean
     - clean, no overflow at the end of global routing; no antenna rules in the kit
   * - own checks
     - each fails on its planted fault
     - 16 of 16 faults
     - every own check passes, 18 of 18 faults

Power, IR drop and every SRAM timing figure rest on the fakeram macros' typical-only views and
assumed powers, and are estimates. The saving at the macros' clock pins rests on the abstract SRAM
view, which charges every clock edge.

What stays. Release 1.5's function, register map, ID, transfers, latencies, CYCLES and reset
lengths, checked by the locked testbench unchanged on the RTL and the final netlist and by the
proof against release 1.5's RTL. Release 1.7's outline, pins, stripes, straps, macro places,
spare clusters, revision pairs and placement regions, so the abstract LEF's outline, pins and M7
obstructions equal release 1.7's. Releases 1.0 to 1.7 keep their RTL, scripts, settings and
outputs.

What changed. A patch of its own adds 101 clock gates (eight on the macros, 93 on 3,957 storage
flip-flops) and removes 3,826 hold multiplexers; the banks' gates take registered enables. The
flow has its own synthesis, a clock tree step that puts each macro's BUFx12 in behind its gate
ahead of the tree, scan chains ordered by clock branch, and a post-route hold aim of 15 ps with
4 ps more on the input ports in its own session. The Liberty views are new: the tree's insertion
is about 25 ps later at SS. *Integration notes*, section Release 1.8, give the changes.

Closed
~~~~~~

Release 1.8 is signed off. Its configuration passes sign-off on its final layout with every own
check passing and all 18 planted faults caught (run 43), and ``make signoff`` from a clean checkout
beside the project passed 115 of 115 (run 44). The workload draws 48.27 mW against the limit of
54.0 mW, the standard cells 26.6% less than release 1.7's, the locked testbench passes unchanged on
the RTL and the final netlist, and the RTL is proved equal to release 1.5's. The FF hold repair
adds 701 buffers, against release 1.7's 1,853. Releases 1.0 to 1.7 rebuild byte for byte with
release 1.8's scripts (62 files), and release 1.8's outputs join the sums (70 files).

Open
~~~~

None of these items fails a check.

- Standard-cell leakage at TT is 20.28 uW against release 1.7's 16.96 uW: the gates are sized
  into LVT and SLVT by the tree builder and left so by the Vt recovery, and the score array's
  datapath keeps more SLVT cells. A trial with RVT gates leaked 1.70 uW more (run 42).
- Nine of the patch's 39 mutants survive the locked testbench and are listed with their reasons;
  two of them fail the proof of the macro gates, and one is left undecided by the equivalence run
  (run 40).
- The proof against release 1.5 runs on open tools, since the team's equivalence tool could not
  decide it, and holds from equal register states; it does not cover scan shift.
- Sign-off's rtl check rests 683 of 24,842 compare points, in the output stage, on random cycles
  rather than a proof, as on releases 1.5 to 1.7.
- The open items of releases 1.0 to 1.7 hold for release 1.8 where they concern the RTL, the
  testbench, the SRAM views and the views' method.

Building the releases
---------------------

``make signoff`` rebuilds release 1.0 from a clean checkout, builds the ECO of release 1.1 on its
final database (``make eco-layout``, ``make eco-gds``, ``make eco-views``), release 1.2 on
release 1.1's (``make leakage-layout``, ``make leakage-gds``, ``make leakage-views``), releases
1.3 and 1.4 from RTL (``make grade-final``, ``make grade-views``, ``make spares-final``, ``make
spares-views``), release 1.5 as a metal-only ECO on release 1.4's final database (``make
status-eco``, ``make status-views``), release 1.6 from release 1.5's RTL in the tall outline
(``make tall-final``, ``make tall-gds``, ``make tall-views``), release 1.7 from the same RTL in
the compact outline (``make compact-final``, ``make compact-gds``, ``make compact-views``) and
release 1.8 from that RTL with its clock gate patch in the same outline (``make low-power-final``,
``make low-power-gds``, ``make low-power-views``), and runs the sign-off and the own
checks of each, with the mutant checks of the changes of releases 1.1, 1.4, 1.5 and 1.8, the
project's own equivalence proof of release 1.5's ECO netlist, the proof of release 1.8's RTL
against release 1.5's with its planted faults (``make low-power-equivalence``, ``make
low-power-equivalence-faults``, ``make low-power-mutant-proofs``), the power breakdowns of
releases 1.7 and 1.8 (``make low-power-breakdowns``), and the sign-off of release 1.5's ECO run with
its change switched off, which must fail. For release 1.6 it also compares the RTL and testbench
with release 1.5's (``make tall-same-as-status``) and writes the clock tree and end-of-job path
reports (``make tall-clock-report``, ``make tall-g1-path``); for release 1.7 it compares the RTL
and testbench with release 1.6's (``make compact-same-as-tall``) and writes the clock tree and
end-of-job path reports beside releases 1.4's and 1.6's (``make compact-clock-report``, ``make
compact-g1-path``); for release 1.8 it compares its abstract LEF with release 1.7's (``make
low-power-compare-lef``) and writes the clock tree and end-of-job path reports. Release 1.1's
output goes to
``build/eco/irq_error/``, release 1.2's to ``build/eco/leakage/``, release 1.3's to
``build/grade/1200mhz/``, release 1.4's to ``build/grade/spares/``, release 1.5's to
``build/eco/error_status/``, release 1.6's to ``build/derivative/tall/``, release 1.7's to
``build/derivative/compact/`` and release 1.8's to ``build/derivative/low_power/``. ``make
check-release-sums`` compares the released files of releases 1.0 to 1.8 with the sums of their
release builds.

``make views`` builds release 1.0's views into ``build/views`` and each later release's into the
``views`` folder of its output, under the same file names. It compares the abstract LEF of each
release with the one before (release 1.3's with release 1.2's, release 1.4's with release 1.3's,
release 1.5's with release 1.4's), and lists the Liberty arcs that changed, release 1.6's and
release 1.7's against release 1.5's. The comparison pairs arcs by what they time since run 25.

``make test`` runs the sign-off command's function checks (lock, design, testbench, coverage,
mutants) on the RTL of release 1.0 and on the patched RTL of releases 1.1, 1.4 and 1.5, the mutant
checks of the changes of releases 1.1, 1.4 and 1.5 with their planted faults (``make
eco-mutants``, ``make spares-mutants``, ``make status-mutants`` and their ``-fault`` targets), the
bench model's old ZERO_ROWS rule on release 1.1's RTL, which must fail (``make eco-bench-fault``),
and the flows of releases 1.0, 1.3, 1.4, 1.6 and 1.7 through placement. For releases 1.6 and
1.7 it also compares the RTL and testbench with release 1.5's and 1.6's, whose bench it runs once
for all three, runs sign-off's design checks on their descriptions, and synthesizes once for both,
release 1.7 taking release 1.6's netlist where the inputs are equal. Release 1.5's ECO needs
release 1.4's
routed database, so it runs in ``make signoff`` and not in ``make test``. ``make
eco-picture`` and ``make eco-integration-tables`` rewrite release 1.1's picture and integration
tables in ``doc/``, ``make spares-map`` and ``make status-map`` the spare maps of releases 1.4 and
1.5, and ``make status-picture`` release 1.5's picture. ``make leakage-ff-compare`` times release
1.2's sampled FF hold paths in other sessions, and ``make leakage-picture`` redraws its Vt
picture. The metal-only trial on release 1.4 is built and judged by ``make spares-trial``, ``make
spares-trial-checks`` and ``make spares-trial-signoff``; it is recorded in run 23 and not
released.
