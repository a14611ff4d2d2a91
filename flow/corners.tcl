# slow corner for setup and hold, fast corner for hold; the macros have one view for both
define_corners ss ff
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach {corner tag} {ss SS ff FF} {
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
    foreach corner {ss ff} {
        foreach {side check} {max setup min hold} {
            set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1]
            set worst [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
            puts [format "%s %s worst slack %.2f" $corner $check $worst]
        }
    }
}
