Run 34: release 1.7, the first compact floorplan from synthesis to a first sign-off
===================================================================================

Stage reached: ``make compact-floorplan``, ``compact-place``, the route and ``compact-gds`` at 8
threads, then ``make compact-signoff-full`` at 4, on the first floorplan of the compact outline,
with release 1.5's patched RTL, the grade's constraints and release 1.4's and release 1.7's
settings (``build/derivative/compact/flow/logs``, kept beside the build as the logs of run 34).
Release 1.7's settings then held one placement region, the stream input's register, and release
1.4's post-route hold aim of 15 ps. The layout was judged at placement and global route before the
rest of the flow ran. Its sign-off failed on two items, and run 35 is the layout with both fixes.

Synthesis, shared with release 1.6
----------------------------------

``make compact-synth`` copies release 1.6's netlist and stages folder once the patched RTL, the
constraints and the settings that synthesis reads (``DESIGN_NAME``, ``ASAP7_USE_VT``,
``DONT_USE_CELLS``, ``LIB_DIR``, ``MACRO_CELLS``, printed by ``scripts/settings_values.tcl`` over
each level's settings files) are equal. To show that the copy is what synthesis gives, release
1.7's own synthesis was run once into ``build/derivative/compact/synth_check`` with its own design
description and settings: its netlist and stages folder equal release 1.6's byte for byte
(``cmp`` and ``diff -r``). The netlist has 42,841 cells in 5,973.8 um2.

Unit areas against the columns
------------------------------

``make compact-unit-areas`` counts each logic cell with the unit whose registers its output reaches
first (``scripts/unit_areas.py --plan compact``) and sums the units by the plan's column: a group's
channel (19.84 by 84.08 um inside the halos), the band below it out to the middle of each gap
(29.592 um of rows) and half of each gap's rows::

    area            cells um2  room um2   share
    west column        2243.2    3708.0   60.5%
    east column        2229.3    3708.0   60.1%
    centre column      1500.5    4109.0   36.5%

The west column takes the score array (1,161 um2), the query buffer (469), the score writer (396)
and the stream input (217); the east column the value array (1,251), the output FIFO (582), the
output stage (313) and the reciprocal (83); the centre the softmax (872), the slot table (457), the
job control (77), the register block (66) and the row sequencer (20). Scan flops, port buffers, the
tree, repair and the spares added about a fifth in release 1.6 (run 32), which puts the side
columns at about 73% of their room and the centre at about 44%. The K and V read registers belong
to the arrays' modules, so the channels fill with array logic at placement. The columns were taken
as big enough, and placement was left free of regions but the stream input's register (design
review C6).

Floorplan
---------

The floorplan stage gives a core of 183.6 by 114.75 um (425 rows) in a die of 187.92 by 119.07 um,
and nine reserved M7 stripes of 6.960 um at a pitch of 20.880 um. Release 1.4's macro stage
(``flow/macros.tcl``) placed the north row with its gaps of 8.64 um, each macro moved down onto the
M4 track grid::

    k_ram0   MY       2.160   32.880   18.880  116.880
    k_ram1   R0      40.880   32.880   57.600  116.880
    s_bank0  R180    66.240   74.904   82.960  116.904
    s_bank1  MY      66.240   32.832   82.960   74.832
    s_bank2  MX     104.960   74.904  121.680  116.904
    s_bank3  R0     104.960   32.832  121.680   74.832
    v_ram0   MY     130.320   32.880  147.040  116.880
    v_ram1   R0     169.040   32.880  185.760  116.880

The band below the row is 30.67 um of core, 29.592 um of rows below the halos. Release 1.4's pin
stage placed the 328 signal pins from ``derivative/compact/pins.txt``, written by
``derivative/compact/pin_list.py`` from the grade's list: the input stream on the west edge at y
19.980 to 32.748 um, the output stream on the east edge at y 6.348 to 25.356 um, and on the south
edge AXI4-Lite and irq at x 28.044 to 87.948 um, the clocks and resets at 88.044 to 88.620 um and
scan at 100.044 to 159.948 um. Release 1.4's spare stage, with a pitch of 11.8 um, found the band
(2.160, 2.160) to (185.760, 31.752) um and five channels and gave 74 clusters, 16 by 3 in the band
and 6, 4, 6, 4 and 6 in the K channel, the two gaps, the bank channel and the V channel; at a pitch
of 11.84 um or more it gives 56 (15 by 2 in the band). The revision pairs stand from (49.410, 5.940)
um. The region stage put the stream input's 133 registers (``u_stream_in.beat_*`` and
``s_axis_tready``) in (2.160, 16.160) to (12.160, 31.752) um. The floorplan check passed at the
floorplan (5 checks, utilization 68.35% of the core against 68.4% within 2 points) and on the
placed design (14 checks).

Placement and global route
--------------------------

