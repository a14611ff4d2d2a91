# design
set DESIGN_NAME attn_engine
set SDC_FILE constraints/attn_engine_func.sdc
set MODE_SDC {func constraints/attn_engine_func.sdc shift constraints/attn_engine_shift.sdc}
set RESULTS_DIR [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/flow"}]
set NUM_CORES [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# platform
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7
set LIB_DIR $PLATFORM_DIR/lib/NLDM
set TECH_LEF $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set MACRO_CELLS {fakeram_256x64 fakeram_256x128}
set LAYOUT_DONT_USE_CELLS {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# synthesis; FAx1 is left out because its weak inverted outputs made the 8x8
# multipliers the slowest paths after placement
set ASAP7_USE_VT {LVT RVT SLVT}
set DONT_USE_CELLS {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* FAx1_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# The kit's FF view of these RVT cells has a non-unate arc that their SS view
# lacks, so a timing session with both corners loaded drops it at FF and reads
# their hold delays a few ps long. They stay out of synthesis and every repair,
# so the flow's FF timing equals the one-corner timing of sign-off.
set FF_ARC_MISMATCH_CELLS {XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XOR2xp5_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R XNOR2xp5_ASAP7_75t_R HAxp5_ASAP7_75t_R}
lappend DONT_USE_CELLS {*}$FF_ARC_MISMATCH_CELLS
lappend LAYOUT_DONT_USE_CELLS {*}$FF_ARC_MISMATCH_CELLS

# floorplan
set PLACE_SITE asap7sc7p5t
set CORE_UTILIZATION 54
set CORE_UTILIZATION_TOLERANCE 2.0
set CORE_ASPECT_RATIO 1.6
# The first synthesis gave 42,234 cells of 5,919.3 um2 and the macros take
# 8,426.9 um2, so 54% asks for 26,567 um2 of core; 477 rows by 3,816 sites
# give 206.064 by 128.790 um (26,539 um2, 54.06%).
set CORE_WIDTH 206.064
set CORE_HEIGHT 128.79
set CORE_MARGIN 2.16
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set M7_RESERVED_SHARE [expr {1.0 / 3}]
set M7_STRIPE_PITCH 21.6

# macros; a stacked pair keeps the M4 spacing of wide metal between its obstructions
set MACRO_CHANNEL 22.0
set MACRO_STACK_GAP 0.072
set MACRO_ROWS_HALO_X 1.08
set MACRO_ROWS_HALO_Y 1.08

# taps and power grid
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAPCELL_DISTANCE 25
# M8 straps lie centred on the M6 ones, and M7 carries only the vias between them
set PDN_M5_STRAPS {-width 0.12 -spacing 0.072 -pitch 3.6 -offset 0.3}
set PDN_M6_STRAPS {-width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513}
set PDN_M7_VIA_STRAPS {0.544 0.4 2}
set PDN_M8_STRAPS {-width 1.2 -spacing 1.5 -pitch 5.4 -offset 0.057}
set PDN_M9_STRAPS {-width 1.6 -spacing 9.2 -pitch 21.6 -offset 2.0}

# pins
set IO_PLACER_H M4
set IO_PLACER_V M5
set PIN_CENTRE_WIDTH 12.0
set PIN_GROUP_WIDTH 60.0
# a pin list that fixes every signal pin in place of the pin placer, or empty
set PIN_PLACEMENT_FILE ""

# scan
set SCAN_CHAINS 8
set SCAN_ENABLE_PORT scan_en
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
set SCAN_LOCKUP_CELL DLLx1_ASAP7_75t_R
set SCAN_OUT_GATE_CELL AND2x2_ASAP7_75t_R

# placement
set PLACE_DENSITY 0.62
set SETUP_SLACK_MARGIN 0

# clock tree; the slew aim holds at the slow corner, which keeps the clock pins
# well inside the typical corner's limit of 60 ps
set CTS_MAX_SLEW 60
set CTS_WIRE_LAYER M5
set CTS_MACRO_BUFFER BUFx12_ASAP7_75t_R
set HOLD_SLACK_MARGIN 10

# Post-route timing aims 3 ps above the block's hold margin of 10 ps at FF,
# because the flow's extraction read the worst hold path 1.6 ps better than
# sign-off's on the same layout.
set ECO_HOLD_MARGIN 13
set ECO_REPAIR_HOLD_MARGIN $ECO_HOLD_MARGIN
# setup slack that post-route repair at SS aims for
set ECO_SETUP_MARGIN $SETUP_SLACK_MARGIN

# Vt recovery keeps this much setup slack at SS on every path it slows
set VT_RECOVERY_SETUP_MARGIN 10

# corners that each timing session of the clock tree, routing and repair stages loads
set TIMING_CORNERS {ss ff}

# routing; a gap takes fill of its neighbours' Vt flavour, so each flavour has its own
set FILL_CELLS {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# A grade's own settings are read over these, from the files that make names,
# in their order.
if {[info exists ::env(FLOW_SETTINGS)]} {
    foreach settings_file $::env(FLOW_SETTINGS) {
        source $settings_file
    }
}
