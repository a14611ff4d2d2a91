# The worst setup path at the slow corner into the input pins of each macro,
# with its start, its slack and its Manhattan length pin by pin. CHECK_DB is a
# routed database with CHECK_SPEF its parasitics.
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
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "macro_paths: no pin $name"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set macros 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set name [$inst getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set paths [find_timing_paths -path_delay max -scenes ss -to $inputs -group_path_count 1]
    if {[llength $paths] != 1} {
        error "macro_paths: no path into $name"
    }
    set path [lindex $paths 0]
    set points [get_property $path points]
    set length 0.0
    set previous {}
    foreach point $points {
        set place [pin_place [get_full_name [get_property $point pin]]]
        if {[llength $previous]} {
            set length [expr {$length + abs([lindex $place 0] - [lindex $previous 0]) + abs([lindex $place 1] - [lindex $previous 1])}]
        }
        set previous $place
    }
    puts [format "macro path: %-16s slack %7.2f ps at SS, %6.1f um over %2d pins, from %s to %s" $name \
        [get_property $path slack] $length [llength $points] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property [lindex $points end] pin]]]
}
if {!$macros} {
    error "macro_paths: no macro in the design"
}

# Manhattan distance from the core_clk pin to each macro's clock pin
set port [$block findBTerm core_clk]
set box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
set port_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set clock [$inst findITerm clk]
    if {$clock eq "NULL" || $clock eq ""} {
        error "macro_paths: [$inst getName] has no pin clk"
    }
    lassign [pin_place [$inst getName]/clk] x y
    puts [format "macro clock: %-16s clk at %8.3f %8.3f, %6.1f um from the core_clk pin" [$inst getName] $x $y \
        [expr {abs($x - $port_x) + abs($y - $port_y)}]]
}
