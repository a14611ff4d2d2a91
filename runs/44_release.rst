Run 44: releases 1.0 to 1.8 from a clean checkout, and release 1.8's release run
================================================================================

Stage reached: ``make NUM_CORES=8 signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
bddda1f placed beside the project, so that sign-off's lock applies, with an empty build folder;
then the release run of release 1.8's configuration on the same build; and CI (``.ci/run`` with an
empty HOME on a clean clone of commit d9083e3, whose later commits change documents and run
records only).

CI
--

``.ci/run`` passed 27 of 27 in 912 s, 15.2 minutes, beside the last 16 minutes of the
clean-checkout run. Release 1.8 adds six steps: sign-off's function checks on its RTL (the locked
testbench with the patches of releases 1.1 and 1.5), its mutant check and the check's planted
fault, the proof against release 1.5 and its two planted faults, and its flow through placement
with the early checks, the constraint checks, the equivalence of the placed netlist and the
floorplan and gate checks. A first CI run of commit 9315cad, pinned to seven cores beside the
clean-checkout run on the other eight, passed 27 of 27 in 1,220 s; the steps of release 1.8 took
605 s of it, run two at a time. Release run 38 measured 10.6 minutes for the 21 steps before.

Clean checkout
--------------

The run took 110.1 minutes and ended with 115 passed, 0 failed. It rebuilt the nine releases from
RTL, ECOs included, with their views (19.7 minutes), and signed off their nine configurations,
three at a time (66.7 minutes):

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - configuration
     - verdict
     - planted faults
   * - ``attn_engine``
     - SIGNOFF PASS, 29 checks
     - 9 of 9
   * - ``attn_engine_irq_error``
     - SIGNOFF PASS, 30 checks
     - 9 of 9
   * - ``attn_engine_leakage``
     - SIGNOFF PASS, 30 checks
     - 9 of 9
   * - ``attn_engine_1200mhz``
     - SIGNOFF PASS, 29 checks
     - 10 of 10
   * - ``attn_engine_spares``
     - SIGNOFF PASS, 29 checks
     - 13 of 13
   * - ``attn_engine_error_status``
     - SIGNOFF PASS, 30 checks
     - 14 of 14
   * - ``attn_engine_tall``
     - SIGNOFF PASS, 29 checks
     - 15 of 15
   * - ``attn_engine_compact``
     - SIGNOFF PASS, 29 checks
     - 16 of 16
   * - ``attn_engine_low_power``
     - SIGNOFF PASS, 29 checks
     - 18 of 18

The record was written for every configuration and left ``runs/signoff.csv`` as committed, so no
figure moved. Releases 1.0 to 1.7 rebuilt byte for byte against their sums (62 files), and release
1.8's final DEF, netlist, synthesized netlist, LEF and SS Liberty equal those of the working build
of runs 41 and 43. The own checks passed on the nine layouts, release 1.5's ECO run with its change
switched off failed sign-off as it must, the mutant checks of releases 1.1, 1.4, 1.5 and 1.8 and
their planted faults passed, the proof of release 1.8 against release 1.5 passed with both planted
faults caught, the two bank enable mutants failed the proof of the macro gates, and the power
breakdowns of releases 1.7 and 1.8 reconciled with sign-off's figures, 71.90 and 48.27 mW, with the
standard cells 26.6% lower and the breakdown's four planted faults caught.

Release 1.8's outputs then joined the release sums: ``runs/release_sums.txt`` holds 70 files, and
``make check-release-sums`` passes on the clean build and on the working build.

Release run
-----------

::

    signoff run signoff/attn_engine_low_power.toml --release --out build/signoff_release_low_power -j 8
    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       18 of 18 items passed, 44 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS attn_engine_low_power: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release run took 11.0 minutes at 8 threads, compared the 17 recorded figures and found nothing
pending; the pending list stays empty. Its figures equal run 43's: 48.274 mW on the workload,
setup +12.5 ps and hold +12.6 ps, 523 cycles a row.
