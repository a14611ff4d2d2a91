Run 36: release 1.7, release run
================================

Stage reached: ``.ci/run`` with an empty HOME on a clean clone of commit 88bcafc; ``make
NUM_CORES=8 signoff SIGNOFF_ARGS=--record`` from a clean checkout of the same commit, placed beside
the project so that sign-off compares the lock, with its build folder empty at the start; then
sign-off's release run of release 1.7's configuration on the same build at commit 7873540, whose
later commits change documents and run records only.

CI
--

``.ci/run`` passed 20 of 20 in 757 s, 12.6 minutes, on an otherwise idle machine (release 1.6's
CI: 12.8 minutes, run 33). Release 1.7 adds three steps: its RTL and testbench shown equal to
release 1.6's (1 s), sign-off's lock and design checks on its description (6 s), and its flow
through placement with the constraint checks, the equivalence of the placed netlist, sign-off's
early check and the floorplan check, which runs after release 1.6's in one step of 200 s
(``derivatives-ci-flow``), since it takes release 1.6's synthesized netlist. The bench is not run
again for either derivative (design review C11). The plan's estimate was about 16 minutes; the
derivatives' step ran beside release 1.5's sign-off checks (305 s) and the other slot's steps, so
the total barely moved.

make signoff
------------

The run took 108.0 minutes and ended with 93 passed, 0 failed. It rebuilt the eight releases from
RTL, ECOs included, with their views (18.2 minutes), and signed off their eight configurations
three at a time:

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - configuration
     - checks
     - planted faults caught
   * - attn_engine (1.0)
     - 29, SIGNOFF PASS
     - 9 of 9
   * - attn_engine_irq_error (1.1)
     - 30, SIGNOFF PASS
     - 9 of 9
   * - attn_engine_leakage (1.2)
     - 30, SIGNOFF PASS
     - 9 of 9
   * - attn_engine_1200mhz (1.3)
     - 29, SIGNOFF PASS
     - 10 of 10
   * - attn_engine_spares (1.4)
     - 29, SIGNOFF PASS
     - 13 of 13
   * - attn_engine_error_status (1.5)
     - 30, SIGNOFF PASS
     - 14 of 14
   * - attn_engine_tall (1.6)
     - 29, SIGNOFF PASS
     - 15 of 15
   * - attn_engine_compact (1.7)
     - 29, SIGNOFF PASS
     - 16 of 16

The own checks passed on the eight layouts. The released outputs of releases 1.0 to 1.6 equal their
sums::

    release_sums: PASS (55 files equal runs/release_sums.txt)

so the view rules, the floorplan and utilization checks' changes and release 1.7's files left
releases 1.0 to 1.6 as they were (design review C9). Release 1.5's ECO run with its change
switched off failed sign-off, as it must. Release 1.7's own targets passed: its RTL and testbench
equal release 1.6's, its clock tree report beside releases 1.4 and 1.6, and its end-of-job path::

    path length: m_axis_tready to u_stream_in.s_axis_tready$_DFF_P_/D, 187.1 um over 22 pins, slack 23.18 ps at SS

Release 1.7's synthesized netlist (release 1.6's, copied), placed and final DEF, final netlist, LEF
and Liberty at SS equal the working build's of run 35 byte for byte, and its recorded figures
equal run 35's (``runs/signoff.csv``): setup +6.2 ps at SS, hold +15.9 ps at FF, 71.90 mW, 523
cycles a row, 7,153 um2 of cells, 280,120 um of wire.

Release run of release 1.7
--------------------------

::

    signoff run signoff/attn_engine_compact.toml --release --out build/signoff_release_compact -j 8
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS attn_engine_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release run took 13.7 minutes at 8 threads, compared the recorded figures and found nothing
pending; the pending list stays empty.
