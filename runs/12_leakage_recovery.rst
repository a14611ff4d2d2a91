Run 12: leakage recovery by Vt swaps
====================================

Stage reached: the leakage recovery stage on release 1.1's final database (``make
leakage-layout``), its GDS and views (``make leakage-views``), the project's own checks on its
layout, and a sign-off of ``signoff/attn_engine_leakage.toml`` on that working build at commit
039c8fe, which was stopped to free memory for release run 13 once 28 of its checks had ended
(26 passed, 2 not applicable). The stage
of the release run is the same, and run 13 gives the sign-off figures.

Timing in the stage
-------------------

Release 1.0's flow reads the SS views first and then each corner's, so its FF scene drops the
non-unate arcs of the RVT XOR2 and XNOR2 cells (STA-1122), and those masters were barred. The
stage instead times each corner in a session that loads only that corner's views, the way
sign-off does. Each session takes one corner and one mode, with the router's parasitics of
release 1.1, which the swaps leave valid. The bar stays in release 1.0's flow.

The stage's last FF session samples the five worst hold endpoints and the twenty worst hold paths
through input A of an RVT XOR2x2, and ``make leakage-ff-compare`` times the same paths again on
the final layout (build/eco/leakage/flow/6_leakage_ff_compare.txt). Slack and data arrival in ps:

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 14

   * - path, hold at FF, func mode
     - stage
     - new session, FF alone
     - static timer, FF alone
     - flow's session, both corners
   * - endpoint 1, u_out_fifo.entry[14][46]/SI from scan_in[6]
     - 11.09 / 168.60
     - 11.09 / 168.60
     - 11.03 / 168.53
     - 20.10 / 177.60
   * - endpoint 2, u_stream_in.beat_data[8]/D
     - 12.42 / 162.35
     - 12.42 / 162.35
     - 12.52 / 162.44
     - 21.43 / 171.35
   * - endpoint 3, u_exp2.c_corr[12]/SI (lane 2)
     - 12.75 / 173.50
     - 12.75 / 173.50
     - 12.70 / 173.44
     - 21.76 / 182.50
   * - endpoint 4, u_stream_in.beat_data[67]/D
     - 12.97 / 162.35
     - 12.97 / 162.35
     - 13.35 / 162.72
     - 21.98 / 171.35
   * - endpoint 5, u_stream_in.beat_data[15]/D
     - 13.01 / 163.09
     - 13.01 / 163.09
     - 13.17 / 163.24
     - 22.02 / 172.10
   * - through _59649_/A (XOR2x2 RVT) to u_exp2.m_mant[10]/D (lane 2)
     - 55.34 / 190.75
     - 55.34 / 190.75
     - 55.34 / 190.78
     - 56.03 / 191.43

A new session that loads the FF views alone gives the stage's figures exactly on all 25 paths.
The flow's two-corner session puts the data 0.68 ps later through ``_59649_``, where the dropped
arc is the faster one, and equals the stage on the other 19 XOR paths. Its first five rows are
9.0 ps optimistic for a different reason: each start is an input port, whose delay the SDC counts
from the clock arrival at a reference register, and a two-corner session picks that register by
its SS arrivals. Release 1.0 and 1.1 recorded FF hold of +13.01 and +13.06 ps in such a session,
whereas a session with the FF views alone reads +11.09 ps for release 1.1. Sign-off, which times
one corner at a time with its own extraction, read +12.6 ps. The static timer, run on the netlist
and the same parasitics, differs by up to 2.79 ps, always later on the XOR paths (0.4 ps on the
endpoints). The router's timer lowers the minimum delay of a gate whose inputs switch together,
which the static timer does not do, so the stage reads these hold paths as the shorter of the
two.

Run 07's sampled path ran through ``_44734_`` in run 06's layout, which no release holds. Its
commit (7efd2f2) was checked out apart from the project and built again (``make route``, 1 minute
41 seconds). The rebuilt layout has run 06's 3,633 RVT XOR and XNOR cells (XOR2x1 316, XOR2x2
2,057, XNOR2x1 198, XNOR2x2 1,062) and its FF hold of +9.07 ps at u_softmax.active/SI. Parasitics
came from the current ``extract_for_corners``, since that flow wrote no SPEF. The scripts of the
stage then gave:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - run 06 layout, hold at FF
     - FF alone
     - both corners
     - static timer
   * - s2_k[110] through _44734_/A to s3_prod[13][10]/D
     - 117.14 / 248.24
     - 118.96 / 250.07
     - 133.67 / 264.37
   * - s2_query[1] through _44734_/B to s3_prod[13][10]/D
     - 134.82 / 270.86
     - 136.65 / 272.69
     - 142.18 / 277.82
   * - five worst endpoints
     - 9.07 to 10.78
     - the same
     - 9.13 to 11.49

On this layout the two-corner session puts the data 1.83 ps later through ``_44734_``, against
2.58 ps in run 07, which used sign-off's extraction. The difference comes from the downstream
XOR2x1 ``_70772_``, whose B to Y fall takes 9.63 ps by the non-unate arc and 18.73 ps by the
positive-unate arc that is left. Although STA-1122 names only A to Y, the two-corner FF scene
also lacks the B to Y non-unate arcs. With the router's joint-input reduction turned off, the
router's figures equal the static timer's, and the two-corner session is 3.68 ps later on the A
path. Run 07's exact path was not found again (its arrivals of 265.57 and 268.15 ps match
neither row), and no sign-off ran on the rebuilt layout.

