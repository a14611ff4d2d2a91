# the 1.2 GHz grade, read over release 1.0's settings

# design
set SDC_FILE constraints/attn_engine_1200mhz_func.sdc
set MODE_SDC {func constraints/attn_engine_1200mhz_func.sdc shift constraints/attn_engine_shift.sdc}

# Each stage that repairs or judges timing loads one corner's views alone, so
# the fast views' XOR2, XNOR2 and HAxp5 arcs are timed and no master is barred.
# make names the corner of each session.
set TIMING_CORNERS [expr {[info exists ::env(STAGE_CORNER)] ? $::env(STAGE_CORNER) : "ss"}]
set FF_ARC_MISMATCH_CELLS {}
set DONT_USE_CELLS {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* FAx1_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
set LAYOUT_DONT_USE_CELLS {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# Post-route hold repair aims 2 ps above the recovery's 13 ps. Port paths count
# from the register that the constraints pick at the mean clock arrival, and a
# Vt swap anywhere can move that pick by about 1 ps.
set ECO_REPAIR_HOLD_MARGIN 15

# Post-route hold buffers at FF are placed in a session that cannot see SS
# setup, and on the softmax row sum they took 27 ps of it. The SS session that
# follows aims 5 ps above the Vt recovery's 10 ps, so the recovery starts with
# room on every path it may slow.
set ECO_SETUP_MARGIN 15

# Every signal pin stands where release 1.2 has it, from its final DEF.
set PIN_PLACEMENT_FILE grade/1200mhz/pins.txt
