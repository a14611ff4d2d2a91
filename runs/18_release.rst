Release run 18: release 1.3
===========================

Stage reached: ``make NUM_CORES=8 signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
3419fbd, which rebuilt release 1.0 from synthesis to GDS and its views, ran the ECO of release
1.1, the leakage recovery of release 1.2 and the grade of release 1.3 from synthesis, built the
views of all four, signed off the four configurations three at a time (four jobs each), ran the
own checks on the four layouts, the grade's LEF comparison, the release sums and the ECO's mutant
check. The release run of sign-off on the grade's configuration followed on the same build, at
commit 2981c9e, whose only change that sign-off reads is the committed record. Verdicts::

    SIGNOFF PASS attn_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS attn_engine_irq_error: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF PASS attn_engine_leakage: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF PASS attn_engine_1200mhz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    38 passed, 0 failed

    signoff run signoff/attn_engine_1200mhz.toml --release:
    SIGNOFF PASS attn_engine_1200mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The clean checkout stood in /var/cache, outside the folder that holds the lock, so its four
sign-offs found no lock to compare and gave the lock check as not applicable. The release run ran
from a second checkout of the same commit beside the project, with its build folder linked to
the first one's, and its lock check passed (3 of 3), as run 17's did. It ran with eight jobs and took 15 minutes;
its record check compared 17 figures with runs/signoff.csv and passed.

The clean build took 67 minutes on 8 threads: 11 for the four layouts and their views, 54 for
the four sign-offs, and 2 for the own checks. ``make check-release-sums`` found the 23 released
files of releases 1.0, 1.1 and 1.2 (netlists, DEFs, GDS with their header dates zeroed, LEFs and
Liberty) equal to those built from commit d1325b3, the commit of release 1.2. The grade's
synthesized netlist, final DEF and netlist, abstract LEF and SS Liberty are byte for byte those of
the working build of runs 15 to 17. The record step wrote the grade's figures to runs/signoff.csv,
and the rows of releases 1.0 to 1.2 came out unchanged. The faults were judged: 9 of 9 caught in
each of releases 1.0 to 1.2, 10 of 10 in the grade.

Release 1.3's sign-off figures equal run 17's, on the same layout: setup +14.7 ps at SS, hold
+32.9 ps at SS and +13.3 ps at FF, 71.70 mW on the workload at TT, 0.48% of static IR drop, 523
cycles a row at 16 lanes, coverage 98.6% and 98.2%, mutants 90% and 85%.
