Release run 13: release 1.2
===========================

Stage reached: ``make NUM_CORES=8 signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
23d4190, which rebuilt release 1.0 from synthesis to GDS and its views, ran the error interrupt
ECO of release 1.1 on that final database, ran the leakage recovery of release 1.2 on release
1.1's final database, built the views of all three, signed off the three configurations side by
side (four jobs each) and ran the project's own checks on the three layouts. The release run of
sign-off on release 1.2's configuration followed on the same build, at commit 7167dfa, whose
only change that sign-off reads is the committed record. Verdicts::

    SIGNOFF PASS attn_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS attn_engine_irq_error: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS attn_engine_leakage: 30 passed; not applicable: antenna, rebuilt, levels, record
    28 passed, 0 failed

    signoff run signoff/attn_engine_leakage.toml --release:
    SIGNOFF PASS attn_engine_leakage: 31 passed; not applicable: antenna, rebuilt, levels

The clean build took 72 minutes on 8 threads: about 12 for the three layouts and their views, 58
for the three sign-offs side by side, and 2 for the own checks and the ECO's mutant check.
Release 1.0's synthesized netlist and final DEF, release 1.1's final DEF and release 1.2's final
DEF, netlist and abstract LEF are byte for byte those of the working builds of runs 11 and 12.
The record step wrote release 1.2's figures to runs/signoff.csv, and the rows of releases 1.0 and
1.1 came out unchanged. The faults of each configuration were judged, 9 of 9 caught in each.

Release 1.2's sign-off
----------------------

The frozen check passed 25 of 25 items: ports, pins, pin order, outline, placement, clock tree,
logic, and the wires, vias and fill of M1 to M9, all with no exception. Its goals::

    cells_added       0 (at most 0)
    cells_removed     0 (at most 0)
    cells_moved       0 (at most 0)
    cells_resized  3156 (at most 3500)
    nets_rerouted     0 (at most 0)

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure, sign-off
     - release 1.1
     - release 1.2
   * - setup slack, func at SS (ps)
     - +12.7
     - +15.0
   * - hold slack, func and shift at SS / FF (ps)
     - +20.2 / +12.6
     - +20.2 / +12.6
   * - setup slack, func at FF; shift at SS (ps)
     - +233.8; +4,623
     - +233.8; +4,623
   * - power on the workload at TT (mW)
     - 63.106
     - 63.043
   * - of it leakage, SRAMs included (mW)
     - 1.0551
     - 1.0514
   * - of it combinational cells (mW)
     - 5.153
     - 5.091
   * - static IR drop
     - 0.42%
     - 0.42%
   * - standard-cell leakage at TT, Vt report (uW)
     - 23.143
     - 19.688
   * - Vt mix, SLVT / RVT
     - 2.14% / 85.50%
     - 2.09% / 92.02%
   * - cycles a row, coverage, mutants
     - 523; 98.6%, 98.2%; 90%, 85%
     - 523; 98.6%, 98.2%; 90%, 85%

Setup at SS came out 2.3 ps better than release 1.1's, although the stage spent slack down to
its own 10 ps margin; the worst sign-off paths of the two releases were not compared. Hold at FF is
release 1.1's figure, +12.621 ps. The leakage in sign-off's power figure includes the SRAMs'
and falls by 3.7 uW, against the 3.455 uW of the Vt report.

The mutant draw and the bench are release 1.1's, since release 1.2 has release 1.1's RTL and
testbench. The mutant check of the change in release 1.1 (15 of 15) passed again. The
three sign-offs side by side took the bench's twelve runs to 44 s in the working build of run 12,
where a fourth job ran beside them, against the bench's 40 s budget, which sign-off notes but
does not fail.

The release run took 29 minutes at 8 jobs and compared the record (17 items) with nothing
pending. CI (``.ci/run`` with an empty HOME on a clean clone of 7167dfa) ran beside it on 7
threads and passed, 7 passed and 0 failed, in 17.7 minutes.
