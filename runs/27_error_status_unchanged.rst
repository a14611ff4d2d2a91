Run 27: release 1.5's ECO with the change switched off
======================================================

Stage reached: ``make STATUS_ECO=eco_unchanged status-eco`` (the ECO stage with
``ECO_CHANGES=0``), ``make STATUS_ECO=eco_unchanged status-equivalence`` and ``make
status-unchanged-signoff`` at 4 threads, on the same copy of release 1.4's final database as run
26. The outputs are in ``build/eco/error_status/eco_unchanged``.

The stage found the same register, cell, load condition, ERROR and address nets and printed the
same equation as in run 26, then changed nothing::

    no change made
    eco: 0 nets to route again

Its timing sessions give release 1.4's figures (setup +6.2 ps at SS, hold +31.6 ps at SS and
+14.5 ps at FF on the stage's extraction, and +173.1 ps on the s_axil_araddr to s_axil_rdata[1]
paths), which run 26 uses as the before column.

The project's own equivalence proof fails, as it must::

    Verdict: NOT-EQUIVALENT (exit 1)

Sign-off, with release 1.5's configuration and ``-D eco=eco_unchanged``, on the checks that a
metal-only change decides (lock, design, structure, frozen, equiv, rtl, routing, LVS, DRC)::

    ERROR frozen       0 of 1 items passed, 5 s
            error run: frozen.start is the final layout itself
    FAIL  equiv        5 of 6 items passed, 349 s
            fail registers: 2 of 8032 registers' next states differ from the synthesised netlist: u_regs.s_axil_rdata[0], u_regs.s_axil_rdata[1]
    FAIL  rtl          5 of 6 items passed, 465 s
            fail registers: 2 of 8034 registers' next states differ from the RTL: u_regs.s_axil_rdata[0], u_regs.s_axil_rdata[1]
    SIGNOFF FAIL attn_engine_error_status (not signed off): 6 passed; failed: equiv, rtl, frozen; ...

Bit 0 of the read data differs through the revision, bit 1 through the missing term. The goals
are left out of this run, since the locked goals need the testbench's figures, which a run
without the bench does not measure (a first run with them read ``this run measured no figure
bench_row_cycles``). That first run also failed the design check on 13 bench runs, which led to
the irq_status run taking in release 1.1's error interrupt sequence (run 26's configuration has
12 runs). The revision check, run by hand on this layout with revision 3 expected, fails::

    check_revision: FAIL (1 faults, the first: the ties give revision 2, not 3)

``make signoff`` runs this
sign-off as ``status-unchanged-signoff``, which passes only when sign-off fails the layout.
