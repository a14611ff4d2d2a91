Run 14: the 1.2 GHz grade, first synthesis and placement at 0.833 ns
=====================================================================

Stage reached: ``make grade-place`` and ``make build/grade/1200mhz/flow/3_place_unit_slack.txt``
on release 1.1's RTL with the grade's constraints (core_clk 0.833 ns, cfg_clk 1.666 ns) and
settings, at 8 threads, first with release 1.0's pin placer and then with the pin list taken from
release 1.2's final DEF. The figures below come from the grade's logs
(``build/grade/1200mhz/flow/logs``) and from ``flow/unit_slack.tcl``, which times the placed
database at SS with ideal clocks and estimated wires in a session that loads the SS views alone.

Synthesis
---------

Synthesis at 0.833 ns with LVT, RVT and SLVT cells and the RVT XOR2, XNOR2 and HAxp5 cells
allowed gives 42,782 cells, 7,943 of them registers, and 14,227.8 um2 with the macros. With
ideal clocks and wires by fan-out, before any repair, the worst slack is -168.4 ps; its own
estimate of the layout reads the clock met with 29 ps to spare. Release 1.0's first synthesis at
0.943 ns had 42,297 cells (run 01).

Placement
---------

Utilization is 54% at the floorplan and 58% after detailed placement (15,274 um2 of cells and
macros, 6,726 um2 of standard cells). Before repair the placed design misses by 310 ps, almost
all of it on wires that the first repair buffers. After repair and detailed placement the worst
setup slack at SS with ideal clocks is +21.5 ps, and the worst hold slack +17.4 ps.

Worst setup slack at SS by unit, with the pin list (the placement that the later runs take)::

    unit              endpoints under 100 ps   worst (ps)   endpoint
    u_output_stage        28                     +21.54     b_low[29] from a_acc[22]
    u_score_array         95                     +22.56     s3_prod[9][15] from s2_k[72]
    u_value_array        119                     +32.55     s3_prod[0][16] from s2_prob[1]
    u_softmax             83                     +37.24     exp2 scaled[28] from delta[0] (lane 2)
    u_stream_in            9                     +43.02     s_axis_tready from m_axis_tready
    u_score_writer        65                     +50.33     b_low[26] from job_ctrl score_scale[3]
    u_reciprocal          13                     +53.83     remainder[1] from divisor[0]
    u_job_ctrl            45                     +62.81     rows_out[15] from m_axis_tready

With release 1.0's pin placer in place of the pin list the same netlist placed with +32.08 ps at
worst (softmax, exp2 y_zero), +37.90 ps in the score array's product stage, +40.87 ps in the
output stage, +48.05 ps at s_axis_tready from m_axis_tready and +65.47 ps at rows_out[15]. Those
pins differ from release 1.2's in 299 places, so that placement was not taken further.

Every unit meets the period on the placed design with ideal clocks, with at least 21 ps to
spare, so no path is held by logic depth at 0.833 ns, and the grade takes no RTL change of its
own.

The end-of-job path (G1)
------------------------

``flow/unit_slack.tcl`` lists every endpoint that m_axis_tready reaches (124) with its worst
setup slack. The five worst on the placed design::

    u_stream_in.s_axis_tready/D    +43.02
    u_job_ctrl.rows_out[15]/D      +62.81
    u_job_ctrl.rows_out[2]/D       +64.88
    u_job_ctrl.rows_out[4]/D       +66.92
    u_job_ctrl.rows_out[6]/D       +67.17

The path to s_axis_tready runs from the east pin (425 ps of input delay) through an input buffer
and ten gates, all SLVT at this stage (arrival 737.2 ps), from the output FIFO's pop through job_end and
busy_next to the TREADY register at the west pins. Placed, it meets with 43 ps at SS; run 15
gives its figure on the routed layout with the clock tree, after the Vt recovery.
