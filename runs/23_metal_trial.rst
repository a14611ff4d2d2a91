Run 23: the metal-only trial on release 1.4, and its no-change case
===================================================================

Stage reached: ``make spares-trial``, ``make spares-trial-checks`` and ``make
spares-trial-signoff`` at 4 threads on a copy of release 1.4's final database (run 21), then the
same three targets with ``TRIAL_NAME=trial_unchanged``, whose script run changes nothing. The
trial is recorded and not released; its outputs are in ``build/grade/spares/trial`` and
``build/grade/spares/trial_unchanged``.

The change
----------

``flow/metal_trial.tcl`` made two changes and touched six nets::

    revision bit 0: _44281_/A2 moved to u_regs.u_revision.u_high_0
    spare cluster 03, 6.3 um from the revision pairs
    cfg_clk net _00087_, load _44335_/A, 464.3 ps of setup slack, 0.9 um from the inverters
    trial: 6 nets to route again: _00087_ _09695_ _43162_ spare_03_low trial_inverter_1 trial_inverter_2

Bit 0 of ID had one load, which moved from its TIELO's net to its TIEHI's. The cluster over the
register block (03, whose flip-flops are on cfg_clk) gave inv_0 and inv_lvt, which now stand in
series between u_regs.row_count[6] and one of its loads, on the way to u_regs.s_axil_rdata[6]
and u_job_ctrl.rows_in[6]. Each touched net lost its wire before the incremental global route
and the detailed route, which ended with 0 violations and no antenna violation. The inverters add
33 ps to the path (20.4 and 12.6 ps at SS). The paths through them keep 445 ps of setup slack at
SS to u_job_ctrl.rows_in[6], timed at one core period, and 1,273 ps to s_axil_rdata[6]; the
design's worst setup and hold at SS stay +10.03 and +31.59 ps.

The first version of the trial script printed the design's worst setup on the placement's wire
estimate (-68.7 ps), which says nothing of the routed layout; the script now extracts the routed
layout before it reports timing.

Sign-off of the trial
---------------------

The trial's configuration (``signoff/attn_engine_spares_trial.toml``) holds the frozen check on
release 1.4's final DEF with base layers, pins and outline kept, goals of 0 cells added, removed,
moved or resized and at least two nets rerouted, and the RTL of release 1.4 with revision 3
(``grade/spares/trial/revision3.patch``), synthesized for the equivalence check. Its first run
included the grade's locked limits as well::

    ERROR goals        5 of 10 items passed, 0 s
            error row_cycles_x_lanes: this run measured no figure bench_row_cycles; ...
            error die_width_um: this run measured no figure die_width_um; ...

The locked limits' goals need the testbench's throughput figures, and the locked testbench checks
ID against revision 2 in every run, the workload included (``read of 000: 41544e03, expected
41544e02``), so no run of it can pass on revision 3. The trial's configuration therefore states
the kit, size and routing layers of the locked file itself and leaves out its goals and timing;
the trial judges the metal-only mechanism alone. The second run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  frozen       3 of 3 items passed, 111 s
    PASS  design       14 of 14 items passed, 114 s
    PASS  lvs          7 of 7 items passed, 182 s
    PASS  routing      6 of 6 items passed, 248 s
    PASS  equiv        6 of 6 items passed, 282 s
    PASS  rtl          7 of 7 items passed, 547 s
    PASS  drc          3 of 3 items passed, 746 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PARTIAL attn_engine_spares_trial (not signed off): 11 passed; not run: bench, ...

The frozen check found 0 changes in base layers, pins and outline, and the goals read 0 cells
added, removed, moved and resized and 6 nets rerouted. The verdict is PARTIAL because the
configuration is run with ``--only``: bench, timing, power and the other checks of a release are
not run on the trial.

::

    revision read from the ties: 3, expected 3
    check_revision: PASS (revision 3 from eight pairs)
    check_m7_reservation: PASS

The no-change case
------------------

The same script with ``TRIAL_CHANGES=0`` wrote a layout equal to release 1.4's::

    FAIL  equiv        5 of 6 items passed, 435 s
            fail registers: 1 of 8032 registers' next states differ from the synthesised netlist:
            u_regs.s_axil_rdata[0]
    FAIL  rtl          5 of 6 items passed, 631 s
            fail registers: 1 of 8034 registers' next states differ from the RTL: u_regs.s_axil_rdata[0]
    FAIL  goals        4 of 5 items passed, 0 s
            fail nets_rerouted: 0 (at least 2)
    SIGNOFF FAIL attn_engine_spares_trial (not signed off): 8 passed; failed: equiv, rtl, goals

    revision read from the ties: 2, expected 3
    check_revision: FAIL (1 faults, the first: the ties give revision 2, not 3)

Frozen, routing, LVS and DRC pass on it, as the review of the plan (S1) showed they would; the
equivalence, the rerouted-net goal and the revision check are what catch a trial that changed
nothing.

Not tried: a change that takes a spare flip-flop, a NAND2, NOR2, AOI22, OAI22, XOR2 or buffer, or
a core_clk path; the list of used spares stays empty, since the trial is not released.
