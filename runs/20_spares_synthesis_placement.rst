Run 20: release 1.4, synthesis and placement with spares
========================================================

Stage reached: ``make spares-place`` and ``make spares-unit-slack`` at 8 threads, on release
1.1's RTL with release 1.4's patch, the grade's constraints (core_clk 0.833 ns, cfg_clk 1.666
ns), the grade's settings and release 1.4's (``build/grade/spares/flow/logs``). ``make
spares-ci-flow`` then ran the constraint checks, the equivalence of the placed netlist with the
RTL, sign-off's early check and the floorplan check on it.

Synthesis
---------

Synthesis gives 42,550 cells, 7,943 of them registers, and 14,216.9 um2 with the macros, against
the grade's 42,782 cells and 14,227.8 um2 (run 14). The sixteen tie cells of the revision stay,
each with its own net: the eight that give revision 2 drive gates of the ID read, and the other
eight drive nothing. Synthesis' own estimate of the layout reads the clock met with 13 ps to spare.

Spare cells
-----------

The spare cell stage (``flow/spare_cells.tcl``) found the logic band below the macros (2.160 to
208.224 um by 2.160 to 45.768 um) and five gaps between macro columns, and placed 66 clusters::

    spare areas: band 2.160 2.160 208.224 45.768, 5 channels
    spare clusters: 66, band 12 by 3
    revision pairs: u_regs.u_revision.u_high_0 to u_regs.u_revision.u_low_7 at 60.642 5.940
    spare cells: 924 in 66 clusters

A first try of the stage stopped at cluster 42, the first in the gap between the K and score
groups: the rows there are cut by the macros into several pieces at one height, and the search
for the row above took the first piece at that height, in another gap. The search now also asks
for the piece that holds the cluster's x.

At stitching, the spare flip-flops took the clock of most of their nine nearest registers: 2 of
the 132 are on cfg_clk (cluster 03, over the register block) and 130 on core_clk. The eight
chains hold 1,009 or 1,010 flip-flops each (8,075 with the spares), a spread of 0.1%, and three
lockup latches. In the first placement two chains began on a spare flip-flop, and the port buffer
of their scan input could not be placed::

    [WARNING RSZ-0085] Input scan_in[0] can't be buffered due to dont-touch fanout SI
    [WARNING RSZ-0085] Input scan_in[4] can't be buffered due to dont-touch fanout SI

Sign-off asks for a buffer at every port that switches, so the stitch now starts each chain on a
working register of the chain's first clock. The warning is gone from the second placement.

Placement
---------

Utilization is 54% at the floorplan and 58% after detailed placement (15,388 um2 of cells and
macros, against the grade's 15,274 um2). After repair and detailed placement the worst setup
slack at SS with ideal clocks is +19.1 ps, and the worst hold slack +18.7 ps (the grade's were
+21.5 and +17.4 ps).

Worst setup slack at SS by unit on the placed design, from ``make spares-unit-slack``::

    unit              endpoints under 100 ps   worst (ps)   endpoint
    u_score_array        128                     +19.07     acc[10][21] from s3_first
    u_softmax             93                     +20.22     exp2 scaled[30] from delta[0] (lane 0)
    u_stream_in           20                     +29.29     s_axis_tready from m_axis_tready
    u_output_stage        33                     +32.10     b_high[28] from a_recip[11]
    u_value_array        143                     +32.22     s3_prod[4][16] from s2_prob[2]
    u_score_writer        37                     +35.66     b_high[15] from job_ctrl score_scale[8]
    u_job_ctrl            53                     +61.92     cycle_count[31] from cycle_count[0]
    u_out_fifo             1                     +97.48     rd_ptr[1] from m_axis_tready

Every unit meets the period with ideal clocks, so the spares take no RTL change. The end-of-job
path to s_axis_tready keeps +29.3 ps placed, against +43.0 ps in the grade.

Checks on the placed design
---------------------------

::

    func: constraints read clean, every endpoint timed, s_axis_tready registered
    shift: constraints read clean, every endpoint timed, s_axis_tready registered
    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
    SIGNOFF PARTIAL attn_engine_spares (not signed off): 5 passed
    check_floorplan: PASS (15 checks on the placed design)

The early check judged the taps of all 45,285 cells that lie on a row, and the constraints with
33,954 timed endpoints.
