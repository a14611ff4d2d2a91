# Setup and hold through every net that the ECO touched, on the extracted
# layout, with one corner's views (STAGE_CORNER) and one mode (ECO_MODE) loaded.
source flow/settings.tcl
set_thread_count $NUM_CORES
source flow/corners.tcl
set out $::env(ECO_OUT)
set corner $TIMING_CORNERS
set mode $::env(ECO_MODE)
read_db $out/6_final.odb
set ::clock_tree_built 1
source $PLATFORM_DIR/setRC.tcl
source flow/extraction.tcl
extract_for_corners $out/eco_${corner}_$mode.spef

proc slack_through {net side} {
    set paths [find_timing_paths -through [get_nets $net] -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

read_sdc [dict get $MODE_SDC $mode]
set_propagated_clock [all_clocks]

# the touched nets; tie nets and nets with no timed path report none
set handle [open $out/touched_nets.txt]
set nets [split [string trim [read $handle]] \n]
close $handle
set worst_setup ""
set worst_hold ""
foreach net $nets {
    set setup [slack_through $net max]
    set hold [slack_through $net min]
    puts [format "net slack: %-5s %-3s %-32s setup %9s hold %9s" $mode $corner $net \
        [expr {$setup eq "" ? "untimed" : [format %.1f $setup]}] [expr {$hold eq "" ? "untimed" : [format %.1f $hold]}]]
    if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} {
        set worst_setup $setup
    }
    if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} {
        set worst_hold $hold
    }
}
puts [format "eco timing: %s at %s, through %d touched nets, worst setup %s, worst hold %s" $mode $corner \
    [llength $nets] $worst_setup $worst_hold]

# the changed read paths, address to the read data register of bit 1
set target [get_pins -of_objects [get_cells {u_regs.s_axil_rdata\[1\]*}] -filter "direction == input && name == D"]
report_checks -from [get_ports {s_axil_araddr[*]}] -to $target -path_delay max -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1
report_checks -to $target -path_delay min -format full_clock_expanded -digits 1
report_checks -to [get_ports irq] -path_delay max -digits 1
foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1]
    puts [format "design: %s at %s, worst %s slack %.1f" $mode $corner [dict get {max setup min hold} $side] \
        [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]]
}
