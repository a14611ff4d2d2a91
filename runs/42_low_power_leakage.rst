Run 42: release 1.8's leakage above release 1.7's, and a trial with RVT clock gates that lost
=============================================================================================

Stage reached: a reading of release 1.7's and release 1.8's final layouts and Vt reports cell by
cell, with timing sessions of the leakage stage's own on copies of both databases; then a trial
layout of release 1.8 from synthesis to its views in a scratch copy of the project at commit
a755b26 with one line added to release 1.8's settings, its own checks, and sign-off's slack,
electrical, clocks and power groups on it (``--only``, 2 threads). A control copy with the
settings unchanged, run the same way at 7 threads, gave run 41's placement, tree, final DEF and
netlist byte for byte. The trial was not taken into release 1.8.

Where the leakage sits
----------------------

Release 1.8's standard cells leak 20.28 uW at TT after the Vt recovery, 3.32 uW above release
1.7's 16.96 uW, although it has 8,399 fewer cells. By kind and Vt, from the two Vt reports'
instance tables (their totals agree with the reports exactly):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - kind and Vt
     - cells 1.7
     - cells 1.8
     - uW 1.7
     - uW 1.8
   * - logic, SLVT
     - 640
     - 935
     - 5.245
     - 8.247
   * - clock gates, every Vt
     - 3
     - 104
     - 0.232
     - 1.956
   * - logic, LVT
     - 3,081
     - 3,210
     - 2.693
     - 2.861
   * - logic, RVT (the hold multiplexers removed)
     - 31,208
     - 23,676
     - 2.500
     - 1.995
   * - registers, SLVT; LVT and RVT
     - 59; 7,885
     - 23; 7,925
     - 2.143; 2.829
     - 1.037; 3.240
   * - repair buffers; hold buffers; clock tree buffers
     - 1,777; 2,596; 332
     - 1,332; 1,556; 421
     - 0.801; 0.235; 0.091
     - 0.489; 0.139; 0.119
   * - total
     - 48,941
     - 40,542
     - 16.963
     - 20.278

Two causes carry it. The tree builder sizes the 104 gates and chooses their Vt as it builds the
tree (every gate is ICGx1 RVT at placement), and 92 of them end LVT or SLVT; the recovery leaves the
clock network as it is, so the gates leak 1.72 uW more than release 1.7's three. The 16 FIFO
gates, second in series behind the value array's gate and the latest sinks of the design, are
ICGx5 SLVT and leak 0.82 uW alone. The rest is the score array's datapath: its accumulator and
multiplier cones reach the recovery with more SLVT cells a path (12.2 against 4.2 on the paths
under 30 ps after the recovery), partly from synthesis and partly because the repair before
routing moved fewer of them to slower Vt (28% of the synthesized SLVT cells in the accumulator
cone, against 49% in release 1.7). The recovery keeps 361 SLVT cells in the score array against
155, each held by setup at its 10 ps margin. Launch and capture of those paths sit behind the
same unit gate, with the same clock loss after reconvergence (19.9 ps against 19.8 ps) and the
same data budget, so the later tree costs them nothing. The hold buffers (-0.10 uW), the clock tree
buffers (+0.03 uW) and the cell count are not the cause.

Trial: the gates held at RVT
----------------------------

The trial added the LVT and SLVT ICG masters to release 1.8's layout dont-use list, so the tree
builder and every repair after it keep the gates RVT. Synthesis gave the same netlist byte for
byte.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.8 (run 41)
     - trial
   * - leakage at TT before and after the recovery (uW)
     - 34.60, 20.28
     - 41.98, 21.98
   * - clock gates' leakage (uW)
     - 1.956
     - 0.053
   * - skew after the tree, before repair (ps)
     - 20.4
     - 35.9
   * - setup at SS before the SS repair (ps)
     - -35.8
     - -205.8
   * - hold buffers at FF before routing; after
     - 836; 701
     - 1,610; 872
   * - sign-off setup at SS; hold at SS and FF (ps)
     - +12.5; +29.7, +12.6
     - +8.5; +27.9, +12.3
   * - sign-off clock skew; port skew (ps)
     - 24.6; 9.0
     - 42.9; 20.9
   * - worst enable setup, unit / query buffer / FIFO gates (ps)
     - +20.5 / +63.5 / +134.3
     - +13.0 / +22.0 / +15.3
   * - workload power at TT
     - 48.27 mW
     - 48.42 mW

The RVT gates are 5 to 20 ps slower by kind, and the tree did not absorb it: skew rose, the FF
hold repair before routing nearly doubled its buffers, and the SS repair closed a 206 ps miss with
LVT and SLVT cells that the recovery could not take back. The gates saved 1.90 uW and the
registers, logic and buffers lost 3.60 uW, so the trial leaks 1.70 uW more than release 1.8 and
was dropped. Every bar held in the trial (its own checks passed, sign-off's clocks group passed),
so the loss is the only reason.

Not tried: barring only the SLVT gates (1.64 of the gates' 1.96 uW) or bounding the tree's skew,
each of which would need a trial of its own; useful skew on the score array's second-stage
registers, whose kept SLVT cells (up to about 1.95 uW) rest on those launches. Release 1.8 keeps
run 41's layout, with 20.28 uW of leakage at TT against release 1.7's 16.96 uW, which is listed as
open.
