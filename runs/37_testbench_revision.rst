Run 37: testbench revision
==========================

Stage reached: sign-off's function checks (lock, design, testbench, coverage, mutants) on the RTL
of release 1.0 and on the patched RTL of releases 1.1 and 1.5 with the revised testbench (``make
signoff-ci``, ``make eco-signoff-ci`` and ``make status-signoff-ci`` at 4 threads each, side by
side, in the working build at commit 28c3d80), the planted fault of the bench model's ZERO_ROWS
rule (``make eco-bench-fault``), and runs of the testbench in Verilator and in the four-state
simulator while the cases were written. No RTL, patch of the RTL or layout changed. Releases 1.3
and 1.4 run release 1.1's patched testbench, and releases 1.6 and 1.7 release 1.5's.

Where the time went
-------------------

Release run 36 timed release 1.5's twelve runs at 34.8 s together in sign-off's simulator, and
release 1.6's at 40.4 s, over the bench's 40 s. A profile of release 1.5's workload run spent 64%
of its time in the simulator's timing scheduler (resuming and queueing suspended processes) and
about 20% in evaluating triggers, and little in the engine's own logic::

    25.41%  VlTriggerScheduler::resume
    20.62%  Vbench___024root___timing_resume
    18.02%  VlTriggerScheduler::moveToResumeQueue
     4.30%  Vbench___024root___timing_ready
     1.90%  Vbench___024root___eval_triggers_vec__act__5   (one of 13 such functions)

