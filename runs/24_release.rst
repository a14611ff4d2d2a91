Release run 24: release 1.4
===========================

Stage reached: ``make NUM_CORES=8 signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
ec01935, which rebuilt releases 1.0 to 1.3 as before and release 1.4 from synthesis, built the
views of all five, signed off the five configurations three at a time (four jobs each), and ran
the own checks on the five layouts, the LEF comparisons of releases 1.3 and 1.4, the release sums
and the mutant checks of the changes of releases 1.1 and 1.4. The checkout stood beside the
project, so the lock check applied to every configuration. The release run of sign-off on
release 1.4's configuration followed on the same build, at commit cd29c69, whose only change
that sign-off reads is the committed record. Verdicts::

    SIGNOFF PASS attn_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS attn_engine_leakage: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS attn_engine_irq_error: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS attn_engine_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS attn_engine_spares: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    51 passed, 0 failed

    signoff run signoff/attn_engine_spares.toml --release:
    SIGNOFF PASS attn_engine_spares: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release run ran from the same checkout, with eight jobs, and took 15 minutes; its lock check
passed, and its record check compared 17 figures with runs/signoff.csv and passed.

The clean build took 71 minutes on 8 threads: 14 for the five layouts and their views, 54 for the
five sign-offs and 3 for the own checks. The lock check passed on all five (3 of 3 items for
release 1.0 and the grade, 2 of 2 for the others), which run 18's checkout, outside the project's
folder, could not do. The faults were judged: 9 of 9 caught in each of releases 1.0 to 1.2, 10 of
10 in release 1.3 and 13 of 13 in release 1.4, whose three new faults (a spare master swapped, a
spare input untied, a revision bit moved) and the mended SLVT fault are among them.

``make check-release-sums`` found the 31 released files of releases 1.0 to 1.3 (netlists, DEFs,
GDS with their header dates zeroed, LEFs and Liberty) equal to those built from the commits of
releases 1.2 and 1.3. Release 1.4's final DEF and abstract LEF are byte for byte those of the
working build of runs 21 and 22, and the record step wrote 15 of its figures to runs/signoff.csv,
with the rows of releases 1.0 to 1.3 unchanged.

Release 1.4's figures equal run 22's, on the same layout: setup +10.5 ps at SS, hold +31.9 ps at
SS and +13.2 ps at FF, 72.09 mW on the workload at TT, 0.48% of static IR drop, 523 cycles a row
at 16 lanes, coverage 98.6% and 98.2%, mutants 90% and 85%, 42,542 cells in sign-off's synthesis
count and 47,599 placed, 58.8% utilization. Its own checks passed::

    check_spares: PASS (66 clusters of 14 cells, worst distance 14.31 um)
    check_revision: PASS (revision 2 from eight pairs)
    scan shift: PASS, 8 chains, 3030 shift cycles      (1,009 or 1,010 flip-flops a chain)
    compare_lef: PASS (outline, pins and M7 obstructions equal)
    eco mutants: PASS                                  (8 of 8 mutants of release 1.4's change caught)

CI (``.ci/run`` with an empty HOME on a clean clone of commit 0e74960, which differs from
ec01935 in documents only) passed 12 of 12 in 19 minutes, with ``NUM_CORES=3`` beside this run's
sign-offs; release 1.4's function checks took 8.5 minutes and its flow through placement 4. On
an idle machine with the default thread count, CI passed 12 of 12 in 9.6 minutes at commit
f2892af, release 1.4's function checks taking 4 minutes and its flow through placement 2.
