Run 38: the eight releases signed off with the revised testbench
=================================================================

Stage reached: ``make NUM_CORES=8 signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
28c3d80, placed beside the project so that sign-off compares the lock, with its build folder
empty at the start; and ``.ci/run`` with an empty HOME on a clean clone of commit c451097, whose
only change from 28c3d80 is run 37's record and documents. Later commits change run records and
documents only.

CI
--

``.ci/run`` passed 21 of 21 in 633 s, 10.6 minutes, while the clean-checkout run below used 8
threads beside it (run 36: 20 of 20 in 12.6 minutes on an otherwise idle machine). The new step,
``eco-bench-fault``, took 1 s. Sign-off's function checks took 149 s on release 1.0, 179 s on
release 1.1, 153 s on release 1.4 and 213 s on release 1.5, against 171, 213, 223 and 305 s in run
36; the bench check itself took 26 to 83 s of them and the mutant check 148 to 212 s.

make signoff
------------

The run took 93.8 minutes and ended with 94 passed, 0 failed (run 36: 93 of 93 in 108.0 minutes;
the one more is ``eco-bench-fault``). It rebuilt the eight releases from
RTL, ECOs included, with their views (16.5 minutes), and signed off their eight configurations
three at a time in 61.4 minutes:

.. list-table::
   :header-rows: 1
   :widths: 30 16 14 20 20

   * - configuration
     - checks
     - planted faults caught
     - bench runs, run 36 (s)
     - bench runs, run 38 (s)
   * - attn_engine (1.0)
     - 29, SIGNOFF PASS
     - 9 of 9
     - 10.23
     - 1.01
   * - attn_engine_irq_error (1.1)
     - 30, SIGNOFF PASS
     - 9 of 9
     - 16.44
     - 1.08
   * - attn_engine_leakage (1.2)
     - 30, SIGNOFF PASS
     - 9 of 9
     - 15.32
     - 1.11
   * - attn_engine_1200mhz (1.3)
     - 29, SIGNOFF PASS
     - 10 of 10
     - 15.24
     - 1.15
   * - attn_engine_spares (1.4)
     - 29, SIGNOFF PASS
     - 13 of 13
     - 14.48
     - 1.24
   * - attn_engine_error_status (1.5)
     - 30, SIGNOFF PASS
     - 14 of 14
     - 34.83
     - 1.15
   * - attn_engine_tall (1.6)
     - 29, SIGNOFF PASS
     - 15 of 15
     - 40.44
     - 1.13
   * - attn_engine_compact (1.7)
     - 29, SIGNOFF PASS
     - 16 of 16
     - 36.45
     - 1.24

The bench columns are sign-off's own figure, the sum of the runs' times in its simulator. The
longest single run is the vectors run, at 0.24 to 0.28 s. Sign-off ran the bench on the RTL and on
the synthesized and final netlists from three random starts and from all ones (gatesim, 810 to 1,036 s a
configuration), coverage and mutants on every configuration. Every configuration gave 98.6% of
lines and 98.2% of branches, and caught 90% of the sampled mutants and 85% of the control ones,
with the same six survivors (8, 17, 28, 93, 104 and 107), as the locked testbench did in run 36.
With ``--record`` the recorded figures (``runs/signoff.csv``) came out unchanged, since the
layouts, the workload run and its activity did not change.

Release 1.5's twelve runs in sign-off's simulator::

    workload 0.079   random 1 0.094   random 2 0.088   errors 0.052   resets 0.128
    reset_min 0.042  extreme 0.043    recovery 0.082   vectors 0.245  registers 0.017
    slots 0.169      irq_status 0.114 (52,427 cycles)

The own checks passed on the eight layouts, with the mutant checks of the changes of releases
1.1, 1.4 and 1.5 and their planted faults, and the bench model's old ZERO_ROWS rule failed release
1.1's RTL as it must (``eco-bench-fault``). The released outputs of releases 1.0 to 1.7 equal their
sums, release 1.7's for the first time::

    release_sums: PASS (62 files equal runs/release_sums.txt)

Release 1.5's ECO run with its change switched off failed sign-off, as it must.
