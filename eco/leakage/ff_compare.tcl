# The rows that the stage's FF session sampled, timed again in a session of
# the kind that STAGE_SESSION names: "alone" loads the FF views alone, as the
# stage does; "two_corner" is the flow's session, which reads the SS views
# and then each corner's, so that its FF scene drops the arcs that only the
# FF views have.
if {$::env(STAGE_SESSION) eq "alone"} {
    source eco/leakage/session.tcl
    set scene_args {}
} elseif {$::env(STAGE_SESSION) eq "two_corner"} {
    source flow/settings.tcl
    set_thread_count $NUM_CORES
    source flow/corners.tcl
    read_db $::env(STAGE_DB)
    set ::clock_tree_built 1
    read_sdc $SDC_FILE
    source $PLATFORM_DIR/setRC.tcl
    set_propagated_clock [all_clocks]
    foreach corner {ss ff} {
        read_spef -corner $corner $::env(STAGE_SPEF)
    }
    set scene_args {-scenes ff}
} else {
    error "ff_compare: no session kind $::env(STAGE_SESSION)"
}
source eco/leakage/ff_rows.tcl
write_rows $::env(STAGE_OUT) [time_rows [read_rows $::env(STAGE_ROWS)] $scene_args]
puts "ff_compare: $::env(STAGE_SESSION) written to $::env(STAGE_OUT)"
