source flow/settings.tcl
set_thread_count $NUM_CORES
source flow/liberty.tcl
read_db $::env(CHECK_DB)
set mode $::env(CHECK_MODE)
set sdc [dict get $MODE_SDC $mode]

# a constraint that matches nothing or fails
tee -variable messages -quiet [list read_sdc $sdc]
puts -nonewline $messages
if {[regexp {WARNING|ERROR} $messages]} {
    error "$sdc: constraints that match nothing or fail"
}
source $PLATFORM_DIR/setRC.tcl

# unconstrained endpoints, unclocked registers, loops
tee -variable setup -quiet {check_setup -verbose}
puts -nonewline $setup
if {[string trim $setup] ne ""} {
    error "$mode: check_setup is not clean"
}

# s_axis_tready comes from registers alone
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set paths [find_timing_paths -from $stream_inputs -to [get_ports s_axis_tready] -unconstrained -path_delay max]
if {[llength $paths]} {
    report_checks -from $stream_inputs -to [get_ports s_axis_tready] -unconstrained
    error "$mode: unregistered path from the input stream to s_axis_tready"
}
puts "$mode: constraints read clean, every endpoint timed, s_axis_tready registered"
