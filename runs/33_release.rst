Run 33: release 1.6, release run
================================

Stage reached: ``make NUM_CORES=8 signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
1bd1d49, placed beside the project so that sign-off compares the lock, with its build folder
empty at the start; then sign-off's release run of release 1.6's configuration on the same build
at commit 2aaeb15, whose later commits change documents and run records only; and CI (``.ci/run``
with an empty HOME on a clean clone of the head).

make signoff
------------

The run took 111.7 minutes and ended with 80 passed, 0 failed. It rebuilt the seven releases
from RTL, ECOs included, with their views, and signed off their seven configurations three at a
time:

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

The own checks passed on the seven layouts, the floorplan check with each level's macro table
and pin regions among them. The released outputs of releases 1.0 to 1.5 equal their sums::

    release_sums: PASS (47 files equal runs/release_sums.txt)

so the floorplan check's tables, the placement hook and the leakage stage's hook left releases
1.0 to 1.5 as they were. Release 1.5's ECO run with its change switched off failed sign-off, as
it must. Release 1.6's own targets passed: its RTL and testbench equal release 1.5's, its clock
tree report, and its end-of-job path::

    path length: m_axis_tready to u_stream_in.s_axis_tready$_DFF_P_/D, 221.7 um over 20 pins, slack 28.29 ps at SS

Release 1.6's synthesized netlist, placed and final DEF, final netlist, LEF and Liberty at SS
equal the working build's of run 32 byte for byte, and its recorded figures equal run 32's
(``runs/signoff.csv``): setup +14.2 ps at SS, hold +12.3 ps at FF, 72.73 mW, 523 cycles a row.
Its synthesized netlist is also release 1.5's, byte for byte.

Release run of release 1.6
--------------------------

::

    signoff run signoff/attn_engine_tall.toml --release --out build/signoff_release_tall -j 4
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS attn_engine_tall: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release run took 26.1 minutes, compared the recorded figures and found nothing pending.

CI
--

``.ci/run`` with an empty HOME on a clean clone of commit 99a847c passed 18 of 18 in 12.8 minutes
(13.2 to 13.8 minutes at releases 1.5's commits), on an otherwise idle machine. Release 1.6 adds
three steps: its RTL and testbench shown equal to release 1.5's (1 s), sign-off's lock and design
checks on its description (6 s) and its flow through placement with the constraint checks, the
equivalence of the placed netlist, sign-off's early check and the floorplan check (103 s), which
runs beside the other steps two at a time. Its bench is not run again, since its files are release
1.5's (design review T6).
