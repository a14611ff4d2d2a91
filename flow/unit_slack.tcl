# Worst setup slack at the slow corner by unit, from the endpoints' names, and
# the worst path from each named input port. CHECK_DB is the database, and
# CHECK_SPEF its parasitics where it is routed; placement is estimated.
source flow/settings.tcl
set_thread_count $NUM_CORES
source flow/liberty.tcl
read_db $::env(CHECK_DB)
set ::clock_tree_built [expr {[info exists ::env(CHECK_PROPAGATED)] && $::env(CHECK_PROPAGATED)}]
read_sdc $SDC_FILE
source $PLATFORM_DIR/setRC.tcl
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
}

# worst endpoint of each unit
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 100] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![regexp {^(u_[A-Za-z0-9_]+)} $endpoint -> unit]} {
        set unit "ports and top level"
    }
    set slack [get_property $path slack]
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
        dict set worst $unit [list $slack $endpoint [get_full_name [get_property $path startpoint]]]
    }
    dict lappend count $unit 1
}
puts "unit slack: unit, endpoints under 100 ps, worst slack (ps), endpoint, startpoint"
foreach unit [lsort [dict keys $worst]] {
    lassign [dict get $worst $unit] slack endpoint startpoint
    puts [format "unit slack: %-16s %6d %8.2f  %s  from %s" $unit [llength [dict get $count $unit]] $slack $endpoint $startpoint]
}

# each named input port: every endpoint that it reaches, worst first, then its
# worst path in full
foreach port [expr {[info exists ::env(CHECK_PORTS)] ? $::env(CHECK_PORTS) : ""}] {
    set rows {}
    foreach path [find_timing_paths -path_delay max -from [get_ports $port] -group_path_count 100000 -endpoint_path_count 1] {
        lappend rows [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    if {[llength $rows] == 0} {
        puts "port slack: $port reaches no endpoint"
        exit 1
    }
    set rows [lsort -real -index 0 $rows]
    puts "port slack: $port reaches [llength $rows] endpoints; worst slack (ps) and endpoint:"
    foreach row $rows {
        puts [format "port slack: %-16s %8.2f  %s" $port {*}$row]
    }
    report_checks -path_delay max -from [get_ports $port] -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
