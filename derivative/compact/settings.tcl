# release 1.7, the compact outline, read over the 1.2 GHz grade's and release
# 1.4's settings

# floorplan: release 1.4's core ratio of 1.6 in 79.9% of its area, 3,400
# sites by 425 rows inside the same 2.16 um margin; the die is 187.92 by
# 119.07 um
set CORE_WIDTH 183.6
set CORE_HEIGHT 114.75
set CORE_ASPECT_RATIO 1.6

# The derivative's own utilization target, fixed with its outline: the macros
# (8,427 um2) and release 1.6's synthesized cells (5,974 um2) over a core of
# 21,068 um2. Releases 1.0 to 1.6 keep the specification's 54%.
set CORE_UTILIZATION 68.4

# Placement aims at this row density, which the utilization check also holds
# the final layout to. The rows outside the macros' halos (11,521 um2) held
# 60.6% after placement at release 1.4's 0.62, and the tree and repair add
# about 3 points (the plan's 63% final), which 0.62 cannot take.
set PLACE_DENSITY 0.66

# pins: release 1.4's, moved onto the compact edges by
# derivative/compact/pin_list.py
set PIN_PLACEMENT_FILE derivative/compact/pins.txt

# Spare clusters on release 1.4's grid. With one pitch for the band's rows
# and columns the stage gives 56 clusters at 11.84 um and over (15 by 2 in
# the band) and 74 just under it (16 by 3); 74 is the nearer to release 1.4's
# 66 and keeps at least release 1.4's spares for logic that did not shrink.
set SPARE_PITCH 11.8
set SPARE_CLUSTER_COUNT 74

# Placement regions: name, cell name patterns, and the box in um from the
# core's south-west corner. The stream input's register stands beside its
# pins, so that the long tile write wire lies on the path from that register
# to the macros, which has the whole period, and not on the input path,
# which has the period less the 425 ps input budget (design review C6).
#
# The register block's registers and tie cells stand in a box of 12 by 8 um
# centred on the revision pairs, which release 1.4's spare stage lays from
# x = 49.410 to 53.622 um beside the read port pins. Left free, placement drew
# the registers 5 to 30 um east towards the job control, and the revision check
# found the ID read gates of all eight pairs 17 to 21 um from their pairs, over
# its reach of 15 um (run 34); release 1.6 needed the same box (run 31).
set PLACEMENT_REGIONS {
    {stream_input {u_stream_in.beat_* u_stream_in.s_axis_tready*} 0.0 14.0 10.0 29.6}
    {register_block {u_regs.*} 43.356 0.0 55.356 8.0}
}

# the buffers of the signal and clock ports, fixed beside their pins after
# placement by release 1.6's step
set PLACE_HOOK derivative/tall/port_cells.tcl
set CLOCK_PORTS {core_clk cfg_clk}
set CLOCK_PORT_BUFFER BUFx12f_ASAP7_75t_R

# Post-route hold repair aims 4 ps above the grade's 15 ps at FF and SS. Input
# port paths count from the register that the constraints pick at the mean
# clock arrival; sign-off picked one 5.8 ps earlier than the flow did, and read
# the stream inputs, whose registers now stand beside their pins, at +9.9 ps
# of hold at FF where the flow read +15.75 ps (run 34).
set ECO_REPAIR_HOLD_MARGIN 19

# the Vt recovery takes back swapped registers with indexed names too
set LEAKAGE_REVERT_INDEXED_NAMES 1

# the floorplan check: each macro's lower-left corner (um), orientation and
# the core edges it touches, as release 1.4's macro stage places them in this
# core
set MACRO_TABLE {
    {k_ram0  MY     2.160 32.880 {west north}}
    {k_ram1  R0    40.880 32.880 {north}}
    {s_bank0 R180  66.240 74.904 {north}}
    {s_bank1 MY    66.240 32.832 {}}
    {s_bank2 MX   104.960 74.904 {north}}
    {s_bank3 R0   104.960 32.832 {}}
    {v_ram0  MY   130.320 32.880 {north}}
    {v_ram1  R0   169.040 32.880 {east north}}
}

# pin regions along each edge (um): the streams below their groups, the
# clocks and resets together 5.7 um west of the south edge's centre as in
# release 1.4, AXI4-Lite and irq west of them, scan east
set PIN_REGIONS {
    {s_axis_* west 16.0 32.88}
    {m_axis_* east 2.16 32.832}
    {core_clk south 88.0 89.0}
    {cfg_clk south 88.0 89.0}
    {core_rst_n south 88.0 89.0}
    {cfg_rst_n south 88.0 89.0}
    {s_axil_* south 2.16 88.0}
    {irq south 2.16 88.0}
    {scan_* south 89.0 185.76}
}
