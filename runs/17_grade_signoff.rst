Run 17: sign-off of the 1.2 GHz grade on the working build
==========================================================

Stage reached: ``make NUM_CORES=8 grade-signoff-full`` on the working build of runs 15 and 16, at
commit c0a8c3d's scripts and settings, which ran ``signoff run signoff/attn_engine_1200mhz.toml``
with four jobs (``build/grade/1200mhz/flow/logs/signoff_full.log``). The run took about 28 minutes.
Verdict::

    SIGNOFF FAIL attn_engine_1200mhz (not signed off): 29 passed; failed: record;
        not applicable: frozen, antenna, rebuilt, levels

Every check passed except ``record``, since runs/signoff.csv had no row for the grade yet; the
clean-checkout run with ``--record`` (run 18) writes it. The faults were judged, 10 of 10 caught,
the pin comparison's new fault among them.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure, sign-off
     - release 1.2 (run 13)
     - release 1.3 (this run)
   * - clocks
     - 0.943 ns, 1.886 ns
     - 0.833 ns, 1.666 ns
   * - setup slack, func at SS (ps)
     - +15.0
     - +14.7, u_output_stage.c_product[40]
   * - hold slack, func and shift at SS / FF (ps)
     - +20.2 / +12.6
     - +32.9 / +13.3, at FF k_ram1.u_macro/wd_in[7]
   * - setup slack, func at FF; shift at SS (ps)
     - +233.8; +4,623
     - +181.8; +4,686
   * - worst setup from m_axis_tready, func at SS (ps)
     -
     - +35.6 at u_job_ctrl.rows_out[4]; s_axis_tready's worst path +29.4, from a register
   * - power on the workload at TT (mW)
     - 63.043
     - 71.704
   * - of it leakage, SRAMs included; combinational cells; macros (mW)
     - 1.0514; 5.091; -
     - 1.0513; 6.044; 51.93
   * - static IR drop, VDD / VSS
     - 0.42%
     - 0.48% / 0.47%
   * - cycles a row at 16 lanes, coverage, mutants
     - 523; 98.6%, 98.2%; 90%, 85%
     - 523; 98.6%, 98.2%; 90%, 85%
   * - cells in sign-off's synthesis count; cell area (um2)
     - -
     - 42,774; 6,953.4

Sign-off's port skew at SS: the port registers of core_clk stand within 15.9 ps of their mean
arrival of 210.3 ps, and those of cfg_clk within 0.8 ps of 88.5 ps. DRC ran on 62 of the die's
308 windows and passed; 52,140 markers lie in 14 rules that stock blocks break too, which it
does not judge; LVS traced the GDS's metal to the cells'
pins (the kit has no LVS deck); the comparison of the final netlist with the RTL passed, with 688
of 24,796 compare points resting on 20,000 random cycles rather than a proof, as for release 1.0.

Six mutants survive, within the bars: numbers 8, 17 and 28 of the full draw (a reset condition in
the score writer, the softmax clock enable held on by job_start, one bit of the exp2 mantissa
mask) and 93, 104 and 107 of the control draw (the score array's acc_done set to 0 in place of 1, the score
writer's advance, a reset condition in the value array). They were not compared with the
survivors of release 1.1's draw.

Rows per microsecond on the workload: 1,200.5 / 523 = 2.295 at 0.833 ns, against 1,060.4 / 523
= 2.028 for release 1.2 at 0.943 ns.
