source flow/settings.tcl
set_thread_count $NUM_CORES
set start [clock milliseconds]
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set spef $views/attn_engine_$corner.spef

# One corner per session, since with several loaded every view would take the
# slow corner's clock-to-output. The SRAMs have one view for all corners.
set tag [dict get {ss SS tt TT ff FF} $corner]
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt $ASAP7_USE_VT {
    dict for {group date} $library_dates {
        read_liberty [glob $LIB_DIR/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
    }
}
foreach macro $MACRO_CELLS {
    read_liberty $LIB_DIR/$macro.lib
}
read_db $RESULTS_DIR/6_final.odb
set ::clock_tree_built 1

proc read_constraints {sdc} {
    tee -variable messages -quiet [list read_sdc $sdc]
    puts -nonewline $messages
    if {[regexp {WARNING|ERROR} $messages]} {
        error "$sdc: constraints that match nothing or fail"
    }
    set_propagated_clock [all_clocks]
}

# A mode's constraints as the timer resolves them on the extracted layout:
# the port delays then name their reference registers, and the file sources
# nothing.
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    read_spef $spef
    read_constraints [dict get $MODE_SDC $mode]
    set sdc $views/attn_engine_$mode.sdc
    write_sdc -no_timestamp $sdc
    set channel [open $sdc]
    set written [read $channel]
    close $channel
    if {[regexp -line {^\s*source\M.*$} $written line]} {
        file delete $sdc
        error "$sdc still sources a file: $line"
    }
    puts [format "constraints of %s at %s in %s, %.0f s" $mode $corner $sdc [expr {([clock milliseconds] - $start) / 1000.0}]]
    exit
}

source flow/extraction.tcl
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $spef
read_spef $spef

# The model's constraints have no set_driving_cell. A timer may count the
# clock port's driver into every arc of a model, and the top adds its own.
read_constraints $::env(VIEW_SDC)
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1]
    set worst [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
    puts [format "%s %s worst slack %.2f" $corner $check $worst]
}

write_timing_model -library_name attn_engine_$corner -cell_name attn_engine $views/attn_engine_$corner.lib
puts [format "timing views at %s in %s, %.0f s" $corner $views [expr {([clock milliseconds] - $start) / 1000.0}]]
