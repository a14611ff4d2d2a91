# release 1.6, the tall outline, read over the 1.2 GHz grade's and release
# 1.4's settings

# floorplan: release 1.4's core turned a quarter, 2,385 sites by 763 rows
# inside the same 2.16 um margin; the die is 133.11 by 210.384 um
set CORE_WIDTH 128.79
set CORE_HEIGHT 206.064
set CORE_ASPECT_RATIO [expr {128.79 / 206.064}]
set M7_STRIPE_PITCH 22.185

# macros: the K and V groups along the north edge, the score banks centred
# below them with this much core between the group's bottom and the south edge
set BANK_GROUP_SOUTH 23.0

# pins: every signal pin is placed by the derivative's pin stage in the order
# that release 1.4's layout has along each edge
set PIN_PLACEMENT_FILE ""
set PIN_ORDER_FILE grade/1200mhz/pins.txt
set PIN_TRACKS_APART 2
# the streams start this far up their side edges, the south groups keep this
# much edge between them
set STREAM_PIN_START 2.5
set SOUTH_GROUP_GAP 3.0

# spare areas are the derivative's own, each with the fewest rows and columns
# of clusters that keep every point of it within the spare distance; the
# count is what the stage gives on this floorplan
set SPARE_CLUSTER_COUNT 65

# the floorplan check: each macro's lower-left corner (um), orientation and
# the core edges it touches
set MACRO_TABLE {
    {k_ram0  MY   2.160 124.128 {west north}}
    {k_ram1  R0  40.880 124.128 {north}}
    {v_ram0  MY  75.510 124.128 {north}}
    {v_ram1  R0 114.230 124.128 {east north}}
    {s_bank0 R180 38.835 67.224 {}}
    {s_bank1 MY  38.835 25.152 {}}
    {s_bank2 MX  77.555 67.224 {}}
    {s_bank3 R0  77.555 25.152 {}}
}

# pin regions along each edge (um), the streams at the south ends of their sides
set PIN_REGIONS {
    {s_axis_* west 2.16 17.0}
    {m_axis_* east 2.16 12.0}
    {core_clk south 60.0 73.0}
    {cfg_clk south 60.0 73.0}
    {core_rst_n south 60.0 73.0}
    {cfg_rst_n south 60.0 73.0}
    {s_axil_* south 2.16 66.0}
    {irq south 2.16 66.0}
    {scan_* south 67.0 130.95}
}

# Post-route hold repair aims 4 ps above the Vt recovery's 13 ps. Input port
# paths count from the register that the constraints pick at the mean clock
# arrival, and on this floorplan the recovery's swaps moved that pick by 3.3 ps.
set ECO_REPAIR_HOLD_MARGIN 17

# the Vt recovery takes back swapped registers with indexed names too
set LEAKAGE_REVERT_INDEXED_NAMES 1

# Placement regions: name, unit, and the box in um from the revision pairs'
# centre (x) and the core's south edge (y). The register block stays low
# beside the revision pairs: left free, placement pulled it 110 um up the west
# strip after the job control, and the ID read gates lay 104 to 110 um from
# their tie pairs; in a box 12 um tall they still lay up to 16.6 um away,
# over the check's reach of 15 um (run 31).
set PLACEMENT_REGIONS {
    {register_block u_regs -6.0 0.0 6.0 8.0}
}

# the buffers of the signal and clock ports, fixed beside their pins after
# placement
set PLACE_HOOK derivative/tall/port_cells.tcl
set CLOCK_PORTS {core_clk cfg_clk}
set CLOCK_PORT_BUFFER BUFx12f_ASAP7_75t_R

# Sign-off's extraction reads the long wires from the stream pins to the
# input register, near the tile RAMs, about 9% heavier than the flow's, and
# its worst such path 17.6 ps later (run 32). Post-route repair therefore aims
# 30 ps above setup at SS and the Vt recovery keeps 25 ps on every path that
# it slows, where release 1.4 aims 15 and keeps 10.
set ECO_SETUP_MARGIN 30
set VT_RECOVERY_SETUP_MARGIN 25
