Release run 29: release 1.5
===========================

Stage reached: ``make NUM_CORES=8 signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
375ec11, which rebuilt releases 1.0 to 1.4 as before and release 1.5 by its ECO on release 1.4's
final database, built the views of all six, signed off the six configurations three at a time
(four jobs each), and ran the own checks on the six layouts, the LEF comparisons of releases 1.3
to 1.5, the release sums, the mutant checks of the changes of releases 1.1, 1.4 and 1.5, the
project's own equivalence proof of release 1.5's ECO netlist, and the sign-off of release 1.5's
ECO run with its change switched off. The checkout stood beside the project, so the lock check
applied to every configuration. The release run of sign-off on release 1.5's configuration
followed on the same build, at commit 7f43c90, whose only change that sign-off reads is the
committed record. The release run took 29 minutes at four jobs; its lock check passed, and its
record check compared 17 figures with runs/signoff.csv and passed. Verdicts::

    SIGNOFF PASS attn_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS attn_engine_irq_error: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS attn_engine_leakage: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS attn_engine_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS attn_engine_spares: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS attn_engine_error_status: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF FAIL attn_engine_error_status (not signed off): 6 passed; failed: equiv, rtl, frozen; ...
    status-unchanged-signoff: sign-off failed the unchanged layout
    67 passed, 0 failed

    signoff run signoff/attn_engine_error_status.toml --release:
    SIGNOFF PASS attn_engine_error_status: 31 passed; not applicable: antenna, rebuilt, levels

The clean build took 76 minutes on 8 threads: 12 for the six layouts and their views, 50 for the
six sign-offs and 14 for the own checks, 10 of them in the sign-off of the unchanged ECO run. The
lock check passed on all six. The faults were judged: 9 of 9 caught in each of releases 1.0 to
1.2, 10 of 10 in release 1.3, 13 of 13 in release 1.4 and 14 of 14 in release 1.5, whose new
faults (a used spare left off the list, revision bit 0 moved back to its TIELO) are among them.

``make check-release-sums`` found the 39 released files of releases 1.0 to 1.4 equal to those
built from the commits of releases 1.2, 1.3 and 1.4::

    release_sums: PASS (39 files equal runs/release_sums.txt)

Release 1.5's final DEF, netlist, used list and touched nets equal those of the working build of
runs 26 and 28 byte for byte, and the record step wrote 15 of its figures to runs/signoff.csv,
with the rows of releases 1.0 to 1.4 unchanged. Its figures equal run 28's: setup +10.1 ps at SS,
hold +31.9 ps at SS and +13.2 ps at FF, 72.09 mW on the workload at TT, 0.48% of static IR drop,
523 cycles a row at 16 lanes, 0 cells added, removed, moved or resized and 52 nets rerouted. Its
own checks passed::

    spares used: as listed in eco/error_status/spares_used.txt
    check_spares: PASS (66 clusters of 14 cells, worst distance 14.31 um)
    check_revision: PASS (revision 3 from eight pairs)
    compare_lef: PASS (outline, pins and M7 obstructions equal)
    14 of 14 mutants caught, 0 survived, 0 not applied
    Verdict: EQUIVALENT (exit 0)                      (the own proof of the ECO netlist)

Sign-off's rtl check notes that 686 of its 24,885 compare points, in the output stage's
multiplier, rest on 20,000 random cycles rather than a proof, as on release 1.4. The project's own
proof of the ECO netlist against release 1.5's RTL is complete.

CI (``.ci/run`` with an empty HOME on a clean clone of commit 7f43c90) passed 15 of 15 in 13.8
minutes, beside this run's release sign-off at four jobs; release 1.5's function checks took 5.4
minutes and its two mutant checks 21 seconds.
