Run 41: release 1.8's layout, three runs to the clock tree that balances the gated macros
=======================================================================================

Stage reached: release 1.8's synthesis and layout to its final database, views and own checks
(``make low-power-views`` and the ``low-power-*`` reports) at 8 threads, three times, each from
the stage that its change touched, in the working build; then sign-off's slack, electrical, power,
clocks and faults groups alone (``--only``, 4 threads). The third run's settings are those of
commit a755b26, and a rebuild from synthesis with them gave the same final DEF, netlist, LEF and
SS Liberty byte for byte.

Synthesis
---------

Synthesis keeps every one of the 104 clock gates as an ICGx1 with its test enable on scan_en. It
gives 35,742 cells and 5,330 um2 of standard cells, against release 1.7's 42,841 and 5,974 um2, the
difference being the hold multiplexers of the storage groups. The floorplan's utilization target
is therefore release 1.8's own, 65.3%, in release 1.7's core.

Runs
----

Slack at SS in the flow's timing, in ps.

.. list-table::
   :header-rows: 1
   :widths: 8 32 12 12 16 12 8

   * - run
     - change
     - placement
     - after the tree and repair
     - global route
     - routed, repaired
     - hold buffers at FF
   * - 1
     - release 1.7's chain order; each gate fed after the tree from the net above the nearest
       leaf, as release 1.7 fed the macros' buffers
     - +30.2
     - +19.2
     - 273 tracks over, then none
     - +17.1
     - 1,885
   * - 2
     - chains ordered by clock branch
     - +32.6
     - +16.4
     - 295 over, then none
     - +15.5
     - 711
   * - 3
     - each macro's BUFx12 put beside its pin before the tree, the tree builder balancing each
       gate's branch
     - +32.6
     - +5.4
     - 649 over, then none
     - +15.2, +10.0 after the Vt recovery
     - 701

Run 1's FF hold repair added 1,885 buffers, as many as release 1.7's at 19 ps. The cause was the
scan chains, not the aim: release 1.7's stitch step orders each chain by place, and with 93 gated
branches side by side a chain hopped between branches, each hop a shift path from one branch's
register to a neighbouring branch's with the skew between them against it, which left 1,395
register endpoints under 15 ps of hold at FF against 390 in release 1.7. Release 1.8's stitch
step orders each chain by clock branch.

In run 2 the gates stood where release 1.7's step had fed the macro buffers, above a leaf, and the
routed macro pins arrived 38 to 77 ps after the registers' mean, while the gates' clock inputs saw
74 to 104 ps of slew at SS, near sign-off's 60 ps clock pin limit at TT. In run 3 each macro's
BUFx12 goes in beside its pin ahead of the tree, driven by the gate, and the tree builder balances
each gate's branch with the registers. The macros then arrive at 276.4 to 286.6 ps against the
registers' 257.5 to 287.2 ps, and the gates' clock input slew is 26 to 36 ps. Read from the
clock report before routing, run 3's skew was 20.1 ps at SS and 25.6 ps at FF, and hold at FF into the macros -22.6 to +5.9 ps
before the FF repair (release 1.7: -25.9 to +4.5 ps), which the repair and the post-route rounds
took to +15.3 to +18.5 ps. Detailed routing
left no violation in any run, so no repair stage was added after the four post-route rounds.

Final layout, run 3
-------------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.7 (run 35)
     - release 1.8 (run 3)
   * - cells; utilization of the outline
     - 48,941; 74.47%
     - 40,542; 71.19%
   * - core_clk at the registers, SS (ps)
     - 237.5 to 259.3, skew 21.8
     - 257.5 to 287.2, skew 29.7
   * - core_clk at the macros, SS (ps)
     - 243.7 to 271.2
     - 276.4 to 286.6
   * - core_clk at the registers, FF (ps)
     - 129.7 to 151.1
     - 136.3 to 165.0, skew 28.6
   * - gated registers' mean against the free-running ones, SS / FF
     -
     - 6.1 / 8.1 ps later
   * - hold at FF into the macros before routing; final (ps)
     - -25.9 to +4.5; 
     - -22.6 to +5.9; +15.3 to +18.5
   * - hold buffers added at FF after routing (before routing); release 1.4's 915 after routing
     - 1,853 (1,381)
     - 701 (836)
   * - end-of-job path, m_axis_tready to the s_axis_tready register
     - +23.18 ps over 187.1 um
     - +11.75 ps over 189 um
   * - s_axis_tvalid to the beat register; m_axis_tready to the FIFO's pointers (flow)
     - +15.9; +6.2
     - +10.7; +10.4
   * - M6 use over the macro row; over the band
     - 17.2%; 21.9%
     - 16.5%; 18.1%
   * - Vt mix after the recovery
     - SLVT 1.54%, RVT 91.05%
     - SLVT 2.46%, RVT 87.99%
   * - standard-cell leakage at TT, before and after the recovery (uW)
     - 31.59, 16.96
     - 34.60, 20.28

The worst enable setup slack at SS by kind of gate, on the final layout (``make
low-power-gate-report LOW_POWER_GATE_STAGE=6_final``): unit gates +20.5 ps, K and V macro gates
+80.8 ps (release 1.7's K macro pins had +120 ps), bank gates +428.8 ps, query buffer +63.5 ps, slot
table +46.6 ps, FIFO +134.3 ps, capture +333.2 ps, beat register +332.1 ps. Enable hold at FF is at
least +77.9 ps for every kind. The farthest register of each kind from its gate: slot table 8.4 um,
beat register 20.2 um, FIFO 29.5 um, query buffer 55.8 um, whose 128 registers a gate lie spread
over the band.

The recovery swapped 4,161 cells and took 75 back, and kept 997 SLVT cells against release 1.7's
754, 361 of them in the score array against 155, each held by setup at the recovery's 10 ps
margin. Leakage after the recovery is therefore 3.3 uW above release 1.7's; the cause is traced in
run 42.

Sign-off's groups alone on the final layout: setup +12.5 ps at SS, hold +29.7 ps at SS and
+12.6 ps at FF, electrical passes, the clocks group passes with 251 ps of latency, 24.6 ps of skew,
11.1 ps of port skew and 38.9 ps of clock pin slew at TT (release 1.7: 224, 21.2, 6.1 and 42.9),
the workload's power is 48.27 mW against release 1.7's 71.90 mW, and the faults group catches all
16 of the configuration's planted faults. The own checks pass on the final layout and each of the
two new ones fails on its planted fault: ``make low-power-check-gates`` on one slot-table gate whose
test enable is put on its own enable, and ``make low-power-compare-lef`` on a LEF with one stream
pin moved by a track.

The abstract LEF's outline, pins and M7 obstructions equal release 1.7's. The Liberty differs from
release 1.7's by class: core_clk paths through the tree are about 25 ps later at SS, since the
gated branches deepen the tree; input setup arcs fall and hold arcs rise by about 23 ps on average
with it; output clock-to-out rises by about 10 ps on average (-110 to +83 ps by port, with the new
placement of the registers); pin capacitances change slightly with the re-placed port buffers; and
pulse-width and minimum-period figures change by up to 20 ps.

The scan chains' order and the inversion at each scan_out differ from release 1.7's, which the
integration tables of release 1.8 give.
