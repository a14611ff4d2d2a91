Run 21: release 1.4, clock tree, routing, post-route repair and Vt recovery
==========================================================================

Stage reached: ``make spares-final`` and ``make spares-gds`` at 8 threads on the placement of
run 20, with the grade's stages and margins: every session from the tree on loads one corner's
views alone, post-route repair runs FF, SS, FF and SS, and the recovery is release 1.2's leakage
stage. The flow ran once through, and again from the spare cell stage after the tie net's
rename (run 19), with the same figures to the last digit. The figures are the stages' own, in
ps, from ``build/grade/spares/flow/logs``.

Stage by stage
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - stage, session
     - corner
     - timing
   * - clock tree and its repair
     - SS
     - core_clk latency 260.3 to 272.6 ps, skew 12.3 ps, largest slew at a register 59.6 ps;
       setup -1.91 to +6.67, hold at SS -175.74 to +11.92
   * - hold repair after the tree
     - FF
     - hold -19.85 to +10.01 (setup at FF +134.46)
   * - setup and hold repair
     - SS
     - setup -115.15 to +6.93, hold +9.82
   * - global route, its repair, detailed route
     - SS
     - +7.54 at global route, +15.02 after its repair, +17.73 routed and extracted; no overflow
       at the end of global routing, 0 violations after detailed routing
   * - post-route hold, first
     - FF
     - hold -14.31 to +15.10, 787 cells added, 13 resized or moved, 1,388 nets routed again
   * - post-route setup and hold, first
     - SS
     - setup -3.95 to +16.24, hold +31.87, 3 cells resized
   * - post-route hold, second
     - FF
     - hold +14.38 to +15.10, 2 cells added
   * - post-route setup and hold, second
     - SS
     - +16.24 and +31.87, nothing changed
   * - Vt recovery
     - SS, FF, both modes
     - setup +16.24 to +10.03 at SS, hold +31.87 to +31.59 at SS and +15.10 to +14.53 at FF

The spares did not change the flow's course from release 1.3's (run 15): the same two pairs of
post-route sessions, fewer hold buffers (787 against 978) and the same aims. Global routing first
overflowed 648 tracks on 459 gcell edges and ended with none; its tightest area, at (112.9, 91.2)
um in the score-bank channel, is filled to 95% of what detailed routing can take. M7 carries
6.41% of its tracks. Standard-cell area grows from 15,388 um2 with the macros after placement
to 15,469 after the tree, 15,547 after routing and 15,607 after post-route repair; utilization is
58% after placement and 59% at the end.

Vt recovery
-----------

The leakage stage took 9,380 LVT and SLVT cells as candidates, swapped 5,533 and took 117 back at
SS; its checks at FF and in shift mode took none back, so it converged in its first round. No
spare and no revision tie cell was a candidate, since the stage leaves don't-touch cells alone.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure, Vt report at TT
     - before recovery
     - after recovery
     - release 1.3
   * - SLVT, LVT, RVT share of cells
     - 6.19%, 13.51%, 80.29%
     - 1.74%, 8.48%, 89.78%
     - 1.94%, 8.90%, 89.16%
   * - standard-cell leakage (uW)
     - 42.299
     - 17.729
     - 18.881
   * - spare cells, their leakage (uW)
     - 924, 0.153
     - 924, 0.153
     - none
   * - spare flip-flops' internal power at the clock rate (uW)
     - 263.1
     - 263.1
     - none

The 924 spares leak 0.153 uW at TT, against the plan's estimate of 0.19 uW. The 132 spare
flip-flops draw 263 uW of internal power at the clock's rate, about 2.0 uW each, twice the plan's
estimate of about 1 uW; the load of their clock pins on the leaf nets comes on top, in the tree's
switching power. Both come from the timer's default activity with the D inputs tied, in
``build/grade/spares/views/attn_engine_vt_leakage.rpt``.

After the recovery the spare cluster check passed on the final layout: 66 clusters of 14 cells,
924 spares with their masters (132 of them LVT), 1.94% of 47,599 cells, and a worst distance
from a logic cell to a cluster of 14.31 um. The revision check read revision 2 from eight pairs in
one row, spread over 3.78 um.

The end-of-job path (G1)
------------------------

``make spares-unit-slack`` times the final layout at SS with its tree and the flow's parasitics.
m_axis_tready reaches 124 endpoints; the worst is u_stream_in.s_axis_tready at +10.35 ps, then
u_out_fifo.m_axis_tvalid at +11.18 ps, against +47.83 ps for s_axis_tready in release 1.3. The
recovery spent the room down to its 10 ps margin on this path, as on every other. Sign-off's
figure is in run 22.