The triggers came from the register master. Every call of ``reg_write_ok`` and ``reg_read_ok``
waited with ``wait (writes_finished >= ticket)`` on its own local ticket, and the simulator
inlines each call, so each call site became a trigger of its own that is evaluated at every time
step of the run, whether its call is active or not. Release 1.0's bench had 392 such call sites,
release 1.1's 628 and release 1.5's 1,236, which is why the time grew with each patch although
the cycle counts did not (release 1.5's workload: 34,765 cycles in 0.78 s on release 1.0's bench
and 2.67 s on release 1.5's). The callers now wait on two events that the master raises when a
write or a read finishes, so the bench has one trigger for each event whatever the number of
calls. Release 1.5's generated model went from 13,625 trigger references to 29.

Nothing else was shortened. The s_axis_tready probe (four extra time steps on a quarter of the
cycles), the fixed waits of ``check_quiet`` and ``one_row_held`` and the long random jobs stay as
they were, since the whole bench took about a second once the triggers were gone, and no wait,
case or check was cut.

.. list-table:: Sign-off's simulator, seconds a run (before: release run 36; after: the checks of this run, three configurations side by side)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - run
     - 1.0 before
     - 1.0 after
     - 1.1 before
     - 1.1 after
     - 1.5 before
     - 1.5 after
   * - workload
     - 1.408
     - 0.133
     - 1.595
     - 0.106
     - 2.667
     - 0.156
   * - random, seed 1
     - 0.902
     - 0.098
     - 1.828
     - 0.099
     - 3.318
     - 0.248
   * - random, seed 2
     - 0.960
     - 0.141
     - 1.356
     - 0.091
     - 3.215
     - 0.169
   * - errors
     - 0.540
     - 0.075
     - 0.985
     - 0.053
     - 1.913
     - 0.101
   * - resets
     - 1.625
     - 0.132
     - 2.182
     - 0.130
     - 5.034
     - 0.258
   * - reset_min
     - 0.769
     - 0.041
     - 0.646
     - 0.041
     - 1.471
     - 0.083
   * - extreme
     - 0.446
     - 0.045
     - 0.965
     - 0.044
     - 1.686
     - 0.115
   * - recovery
     - 0.459
     - 0.045
     - 0.775
     - 0.045
     - 1.649
     - 0.088
   * - vectors
     - 1.640
     - 0.249
     - 2.950
     - 0.247
     - 5.916
     - 0.382
   * - registers
     - 0.096
     - 0.010
     - 0.162
     - 0.009
     - 0.349
     - 0.017
   * - slots
     - 1.408
     - 0.151
     - 2.374
     - 0.147
     - 5.415
     - 0.207
   * - irq_error (1.1), irq_status (1.5)
     -
     -
     - 0.638
     - 0.092
     - 2.550
     - 0.181
   * - all runs (sign-off's figure)
     - 10.23
     - 1.01
     - 16.44
     - 1.10
     - 34.83
     - 1.12

The largest bench, release 1.5's, takes 1.12 s for its twelve runs with the new cases, against the
aim of about 30 s. No case moved between runs. Every run keeps its cycle count but two: the
registers run ends 2 cycles later (4,273 against 4,271) and the minimum-reset run 4 cycles earlier
(18,833 against 18,837) after the change of the callers' wait, since a caller that resumes on the
master's event now runs after the cfg edge's monitors rather than before them. Their checks are
the same. The irq_error run
grew from 15,323 to 41,523 cycles and the irq_status run from 26,279 to 52,427, with the cases
below.

New cases
---------

All are in release 1.1's testbench patch, so that release 1.5's patch, which runs release 1.1's
error interrupt sequence first in its irq_status run, carries them too. Each outcome is the one
that *Interface* gives, and the bench's model judges every register read and irq at every cfg
edge against it. All pass on releases 1.1 and 1.5 (bench log, irq_error run)::

    check: both resets at their minimum length with an ERROR bit set, both enables set and irq
      high, the core reset first seen at each of 10 cycles around a START (-2 to +7), either
      reset released first, from random parameters and ERROR bits (2 START write responses
      before the cfg reset): irq low from the edge at which the cfg logic enters reset, no job,
      no done, IRQ_ENABLE and ERROR cleared, a query beat, a read and an IRQ_ENABLE write in the
      first cycle after each reset, then a START and a STATUS read
    check: both resets at their minimum length with an ERROR bit set, both enables set and irq
      high, the core reset first seen at each of 8 cycles from a job's last beat, either reset
      released first: ...
    check: START written to take effect 1 to 4 core cycles after the last edge that samples
      core_rst_n low, a cfg reset inside the core reset having left ROW_COUNT at 0: START_BUSY at
      the first cycle, START_NO_TILE and ZERO_ROWS from the second
    check: core reset in a job with the error enable set, ... the stream drained by new tiles with
      TILE_COUNT polled and every poll compared (261 polls), ...
    check: TILE_COUNT and STATUS read at the core edge at which a tile's last beat leaves the
      input register return the count and valid bit from before it, and a cfg cycle later the
      new ones

In the START cases the cfg reset is first seen at the START write's edge (odd offsets) or at the
core reset's first edge and never before the write's (even offsets), so that the write always
takes effect and the core reset ends last from offset 5 on. In the done cases the cfg reset starts
6 cycles ahead of the core reset at even offsets, so that it ends first, and with it at odd ones.
Each case starts from random ROW_COUNT (0 one time in four) and SCORE_SCALE and one to three
random error causes. After both resets a query row is offered in the first cycle after the core
reset, and a read of ERROR with a write of IRQ_ENABLE.ERROR are issued in the first cycle after the
cfg reset, then a START and a read of STATUS once both have ended.

*Interface* gained three rules: the edge at which K valid, V valid and TILE_COUNT change and what
a read at that edge returns (section Tile state); both resets with the error enable set, and the
first START after a core reset (section Resets).

The bench model's ZERO_ROWS rule
--------------------------------

The model left START_BUSY and START_NO_TILE open for a START within four core cycles of a core
reset, but expected ZERO_ROWS clear. *Interface* gives the outcome: a START whose write takes
effect while CORE_RESET reads 0 is checked by the core at its next edge, out of reset, so after a
cfg reset has left ROW_COUNT at 0 it sets ZERO_ROWS. The model now leaves ZERO_ROWS open there
too when ROW_COUNT is 0, and the new START sequence above hits the case at 2 and 3 cycles after
the last low edge. ``make eco-bench-fault`` puts the old rule back into a copy of release 1.1's
patched testbench and runs it on release 1.1's RTL, where it fails as expected::

    eco-bench-fault: the old ZERO_ROWS rule fails release 1.1's RTL
    check failed at 31513.646 ns, core cycle 33419: read of 020: 00000014, expected 00000000 (mask fffffff3)
    check failed at 31592.858 ns, core cycle 33503: read of 020: 00000014, expected 00000000 (mask fffffff3)

The same sequence passes with the revised model.

Tile state at its changing edge
-------------------------------

The model counted a tile at the edge that completes it before a read accepted at that same edge
was judged, so it led the RTL by one edge, and release 1.1's drain polls of TILE_COUNT were not
compared. The model now keeps the core state from before each core edge and answers a read of
STATUS or TILE_COUNT at that edge from it, whichever monitor runs first. All 261 polls of the
drain are compared, and a targeted sequence reads TILE_COUNT at the completing edge of a K tile,
STATUS at that of a V tile, and TILE_COUNT a cfg cycle after another K tile. The bench counts such
reads at a changing edge: 4 in the irq_error run.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - sign-off's function checks
     - release 1.0
     - release 1.1
     - release 1.5
   * - lines, branches
     - 98.6%, 98.25%
     - 98.6%, 98.25%
     - 98.6%, 98.25%
   * - mutants caught, all, control
     - 90%, 85%
     - 90%, 85%
     - 90%, 85%
   * - survivors
     - 8, 17, 28, 93, 104, 107
     - the same six
     - the same six
   * - locked testbench (run 36)
     - 98.6%, 98.2%; 90%, 85%; six
     - the same
     - the same

The same six mutants survive. None of them can be shown at the ports, so no test was added for
them and the RTL stays as it is. The evidence below was gathered in a scratch copy outside the
project: a copy of the bench with a second engine beside dut, carrying the mutant, whose every
output port (m_axis_tdata while m_axis_tvalid is low included) was compared with dut's twice a
core cycle from the first reset on, over the eleven shared runs and eight seeds of an added stress
run (output ready from 1 to 100%, holds of up to 17,000 cycles, input pauses and 686 core resets
of 4 to 7 cycles in mid-job), from all-zero and all-one start states. Each mutant gave no port
difference in 17.7 million comparisons, while mutants that the bench catches gave 4.3 and 8.1
million. The copy and its stress run are not part of the project and are not rerun by make.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - mutant
     - why the ports cannot show it
   * - 8, 107
     - Lost resets of the score writer's b_valid and the value array's s2_valid. With core_rst_n
       sampled low at edges R1 to R4, the reset reaches the logic from R3, the register in front
       is cleared at R3 and the clock gates are held open, so the mutant register takes 0 at R4
       whatever the start state. Only a reset of one cycle would show it, below the specified
       minimum of four. Inner difference in the twin: 4 and 30 cycles, none at a port.
   * - 17
     - The softmax clock gate held open by job_start. Every register behind it with an enable or
       a reset changes only under a condition already inside the gate's enable, and the free
       running exp2 pipeline's result is used only seven gated edges after its word was loaded,
       inside an active row. The gate enable differed in 7.96 million cycles, no port did.
   * - 28
     - Bit 9 of lane 1's exp2 rounding mask inverted. All 65,536 score differences give the same
       probability; 255 mantissas would round differently, and no difference reaches them.
   * - 93, 104
     - The score array's acc_done not held, and the writer's product register loaded during a
       stall. Both need the writer to stall, which needs its head word refused four cycles in a
       row. On the unchanged RTL the writer was refused 17,472 cycles, all by value reads and
       never two in a row, never by the softmax write-back, and the score capture was held at
       most 16 cycles against at least 64 between captures. Output back-pressure only stalls the
       value array, which then reads less.

Weaknesses found
----------------

A profile of the bench found two places where its outcome depends on the order in which the
simulator runs processes at one cfg edge, both orders being legal and every run passing:
``axil_backpressure`` is set at the edge at which the block that drives s_axil_bready and
s_axil_rready reads it, and ``expect_irq_step`` waits on ``irq_samples``, which the cfg monitor
fills at that same edge. The fixed wait of 700 cycles for a held row's output FIFO to fill (390
cycles measured at 16 lanes) would be too short at 8 lanes, which the bench does not run. These
stay as they are and are listed here.

Not done
--------

Only releases 1.0, 1.1 and 1.5 ran sign-off's function checks in this run; releases 1.2, 1.3,
1.4, 1.6 and 1.7 run one of these benches on their own RTL, and the clean-checkout run that
follows (run 38) signs off all eight with the revised bench. The twin comparison ran release 1.0's
RTL; the modules that hold the six mutants are byte for byte the same in release 1.5's patched RTL.
