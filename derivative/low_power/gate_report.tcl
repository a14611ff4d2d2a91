source flow/settings.tcl
set_thread_count $NUM_CORES

# one corner's views alone, on a placed layout or on a routed one with its parasitics
if {[llength $TIMING_CORNERS] != 1} {
    error "gate_report: the session loads the corners $TIMING_CORNERS, not one"
}
set corner [lindex $TIMING_CORNERS 0]
source flow/corners.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clocks are propagated once a tree stands
set ::clock_tree_built 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        set ::clock_tree_built 1
        break
    }
}
read_sdc $SDC_FILE
source $PLATFORM_DIR/setRC.tcl
set_wire_rc -clock -layer $CTS_WIRE_LAYER
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
    set wires "extracted"
} else {
    estimate_parasitics -placement
    set wires "estimated"
}
puts "gate report: $::env(CHECK_DB) at $corner, wires $wires, clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"

proc kind_of {name} {
    foreach entry $::CLOCK_GATE_KINDS {
        lassign $entry kind patterns
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $kind
            }
        }
    }
    return "none"
}

proc place_of {cell} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]]
    if {$inst eq "NULL" || $inst eq ""} {
        error "gate_report: no instance [get_full_name $cell] in the database"
    }
    set box [$inst getBBox]
    list [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]
}

proc pin_place {pin} {
    set iterm [$::block findITerm [string map {[ \\[ ] \\]} [get_full_name $pin]]]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "gate_report: no pin [get_full_name $pin] in the database"
    }
    set box [$iterm getBBox]
    list [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]
}

# latency of a clock pin against the core_clk port, late rise
set origin [get_property [get_ports core_clk] arrival_max_rise]
proc latency {pin} {
    expr {[get_property $pin arrival_max_rise] - $::origin}
}

# the clock pins that a gate's output reaches through buffers and inverters:
# registers and SRAMs, and the gates behind it
proc sinks_of {gate} {
    set sinks {}
    set gates {}
    set nets [list [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } elseif {[string match ICG* $master]} {
                lappend gates $cell
            } else {
                lappend sinks $pin
            }
        }
    }
    list $sinks $gates
}

proc range_of {values} {
    if {![llength $values]} {
        return "none"
    }
    format "%.1f to %.1f, mean %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# each gate: kind, place, sinks, their distance, the enable's slack and the clock arrivals
set gated_pins [dict create]
set by_kind [dict create]
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set name [get_full_name $gate]
    set kind [kind_of $name]
    lassign [place_of $gate] x y
    lassign [sinks_of $gate] sinks inner
    set distances {}
    foreach pin $sinks {
        dict set gated_pins [get_full_name $pin] $kind
        lassign [pin_place $pin] u v
        lappend distances [expr {abs($u - $x) + abs($v - $y)}]
    }
    set farthest [expr {[llength $distances] ? [tcl::mathfunc::max {*}$distances] : 0}]
    set mean [expr {[llength $distances] ? [tcl::mathop::+ {*}$distances] / [llength $distances] : 0}]

    set paths [find_timing_paths -path_delay [expr {$corner eq "ss" ? "max" : "min"}] -to [get_pins $name/ENA]]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    set start [expr {[llength $paths] ? [get_full_name [get_property [lindex $paths 0] startpoint]] : "none"}]

    set clock 0.0
    set arrivals {}
    set clocks "ideal"
    if {$::clock_tree_built} {
        set clock [latency [get_pins $name/CLK]]
        set arrivals [lmap pin $sinks { latency $pin }]
        set clocks [format "%.1f ps, sinks %s ps" $clock [range_of $arrivals]]
    }
    puts [format "gate one %s %s at %.1f %.1f: %d sinks and %d gates behind it, %.1f um farthest, %.1f um mean;\
        enable %s slack %s ps from %s; clock %s" $kind $name $x $y [llength $sinks] [llength $inner] \
        $farthest $mean [expr {$corner eq "ss" ? "setup" : "hold"}] \
        [expr {$slack eq "none" ? $slack : [format %.1f $slack]}] $start $clocks]
    dict lappend by_kind $kind [list $name $slack $start [llength $sinks] $farthest $mean $clock $arrivals]
}

# by kind: worst enable slack, sinks, distances and arrivals
set check [expr {$corner eq "ss" ? "setup" : "hold"}]
foreach entry $CLOCK_GATE_KINDS {
    set kind [lindex $entry 0]
    if {![dict exists $by_kind $kind]} {
        puts "gate kind $kind $corner: none"
        continue
    }
    set rows [dict get $by_kind $kind]
    set timed {}
    foreach row $rows {
        if {[lindex $row 1] ne "none"} {
            lappend timed $row
        }
    }
    if {![llength $timed]} {
        error "gate_report: no enable of a $kind gate is timed"
    }
    set worst [lindex [lsort -real -index 1 $timed] 0]
    set sinks [lmap row $rows { lindex $row 3 }]
    set clocks "ideal"
    if {$::clock_tree_built} {
        set clocks [format "%s ps, sinks %s ps" [range_of [lmap row $rows { lindex $row 6 }]] \
            [range_of [concat {*}[lmap row $rows { lindex $row 7 }]]]]
    }
    puts [format "gate kind %-12s %s: %3d gates, enable %s worst %.1f ps (%s from %s); sinks %d to %d a gate,\
        farthest %.1f um, mean distance %.1f um; gate clock %s" $kind $corner [llength $rows] $check \
        [lindex $worst 1] [lindex $worst 0] [lindex $worst 2] [tcl::mathfunc::min {*}$sinks] [tcl::mathfunc::max {*}$sinks] \
        [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 4 }]] \
        [expr {[tcl::mathop::+ {*}[lmap row $rows { lindex $row 5 }]] / [llength $rows]}] $clocks]
}

# core_clk at the registers behind a gate and at the free-running ones, once
# the tree stands
if {!$::clock_tree_built} {
    puts "gate report: done"
    exit 0
}
set gated {}
set free {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $MACRO_CELLS} continue
    if {[dict exists $gated_pins [get_full_name $pin]]} {
        lappend gated [latency $pin]
    } else {
        lappend free [latency $pin]
    }
}
set all [concat $gated $free]
puts [format "gate clock %s: free-running registers %d, latency %s ps" $corner [llength $free] [range_of $free]]
puts [format "gate clock %s: gated registers %d, latency %s ps" $corner [llength $gated] [range_of $gated]]
puts [format "gate clock %s: skew over all %d registers %.1f ps, mean gated less mean free %.1f ps" $corner [llength $all] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
    [expr {[tcl::mathop::+ {*}$gated] / [llength $gated] - [tcl::mathop::+ {*}$free] / [llength $free]}]]

# each SRAM: its clock pin's latency, and the worst setup or hold slack into its inputs
set macros [concat {*}[lmap master $MACRO_CELLS { get_cells -hierarchical -filter "ref_name == $master" }]]
foreach macro [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
    set name [get_full_name $macro]
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    set paths [find_timing_paths -path_delay [expr {$corner eq "ss" ? "max" : "min"}] -to $inputs]
    set path [lindex $paths 0]
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set out_path [lindex [find_timing_paths -path_delay [expr {$corner eq "ss" ? "max" : "min"}] -through $outputs] 0]
    puts [format "gate macro %s %-16s clk %.1f ps; worst %s into its inputs %.1f ps at %s from %s; from its outputs %.1f ps to %s" \
        $corner $name [latency [get_pins $name/clk]] $check [get_property $path slack] [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]] [get_property $out_path slack] [get_full_name [get_property $out_path endpoint]]]
}
puts "gate report: done"