The swaps
---------

Of 6,972 LVT and SLVT cells, three clock gates drive clock nets and keep their masters, and each
of the others was tried with each higher-Vt twin (7,996 trials). Swaps then went in order of
leakage saved at TT (from the typical views) for each ps of setup spent at SS. The stage's
summary::

    6972 LVT and SLVT cells, 7996 trials
    3194 cells swapped
    16 swaps taken back at SS
    round 1, ff_func: 2 swaps taken back
    round 1, ss_shift: 0 swaps taken back
    round 1, ff_shift: 0 swaps taken back
    round 1, ss_func: 20 swaps taken back
    round 2: 0 swaps taken back in each session

The 20 swaps that went back in round 1 at SS follow from the new session's full timing, which
read a few endpoints a few hundredths of a ps below 10 ps where the swapping session's
incremental timing had them above. Two swaps went back for FF hold through the load effect.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - swaps by class
     - cells
   * - LVT to RVT
     - 3,132
   * - of them XOR2 and XNOR2, the formerly barred masters
     - 3,087
   * - of them registers
     - 3
   * - SLVT to LVT
     - 23
   * - SLVT to RVT
     - 1
   * - total
     - 3,156

Release 1.0's recovery had already swapped every cell that the 10 ps setup margin allowed, so
only 48 cells outside the formerly barred masters could still swap. Of the formerly barred XOR
and XNOR cells, 1,134 stay LVT and 55 SLVT for setup. Cells that stay LVT or SLVT are counted by
unit below (a gate by the unit of its worst setup endpoint):

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - unit
     - stay LVT
     - stay SLVT
     - held by
   * - u_value_array
     - 725
     - 408
     - setup at SS
   * - u_score_array
     - 612
     - 318
     - setup at SS
   * - u_softmax
     - 814
     - 159
     - setup at SS; one LVT and one SLVT by hold at FF
   * - u_output_stage
     - 351
     - 48
     - setup at SS
   * - u_score_writer
     - 267
     - 31
     - setup at SS
   * - u_job_ctrl
     - 21
     - 36
     - setup at SS
   * - u_stream_in, u_reciprocal
     - 20
     - 3
     - setup at SS
   * - clock gates of the score, softmax and value units
     -
     - 3
     - clock network

No candidate lacked a twin. The SLVT cells that stay lie where a faster grade would start: the
MAC arrays' product stages (u_value_array.s3_prod[15][14] at +10.06 ps, u_score_array.s3_prod
[3][15] at +10.03 ps), the softmax row sum (u_softmax.row_sum[13], +10.02 ps), the output stage's
rounding (u_output_stage.b_low[32], +10.07 ps), and u_job_ctrl.cycle_count[30] (+10.38 ps).
Each SLVT cell that stays is listed with its worst endpoint in
build/eco/leakage/flow/6_3_slvt_kept.tsv.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - release 1.1
     - release 1.2
   * - LVT cells, leakage at TT
     - 5,942, 6.955 uW
     - 2,833, 3.332 uW
   * - RVT cells, leakage at TT
     - 41,120, 4.682 uW
     - 44,253, 5.054 uW
   * - SLVT cells, leakage at TT
     - 1,030, 11.507 uW
     - 1,006, 11.302 uW
   * - standard-cell leakage at TT
     - 23.143 uW
     - 19.688 uW (target 21.0)
   * - Vt mix, SLVT / RVT
     - 2.14% / 85.50%
     - 2.09% / 92.02%
   * - stage timing, setup at SS, func (ps)
     - +10.04
     - +10.02
   * - stage timing, hold at SS / FF, func and shift (ps)
     - +21.80 / +11.09
     - +21.80 / +11.09
   * - sign-off, setup at SS / hold at SS / hold at FF (ps), run 13
     - +12.7 / +20.2 / +12.6
     - +15.0 / +20.2 / +12.6
   * - sign-off, power on the workload at TT, run 13
     - 63.106 mW
     - 63.043 mW

The worst setup endpoint moved from 10.04 to 10.02 ps, within the 10 ps margin. The worst hold
endpoint at FF is release 1.1's, at its own floor, and no other endpoint fell below 13 ps. The
SLVT cells that stay leak 57% of the standard cells' total. The sign-off of the working build
passed frozen (25 of 25 items: ports, pins, pin order, outline, placement, clock tree, logic, and
the wires and vias of M1 to M9, with 0 cells added, removed or moved, 3,156 resized, 0 nets
rerouted), slack (setup +15.0 ps at SS, hold +12.6 ps at FF), power, ir, lvs, routing,
equiv, rtl, gatesim and the other checks that had ended, before it was stopped. The abstract LEF equals release
1.1's, and the Liberty models change only at core_clk, by up to 1.5 ps at FF and 1.3 ps at TT. The
block's Liberty views carry no leakage figure in either release. The own checks passed on the new
layout: Vt mix, utilization (58.56%), M7 reservation, floorplan and scan targets, the scan shift
through all eight chains, the reset simulation, the abstract LEF and the Liberty models.

Not done: the drc, mutants, faults and goals checks of that sign-off (run 13 has them), and a
second or third ordering of the swaps, since the first met the target.
