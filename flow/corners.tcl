# slow corner for setup and hold, fast corner for hold; the macros have one view for both
define_corners {*}$TIMING_CORNERS
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach corner $TIMING_CORNERS {
    set tag [dict get {ss SS ff FF} $corner]
    foreach vt $ASAP7_USE_VT {
        dict for {group date} $library_dates {
            read_liberty -corner $corner [glob $LIB_DIR/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
        }
    }
    foreach macro $MACRO_CELLS {
        read_liberty -corner $corner $LIB_DIR/$macro.lib
    }
}
set_dont_use $LAYOUT_DONT_USE_CELLS

# worst setup and hold slack at each corner
proc report_corner_slacks {} {
    global TIMING_CORNERS
    foreach corner $TIMING_CORNERS {
        foreach {side check} {max setup min hold} {
            set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1]
            set worst [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
            puts [format "%s %s worst slack %.2f" $corner $check $worst]
        }
    }
}

# one line of setup and hold figures for a stage's record
proc worst_slack_at {corner side} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1]
    tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

proc report_stage_timing {label} {
    global TIMING_CORNERS
    if {$TIMING_CORNERS ne {ss ff}} {
        foreach corner $TIMING_CORNERS {
            puts [format "%s: worst setup %.2f, worst hold %.2f (%s views alone), setup TNS %.2f, hold TNS %.2f" $label \
                [worst_slack_at $corner max] [worst_slack_at $corner min] $corner \
                [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
        }
        return
    }
    puts [format "%s: worst setup %.2f TNS %.2f (ss), worst hold %.2f (ss) %.2f (ff), hold TNS %.2f" $label \
        [worst_slack_at ss max] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [worst_slack_at ss min] [worst_slack_at ff min] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

# no instance may use a master whose fast view the two-corner session cuts short
proc check_timed_masters {} {
    global FF_ARC_MISMATCH_CELLS
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $FF_ARC_MISMATCH_CELLS} {
            incr found
        }
    }
    if {$found} {
        error "$found instances use masters whose FF arcs the two-corner session drops"
    }
    puts "no instance uses a master whose FF arcs the two-corner session drops"
}
