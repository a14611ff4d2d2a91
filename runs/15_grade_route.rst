Run 15: the 1.2 GHz grade, clock tree, routing and post-route repair
=====================================================================

Stage reached: ``make grade-final`` (clock tree to the Vt recovery) at 8 threads, four times,
each on the database of run 14 or a later stage that its change left alone. Every session from
the clock tree on loads one corner's views alone (``STAGE_CORNER`` in the grade's settings). The
figures are the stages' own timing, in ps, from ``build/grade/1200mhz/flow/logs``; run 16 gives
the recovery's.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - trial
     - change
     - outcome
   * - 1
     - the stages of release 1.0 split by corner: tree at SS, hold at FF, setup and hold at SS,
       routing at SS, post-route hold at FF, post-route setup and hold at SS with release 1.0's
       setup aim of 0 ps; pins from release 1.0's pin placer
     - The post-route FF session added 1,101 hold buffers (hold -22.16 to +15.07), and setup at SS
       fell from +24.36 at global route to -2.74 at u_softmax.row_sum[14]. The SS session resized
       one cell and stopped at +1.45, its aim being 0, so the recovery had no room for its 10 ps
       margin and ended at +2.20 (run 16).
   * - 2
     - post-route setup aim at SS of 15 ps (``ECO_SETUP_MARGIN``, the recovery's 10 ps and 5 ps
       for the paths it slows)
     - The SS session resized 5 cells, to +18.50 at SS. FF hold read +12.72 at the recovery's
       start, and the recovery ended at +10.04 setup and +14.95 hold at FF. The pins, from
       release 1.0's pin placer on the grade's netlist, differed from release 1.2's in 299
       places, so the abstract LEF failed its comparison.
   * - 3
     - signal pins placed from a list written from release 1.2's final DEF
       (``PIN_PLACEMENT_FILE``); the placement of run 14 with the pin list
     - Routed at SS: +10.77 setup. The FF session added 978 hold buffers (-27.37 to +13.61), and
       SS setup fell to -19.01 at u_softmax.row_sum[13]; the SS session resized 10 cells, to
       +15.96. Its resizing left hold at FF of +7.22 ps at s_bank1.u_macro/wd_in[21], which no
       later session saw, and the recovery stopped in its first FF check (run 16).
   * - 4
     - a second FF session and a second SS session after the first two
     - The second FF session added 4 cells, hold +7.22 to +15.07; the second SS session found
       +15.96 and changed nothing. Taken.

Trial 4, stage by stage
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - stage, session
     - corner
     - timing
   * - clock tree and its repair
     - SS
     - setup -8.09 to +17.01, hold at SS -139.40 to +14.42
   * - hold repair after the tree
     - FF
     - hold -26.76 to +9.83 (setup at FF +150.00)
   * - setup and hold repair
     - SS
     - setup -76.97 to +16.80, hold +10.56
   * - global route, its repair, detailed route
     - SS
     - +13.79 and +12.42 at global route, +10.77 routed and extracted; no overflow at the end of
       global routing, 0 violations after detailed routing
   * - post-route hold, first
     - FF
     - hold -27.37 to +13.61, 978 cells added, 1,711 nets routed again
   * - post-route setup and hold, first
     - SS
     - setup -19.01 to +15.96, hold +26.25, 10 cells resized
   * - post-route hold, second
     - FF
     - hold +7.22 to +15.07, 4 cells added
   * - post-route setup and hold, second
     - SS
     - +15.96 and +26.25, nothing changed

Setup at SS falls by about 30 ps between routing and the first SS session on the softmax row sum
(row_sum[12] to [14]). The hold buffers that the FF session puts on the row sum's short paths sit
at the endpoints that its long carry paths share, and an FF session cannot see SS setup. The SS
session's post-route aim of 15 ps wins that back by sizing, and a second pair of sessions mends
what the SS session's sizing took from hold at FF.

Global routing of trial 4 first overflowed 820 tracks on 585 gcell edges and ended with none;
its tightest area, at (47.9, 127.7) um by the north edge over k_ram1, is filled to 113%
of what detailed routing can take, and 0.1% of the die is above 100%. M4 carries the most demand
(17.1%), then M6 and M3 (14.4% and 14.1%), and M7, of which the block may use two thirds,
6.4%. Detailed routing ended with 0 violations. The layout picture shows release 1.2's macro row
and logic band.

Standard-cell area grows from 6,726 um2 after placement to 6,824 after the tree, 6,878 after
routing and 6,953 after post-route repair. Utilization stays at 58% of the core.

The end-of-job path (G1) on the final layout
--------------------------------------------

``make grade-unit-slack`` times the final layout of run 16 at SS with its clock tree and the
flow's parasitics. m_axis_tready reaches 124 endpoints; the worst is u_job_ctrl.rows_out[4] at
+36.03 ps, and the path from m_axis_tready to u_stream_in.s_axis_tready/D has +47.83 ps (+43.02
at placement). The worst path into that register starts at a register, not at a port, and has
+22.33 ps at SS, from u_row_sequencer.rows_scored[3]. The grade keeps
the same-cycle path, as the specification's section Release 1.3 speed grade states.
