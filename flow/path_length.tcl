# The worst setup path at the slow corner from a port to an endpoint, pin by
# pin, with the Manhattan distance between successive pins and its sum.
# CHECK_DB is a routed database with CHECK_SPEF its parasitics; CHECK_FROM
# names the port and CHECK_TO the endpoint pin.
source flow/settings.tcl
set_thread_count $NUM_CORES
source flow/corners.tcl
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $SDC_FILE
source $PLATFORM_DIR/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_place {name} {
    global block dbu
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL" && $iterm ne ""} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
        set box [[$iterm getInst] getBBox]
        return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && $bterm ne ""} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    }
    error "path_length: no pin or port $name"
}

set paths [find_timing_paths -path_delay max -scenes ss -from [get_ports $::env(CHECK_FROM)] \
    -to [get_pins $::env(CHECK_TO)] -group_path_count 1]
if {[llength $paths] != 1} {
    error "path_length: no path from $::env(CHECK_FROM) to $::env(CHECK_TO)"
}
set path [lindex $paths 0]
set length 0.0
set previous {}
foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    lassign [pin_place $name] x y
    if {[llength $previous]} {
        set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
    puts [format "path point: %-60s %8.3f %8.3f  arrival %8.2f  length %7.1f" $name $x $y [get_property $point arrival] $length]
}
puts [format "path length: %s to %s, %.1f um over %d pins, slack %.2f ps at SS" $::env(CHECK_FROM) $::env(CHECK_TO) \
    $length [llength [get_property $path points]] [get_property $path slack]]
