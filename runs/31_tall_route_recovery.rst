Run 31: release 1.6, clock trees, routing, repair and Vt recovery
=================================================================

Stage reached: ``make tall-final tall-gds`` and ``make tall-views`` at 8 threads on the floorplan
of run 30, with the stages and margins of release 1.4 (the tree at SS, hold at FF, setup and hold
at SS, routing, post-route repair FF, SS, FF and SS, and release 1.2's leakage stage), then the
project's own checks and a first sign-off (``make tall-signoff-full``). The flow ran to the end
five times; each change below was judged on the stage that it touches and then run through. The
figures are the stages' own, in ps, from ``build/derivative/tall/flow/logs``.

First pass: the Vt recovery stopped
-----------------------------------

Routing closed without overflow and detailed routing left no violation. Post-route repair ended
at +17.01 ps of setup at SS and +17.04 ps of hold at FF. The leakage stage then stopped in its
first check at FF::

    check.tcl, 8 session: min slack 10.41 at u_softmax.g_lane[0].u_exp2.c_corr[11]$_DFF_P_/SI
    is below its floor 13.00, with no swapped cell near the path

The path runs from scan_in[5] through its port buffer and two hold buffers. Two changes took
5.8 ps from it. The endpoint register had been swapped from LVT to RVT, which raised its hold
time from 7.46 to 10.03 ps, and the stage could not take that swap back: the timer names the
register with plain brackets and the stage's table holds the database name, which escapes them,
so the lookup missed every indexed register. The other 3.3 ps came from the input delay's
reference register, which the constraints pick at the mean clock arrival and which other swaps
moved from u_score_array.acc[4][2] to u_output_stage.a_acc[10].

The fix is a setting of the derivative's own, ``LEAKAGE_REVERT_INDEXED_NAMES``, which makes the
stage look a timer name up in the database's form, and a post-route hold aim of 17 ps at FF
(``ECO_REPAIR_HOLD_MARGIN``, 15 in release 1.4). The released levels do not set the first, so
their stages run as before: their final stages ran again on the changed stage script and the
release sums still held (47 files equal). Releases 1.2 to 1.4 may have taken back other
neighbours where an indexed register was the cause; their checks passed, so their results stand.
The second pass swapped 5,126 cells and ended at +10.06 ps at SS and +14.16 ps of hold at FF.

First sign-off: the register block far from its pins
----------------------------------------------------

Sign-off of that layout passed 28 checks, with setup +6.5 ps at SS and hold +15.8 ps at FF, and
failed only ``faults``: the revision check, which its planted fault needs to pass first, failed
on the clean layout::

    bit 0: its load _44643_ lies 109.0 um from the pair

Placement had pulled the register block's 109 registers to (4.8, 69.8) um on average, in the west
strip beside the job control, 110 um from its AXI4-Lite pins, where release 1.4 has them at
(64.4, 6.1) um. The ID read gates followed, and cfg_clk's insertion grew from 93 to 142 ps. The
derivative's spare stage now puts the register block's registers in a placement region beside
the revision pairs (``PLACEMENT_REGIONS``). Three boxes were tried at placement, with the
revision check run on the placed database:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - region of u_regs
     - farthest ID read gate
     - setup at placement (ps)
   * - none
     - 109.8 um
     - +28.8
   * - the read port pins' span and 10 um, 15 um tall
     - 23.7 um
     - +29.6
   * - 12 um wide and 12 um tall, centred on the pairs
     - 16.6 um
     - +20.8
   * - 12 um wide and 8 um tall, centred on the pairs
     - within 15 um, check passed
     - +19.4

The registers gather at the west side of any box, towards the job control, so the box was
lowered rather than widened. A region for the job control beside it was also tried and made
both figures worse (+8.6 ps, 18.2 um), so the job control stays free.

Port buffers and clock ports
----------------------------

The Liberty comparison with release 1.5 then showed the stream inputs' pin capacitance up to
10.5 fF (about 1 fF in release 1.5) and the constant and scan outputs' up to 18 fF, and the
model check (``make tall-check-timing-model``) failed with the chip's drivers in the
constraints::

    check_timing_model: FAIL (ss: s_axis_tdata[77] setup 2.28 ps better in the model;
    s_axis_tvalid setup 2.66 ps better in the model; ...)

Setup repair after the tree moves cells along late paths, and it moved the stream inputs' port
buffers 20 to 45 um in from their pins, towards the input registers near the tile RAMs. The
buffers of the constant outputs (s_axil_bresp, s_axil_rresp) and of the scan outputs, which
connect only to a tie or a chain and their pins, stood 120 um from their pins from global
placement on, since it places without the pins. A step of the derivative's own at the end of
placement (``derivative/tall/port_cells.tcl``, named by ``PLACE_HOOK``) now moves every buffer
that stands alone on a port's net beside its pin and fixes it there: 307 buffers, the farthest
9.74 um from its pin. The check still read 2.5 ps on every core_clk port, because the tree's
root buffer stood at (70.2, 81.0) um, 85 um from the core_clk pin. The same step therefore puts
a BUFx12f beside each clock pin, from which the tree is built. After both changes the largest
pin capacitance is 2.46 fF (core_clk, 8.61 fF in release 1.5; scan_en 12.6 fF, 22.2 fF in
release 1.5), and the check passes at SS, TT and FF with the model within 0.2 ps of the block.

Layout at the end of this run
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage, session
     - corner
     - setup
     - hold
   * - clock tree and its repair
     - SS
     - +1.49
     - +16.49
   * - hold repair after the tree
     - FF
     - +104.71
     - -33.97 to +9.58
   * - setup and hold repair
     - SS
     - -324.71 to +17.47
     - +13.99
   * - global route and its repair
     - SS
     - +2.82 to +11.42
     - +22.36
   * - detailed route, extracted
     - SS
     - +17.45
     - +19.54
   * - post-route hold, first (1,380 cells added)
     - FF
     - +181.29
     - -23.97 to +17.08
   * - post-route setup and hold, then once more each
     - SS, FF
     - -4.31 to +15.31
     - +33.59, +17.08
   * - Vt recovery (5,496 cells swapped, 167 taken back)
     - SS, FF
     - +15.31 to +10.00
     - +33.25, +16.77

Global routing overflowed 441 tracks on 319 gcell edges in its first routes and ended with none.
Its tightest area, (76.4, 205.2) um over the top of v_ram0, is filled to 108% of what detailed
routing can take, on 0.1% of the die, and detailed routing ended with no violation. M7 carries
10.38% of its tracks. The hold repair at FF after the tree cost 325 ps of setup at SS on paths
that the SS session then mended, as in release 1.4.

The tree has 306 buffers on core_clk and 6 on cfg_clk, under the two clock port buffers. The
stage's own mean arrival at SS is 260.6 ps for core_clk, with the 263 port registers within
12.5 ps of it, and 78.2 ps for cfg_clk. The Vt mix after recovery is 1.51% SLVT, 8.65% LVT and
89.84% RVT of 48,389 cells (release 1.4: 1.74%, 8.48%, 89.78% of 47,599), and standard-cell
leakage at TT fell from 34.57 to 17.35 uW (release 1.4: 42.30 to 17.73). Utilization is 58% after
placement and 59.04% at the end (release 1.4: 58.81%).

The end-of-job path (design review G1), from ``make tall-g1-path``, runs 219.9 um over 26 pins
from m_axis_tready to the s_axis_tready register, with +12.29 ps at SS in the flow's extraction;
release 1.4's runs 182.8 um with +10.35 ps. The plan's 150 um assumed the s_axis_tready register
at the west pins: placement puts the stream input's registers near the tile RAMs at the north,
(51.4, 181.0) um on average, where the input register's 128 bits are written, and the path turns
north after the job control at the south band.

The project's own checks pass on this layout: Vt mix, utilization, M7 reservation, floorplan and
scan targets, spare clusters (65 of 14 cells, worst distance 14.42 um), revision 3, the abstract
LEF against the DEF and the timing models. Its sign-off missed setup at SS by 7.2 ps on one
stream input, which run 32 traces and mends with larger setup margins after routing; the release
is run 32's layout.