Global placement at release 1.4's density of 0.62 found a minimum feasible density of 0.58, and
the rows held 60.6% of their area after placement, where the tree and repair add about 3 points.
The utilization check holds the final row density to the placement's aim, so the derivative's aim
became 0.66 before the rest of the flow ran (the final layout of this run has 0.622). At 0.66,
after repair and detailed placement, the worst setup slack at SS on ideal clocks is +16.25 ps and
the worst hold +10.66 ps, at 73% of the core. By unit (``make compact-unit-slack``, placement)::

    u_softmax         104   +16.25  exp2 scaled[29] from delta[0] (lane 0)
    u_score_writer     42   +18.23  b_high[14] from score_scale[10]
    u_score_array     142   +23.46  s3_prod[6][15] from s2_query[1]
    u_value_array     111   +33.01  s3_prod[12][16] from s2_prob[2]
    u_output_stage     35   +39.47  b_low[29] from a_acc[18]
    u_out_fifo         16   +41.81  m_axis_tdata[40] from rd_ptr[0]
    u_stream_in         1   +47.88  s_axis_tready from m_axis_tready
    u_job_ctrl         43   +61.06  event_pulse[6] from m_axis_tready

The port buffer step fixed 309 buffers beside their pins, the farthest 16.26 um away.

The clock tree has 7,978 core_clk sinks with 259 to 269 ps of latency at SS. After the FF hold
session and the SS repair, setup was -3.07 ps on one endpoint, the end-of-job path into the
s_axis_tready register, and the rest above +4.4 ps. Global routing first left 502 tracks over on
207 gcell edges and ended with none on any layer: M2 11.8%, M3 19.2%, M4 23.3%, M5 9.2%, M6 16.4%
and M7 8.9% of their tracks. Detailed routing ended with no violation, and the routed and extracted
layout had +16.14 ps of setup at SS.

M6 is the only east-west layer over the macros (design review C5). ``make compact-congestion``
counts the global routes' guide boxes on M6 in each 0.57 um gcell against its 8.9 tracks and maps
the die in 4 um cells, north at the top, in tenths::

    116.0 00000000000000000000000000000000000000000000000
    104.0 00000001234444433333322233333332332232222200000
     84.0 00000233311111111111243344211111322333332300000
     64.0 00000234420000000010123232100010111122222100000
     36.0 00001233544333320000012342000000100002322200000
     28.0 24784432343333211111111110001110123323211100000
     20.0 00233543443233221211000011110333411323233335530
     12.0 01122111222343212222212331121122212333345555530
      0.0 00000000000001333321100000000000000111111111100
    M6 in macro row: mean 16.4%, peak gcell 135%
    M6 in band: mean 22.2%, peak gcell 168%

(nine of the map's 30 rows). Over the macros M6 is mostly at 10 to 40%, and at 40% in places over
the K group and the bank channel. The band is fuller, up to 70 to 80% beside the
west pins at y = 28 um, where the input stream's wires reach the input register's region. A guide
box counts once in each gcell it covers, and a net's boxes overlap at its bends, so the map
overstates and single gcells read over 100%; the router's own count found no overflow. The
congestion report file was not written, since global routing ended without congestion.

Post-route repair, recovery and first sign-off
----------------------------------------------

Post-route repair at FF added 915 hold buffers (from -17.45 ps) and the other three sessions 1 more;
it ended with +16.33 ps of setup at SS and +15.08 ps of hold at FF. The Vt recovery swapped 4,369
cells, took none back, and left +10.04 ps of setup at SS and +14.87 ps of hold at FF in the stage's
own timing. The final layout has 48,211 cells, 74.15% of the core and 0.622 of the rows, SLVT
1.67% and RVT 90.16%, 74 spare clusters with the farthest logic cell 14.34 um from one, and the M7
reservation check passes.

``make compact-signoff-full`` gave SIGNOFF FAIL with 28 checks passed: setup +9.2 ps at SS
(m_axis_tready to u_job_ctrl.rows_out[7]), hold +31.1 ps at SS and +9.9 ps at FF, 71.9 mW on the
workload, IR drop 0.53% and 0.52%, DRC, LVS and every goal clean. Two items failed:

- faults: 15 of 16 planted faults were caught, among them ``floorplan_utilization_54``, but the
  revision check failed without its fault. The register block's registers had moved 5 to 30 um
  east of the revision pairs, towards the job control, and the ID read gates of all eight pairs
  lay 17.4 to 21.1 um from their pairs, over the check's reach of 15 um. Release 1.6 met the same
  failure and held the register block in a box beside the pairs (run 31).
- record: runs/signoff.csv had no row for the level, as for every first sign-off.

The hold at FF of +9.9 ps, on s_axis_tdata[48] to u_stream_in.beat_data[48], misses the block's
own 10 ps. The flow's FF timing read the same path at +15.75 ps. Both capture at 138 ps, but the
input delay counts from the register that the constraints pick at the mean clock arrival, and
sign-off picked one at 120.5 ps where the flow's session had one at 126.3 ps. The stream inputs
are hold paths of one buffer and one gate now that their register stands beside the pins.

Decided: the register block gets the 12 by 8 um box centred on the revision pairs, and post-route
hold repair aims at 19 ps (release 1.4: 15), 4 ps for that pick above the grade's aim (run 35).
