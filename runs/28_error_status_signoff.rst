Run 28: sign-off of release 1.5 on the working build
====================================================

Stage reached: ``make status-signoff-full`` at 4 threads on the working build: release 1.5's views
(``make status-views``) and the whole sign-off of ``signoff/attn_engine_error_status.toml`` on
run 26's layout. Before it, ``make status-signoff-ci`` (lock, design, bench, coverage, mutants on
the patched RTL), ``make status-mutants`` and ``make status-mutants-fault`` ran.

Two earlier sign-off runs with ``--only`` on the first ECO version failed their design check on
13 bench runs (sign-off takes at most twelve) and their goals on three cells added (run 26). The
irq_status run then took in release 1.1's error interrupt sequence, and the ECO stage was written
anew without constant-1 inputs.

Result
------

::

    PASS  frozen       3 of 3 items passed, 79 s
    PASS  design       14 of 14 items passed, 83 s
    PASS  slack        36 of 36 items passed, 236 s
    PASS  routing      6 of 6 items passed, 674 s
    PASS  equiv        6 of 6 items passed, 759 s
    PASS  power        4 of 4 items passed, 813 s
    PASS  bench        16 of 16 items passed, 815 s
    PASS  ir           2 of 2 items passed, 923 s
    PASS  coverage     3 of 3 items passed, 994 s
    PASS  gatesim      24 of 24 items passed, 1263 s
    PASS  rtl          7 of 7 items passed, 1316 s
    PASS  drc          3 of 3 items passed, 1390 s
    PASS  mutants      2 of 2 items passed, 1616 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  faults       14 of 14 items passed, 25 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for attn_engine_error_status: run once with --record, and commit it
    SIGNOFF FAIL attn_engine_error_status (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

Every check of the design passed; the record failed because release 1.5 had no rows in
``runs/signoff.csv`` yet, which release run 29 writes with ``--record``. The bench passed every
run on the RTL, and gatesim passed all twelve runs, irq_status with its held read case among
them, on the synthesized netlist and on the ECO netlist, each from three random starts and from
all ones.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.4 (run 22)
     - release 1.5
   * - setup at SS, func
     - +10.5 ps, s_axis_tvalid
     - +10.1 ps, m_axis_tready to the cycle count
   * - the end-of-job path (m_axis_tready to u_job_ctrl.cycles[20])
     - +10.6 ps
     - +10.1 ps
   * - hold at SS and FF, func
     - +31.9, +13.2 ps
     - +31.9, +13.2 ps
   * - setup at SS, shift
     - +4,668 ps
     - +4,668 ps
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 52 (at least 51)
   * - power on the workload at TT
     - 72.0934 mW
     - 72.0937 mW
   * - IR drop, VDD and VSS
     - 0.48%, 0.46%
     - 0.48%, 0.46%
   * - row cycles, lanes
     - 523, 16
     - 523, 16
   * - coverage, lines and branches
     - 98.6%, 98.2%
     - 98.6%, 98.2%
   * - mutants, all and control
     - 90%, 85%
     - 90%, 85%

The end-of-job path lost 0.5 ps. The ECO touched no core_clk net and only wiring changed, so the
loss is taken to come from coupling to the new wires; the path's nets were not compared one by
one. The nets rerouted read 52, the 51
that the stage touched and net277, which the router gave a short M2 patch. The faults check ran
all fourteen planted faults, the new ``spares_unlisted`` and ``revision_bit_back`` among them,
and each failed its check with the check's own message. The six surviving mutants of the locked
bench are release 1.4's.
