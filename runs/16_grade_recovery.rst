Run 16: the 1.2 GHz grade, Vt recovery
======================================

Stage reached: release 1.2's leakage stage (``eco/leakage/stage.sh``) on the grade's post-route
database of run 15, at 8 threads, then the grade's GDS, views, own checks, pictures and FF
comparison (``make grade-views grade-pictures`` and the targets of ``GRADE_OWN_CHECKS``). The
stage times each corner and mode in a session that loads that corner's views alone, with the
router's parasitics, and swaps cells to higher-Vt twins of the same footprint in order of leakage
saved at TT for each ps of setup spent at SS. Its floors are release 1.0's margins: 10 ps of
setup at SS and 13 ps of hold at SS and FF, or the starting slack where an endpoint had less.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - trial
     - outcome
   * - A
     - On a layout like run 15's first trial but with release 1.0's post-route hold aim of 13 ps,
       the stage stopped in its FF check of the functional mode: hold at
       u_stream_in.beat_data[46]/D fell from 12.83 to 11.90 ps with no swapped cell near the path.
       The input delay of a port counts from the clock arrival at the register that the
       constraints pick at the mean arrival; the swaps moved the mean by 0.02 ps and the pick by
       0.93 ps. The grade's post-route hold aim is therefore 15 ps (``ECO_REPAIR_HOLD_MARGIN``).
       This trial ran in an earlier session, whose logs were not kept.
   * - B
     - Run 15's first trial: the stage started at +1.45 ps of setup at SS and ended at +2.20,
       below its 10 ps margin, with 142 SLVT cells held in the softmax. Not taken.
   * - C
     - Run 15's second trial: setup +18.50 to +10.04, hold at FF +12.72 to +14.95. The margins
       were met, but the pins were not release 1.2's.
   * - D
     - Run 15's third trial: the stage's first FF session read +7.16 ps at
       s_bank1.u_macro/wd_in[21], below that endpoint's starting slack of +7.22 ps, with no
       swapped cell near the path, and stopped.
   * - E
     - Run 15's fourth trial, below. Taken.

Trial E
-------

The stage's summary::

    9053 LVT and SLVT cells, 11435 trials
    4924 cells swapped
    122 swaps taken back at SS
    round 1, ff_func: 0 swaps taken back
    round 1, ss_shift: 0 swaps taken back
    round 1, ff_shift: 0 swaps taken back
    round 1, ss_func: 93 swaps taken back
    round 2: 0 swaps taken back in each session

Swaps by class: LVT to RVT 3,237 and 251 registers, SLVT to LVT 776 and 85 registers, SLVT to
RVT 696 and 21 registers. The three clock gates keep their SLVT masters.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - stage's own timing (ps)
     - before
     - after
   * - setup at SS, func
     - +15.96
     - +10.11
   * - hold at SS, func
     - +26.25
     - +33.49
   * - hold at FF, func and shift
     - +15.07
     - +14.62
   * - setup at SS, shift
     - +4,684.47
     - +4,684.47

From the grade's Vt and leakage report (``build/grade/1200mhz/views/attn_engine_vt_leakage.rpt``),
at TT with the typical views:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - standard cells
     - release 1.3, before
     - release 1.3, after
     - release 1.2
   * - LVT
     - 6,665 (14.11%)
     - 4,204 (8.90%)
     - 2,833 (5.89%)
   * - RVT
     - 38,182 (80.83%)
     - 42,115 (89.16%)
     - 44,253 (92.02%)
   * - SLVT
     - 2,388 (5.06%)
     - 916 (1.94%)
     - 1,006 (2.09%)
   * - standard-cell leakage (uW)
     - 36.189
     - 18.881
     - 19.688

The grade ends with fewer SLVT cells than release 1.2 and 0.81 uW less standard-cell leakage at
TT, with 1,358 more LVT cells. The SLVT and LVT cells that stay are held by setup at SS in the
product and accumulate stages of both arrays (518 SLVT), the softmax (172), the score writer and
the output stage (135), and the job control (40, whose worst path ends in the score writer).

The FF comparison
-----------------

``make grade-ff-compare`` times the five worst FF hold endpoints of the final layout, and the
twenty worst hold paths through input A of an RVT XOR2x2, as the stage's last FF session sampled
them, in a new session with the FF views alone and in the static timer alone. The new session
equals the stage on all 25 paths (largest arrival difference 0.00 ps). The static timer differs by
up to 6.75 ps of arrival, on an XOR path of the score writer; on the five endpoints it is within
0.07 ps. The five endpoints::

    endpoint                                       flow     new session   static timer
    u_softmax.g_lane[0].u_exp2.delta[14]/SI       14.62        14.62         14.57
    u_reciprocal.recip[9]/SI                       14.96        14.96         15.03
    u_softmax.g_lane[3].u_exp2.t_zero/SI           15.03        15.03         15.06
    u_stream_in.beat_data[38]/D                    15.11        15.11         15.14
    u_value_array.acc[15][5]/SI                    15.14        15.14         15.14

Own checks
----------

On the final layout: Vt mix PASS (SLVT 1.94%, RVT 89.16% of 47,235 cells), utilization PASS
(58.41%), M7 reservation PASS, floorplan PASS (5 checks at the floorplan, 15 on the placed
design), scan shift through 8 chains PASS (2,979 shift cycles), four-state reset PASS, abstract
LEF PASS, timing models PASS at SS, TT and FF. The abstract LEF is byte for byte release 1.2's,
and ``scripts/compare_lef.py`` passes on outline, pins and M7 to M9 obstructions.
