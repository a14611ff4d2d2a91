Run 30: release 1.6, the tall floorplan at synthesis, placement and global route
================================================================================

Stage reached: ``make tall-place`` at 8 threads, then the clock tree and ``make tall-route`` on
the first floorplan of the tall outline, with release 1.5's patched RTL, the grade's constraints
and release 1.4's and release 1.6's settings (``build/derivative/tall/flow/logs``). The floorplan
was judged at placement and global route before the rest of the flow ran (run 31).

Unit areas against the strips
-----------------------------

Synthesis gives 42,849 cells, 7,943 of them registers, and 5,974 um2 of standard cells, the same
netlist that release 1.5's equivalence uses. Registers keep their unit's name after synthesis and
logic cells do not, so ``scripts/unit_areas.py`` counts each logic cell with the unit whose
registers its output reaches first. The areas are summed by the floorplan area that the plan
gives each unit, and set against the room that the spare stage measures for that area (halos
taken off)::

    area          cells um2   room um2   share
    west strip       2242.9     3523.0   63.7%
    east strip       2146.5     3523.0   60.9%
    south band       1118.8     2822.0   39.6%
    bank channel      464.2     1668.0   27.8%
    K channel           0.3     1667.0    0.0%
    V channel           0.3     1667.0    0.0%

The largest units are the value array (1,251 um2), the score array (1,161), the softmax (872),
the output FIFO (582), the query buffer (469), the slot table (457) and the score writer (396).
The K and V read registers belong to the arrays' modules, so the two channels are empty by this
count and take array logic at placement. Scan flops, port buffers, the tree, repair and the
spares add about a fifth to the cell area by the end of the flow (run 21), which leaves the
strips at about 75% of their room if nothing spilled into the channels beside them, and the K
and V channels and the horizontal channel sit next to both strips. The strips were taken as big
enough, and placement was left free of regions.

Floorplan
---------

The macro stage (``derivative/tall/macros.tcl``) placed the K group in the north-west corner, the
V group in the north-east corner and the score banks centred below them, each macro moved down
onto the M4 track grid::

    k_ram0   MY       2.160  124.128   18.880  208.128
    k_ram1   R0      40.880  124.128   57.600  208.128
    s_bank0  R180    38.835   67.224   55.555  109.224
    s_bank1  MY      38.835   25.152   55.555   67.152
    s_bank2  MX      77.555   67.224   94.275  109.224
    s_bank3  R0      77.555   25.152   94.275   67.152
    v_ram0   MY      75.510  124.128   92.230  208.128
    v_ram1   R0     114.230  124.128  130.950  208.128

The bank group's bottom lies 22.99 um above the core's south edge, and the horizontal channel
between it and the north row is 14.90 um. The pin stage (``derivative/tall/pins.tcl``) put each
stream at the south end of its side edge, handshake pins lowest::

    pins: 133 on the west  edge, M4, from 2.508 to 15.180 um
    pins:  67 on the east  edge, M4, from 2.508 to 8.844 um
    pins:   4 on the south edge, M5, from 66.444 to 66.732 um
    pins: 107 on the south edge, M5, from 53.148 to 63.324 um
    pins:  17 on the south edge, M5, from 69.756 to 71.292 um

The spare stage (``derivative/tall/spare_cells.tcl``) found its eight areas and gave each the
fewest columns and rows within 17 um, 65 clusters in all against the plan's estimate of about 66::

    spare area south_band        2.160    2.160  130.950   24.072: 11 by 1, reach 16.81 um
    spare area west_strip        2.160   24.072   37.755  123.048: 2 by 7, reach 15.97 um
    spare area east_strip       95.355   24.072  130.950  123.048: 2 by 7, reach 15.97 um
    spare area horizontal       37.755  110.304   95.355  123.048: 3 by 1, reach 15.97 um
    spare area bank_channel1    56.635   25.152   76.475  109.224: 1 by 6, reach 16.93 um
    spare area north_gap1       19.960  124.128   39.800  208.170: 1 by 6, reach 16.92 um
    spare area north_gap2       58.680  124.128   74.430  208.170: 1 by 5, reach 16.28 um
    spare area north_gap3       93.310  124.128  113.150  208.170: 1 by 6, reach 16.92 um

(north_gap1 is the K channel, north_gap2 the gap between the groups and north_gap3 the V
channel.) The floorplan check passed at the floorplan and on the placed design with the
derivative's macro table and pin regions (5 and 14 checks). The power grid stage warned 55 times
that it removed the M2 to M5 vias of one VSS strap at x = 74.406 um, which lies across the end of
the rows that v_ram0's halo cuts; the grid check found every shape of both supplies connected.

Placement and global route
--------------------------

After repair and detailed placement the worst setup slack at SS with ideal clocks is +28.83 ps
and the worst hold slack +20.54 ps, at 58% utilization (release 1.4: +19.1 and +18.7 ps). By unit
(``make tall-unit-slack``)::

    u_output_stage    34   +28.83  b_low[31] from a_recip[1]
    u_score_array     82   +35.81  s3_prod[15][15] from s2_query[1]
    u_softmax         86   +38.06  exp2 scaled[30] from delta[0] (lane 0)
    u_score_writer    30   +39.76  b_high[20] from score_scale[10]
    u_value_array     72   +42.76  s3_prod[8][15] from s2_prob[0]
    u_stream_in      130   +54.78  s_axis_tready from m_axis_tready
    u_job_ctrl        48   +61.71  rows_out[15] from m_axis_tready

Every unit's worst slack is above release 1.4's at the same stage. The slowest paths are the
output stage's rounding, the arrays' product stages and the softmax's exp2, deep logic as in
release 1.4; the paths that cross a bank column were not traced one by one. The end-of-job path
from m_axis_tready to s_axis_tready has +54.8 ps (release 1.4: +29.3 ps).

Global routing overflowed 476 tracks on 383 gcell edges in its first routes (release 1.4: 648 on
459) and ended with none. Its tightest area, (84.4, 202.9) um over the top of v_ram0, is filled to
105% of what detailed routing can take, on 0.0% of the die. M7 carries 9.73% of its tracks
(release 1.4: 6.41%), since the block is now taller than it is wide and M7 runs north to south.
Detailed routing ended with no violation, and the routed and extracted layout had +1.47 ps of
setup at SS before post-route repair.

The placement picture shows the logic where its connections pull it: the arrays and their read
registers fill the strips and the K channel, the slot table and the arbiter the bank channel,
and most of the south band and the V channel hold only spares and a few cells. Since the first
floorplan met timing with no overflow and with more slack than release 1.4 in every unit, the
plan's alternative (the bank group beside the K group, V below it) was not tried, and no
placement region was added.

Not checked here: the layout's sign-off (run 32).
