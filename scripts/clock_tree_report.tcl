source flow/settings.tcl
set_thread_count $NUM_CORES

proc fail {reason} {
    puts "clock_tree_report: FAIL ($reason)"
    exit 1
}

# one corner's views alone, on a routed layout with its parasitics
if {[llength $TIMING_CORNERS] != 1} {
    fail "the session loads the corners $TIMING_CORNERS, not one"
}
set corner [lindex $TIMING_CORNERS 0]
foreach name {CHECK_DB CHECK_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        fail "no file in $name"
    }
}
source flow/corners.tcl
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $SDC_FILE
source $PLATFORM_DIR/setRC.tcl
set_propagated_clock [all_clocks]

# A parasitics file that names pins or nets this database lacks was written
# for another, and the timer only warns of it.
tee -variable messages -quiet [list read_spef $::env(CHECK_SPEF)]
puts -nonewline $messages
if {[regexp {WARNING|ERROR} $messages]} {
    fail "$::env(CHECK_SPEF) does not match $::env(CHECK_DB)"
}
puts "clock_tree_report: $::env(CHECK_DB) at $corner with $::env(CHECK_SPEF)"

if {[sta::time_sta_ui 1e-12] != 1.0} {
    fail "the timer's time unit is not the picosecond"
}

proc time_at {object property} {
    set value [get_property $object $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "no $property at [get_full_name $object]"
    }
    return $value
}

# clock pins of registers and macros
set sink_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set sink_pins [get_full_name $pin] 1
}

# Port registers are the first register on each input port's cone and the
# last on each output port's, as the timer traces the cones with scan_en low.
set port_cells [dict create]
foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
        [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}

# count, least, greatest and mean latency of the pins, with the pins at the ends
proc latency_spread {pins origin} {
    set least {}
    set greatest {}
    set sum 0.0
    foreach pin $pins {
        set latency [expr {[time_at $pin arrival_max_rise] - $origin}]
        set sum [expr {$sum + $latency}]
        if {$least eq "" || $latency < [lindex $least 0]} {
            set least [list $latency [get_full_name $pin]]
        }
        if {$greatest eq "" || $latency > [lindex $greatest 0]} {
            set greatest [list $latency [get_full_name $pin]]
        }
    }
    list [llength $pins] [lindex $least 0] [lindex $greatest 0] [expr {$sum / [llength $pins]}] \
        [lindex $least 1] [lindex $greatest 1]
}

# Latency is the late rise arrival at the pin, under the constraints' derates,
# less the arrival at the clock port. It holds the delay of the driver that the
# constraints set on the port, as every timing path does.
set clocks [expr {[info exists ::env(REPORT_CLOCKS)] ? $::env(REPORT_CLOCKS) : "core_clk cfg_clk"}]
foreach name $clocks {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        fail "no clock $name"
    }
    set source [get_property $clock sources]
    if {[llength $source] != 1} {
        fail "clock $name has [llength $source] sources, not one port"
    }
    set origin [time_at $source arrival_max_rise]

    # the tree, from the port through every cell whose output carries the clock
    set nets [list [get_nets -of_objects $source]]
    set seen [dict create]
    set tree {}
    set registers {}
    set macros {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [get_pins -of_objects $net -filter "direction==input"] {
            lappend tree $pin
            set cell [get_cells -of_objects $pin]
            if {[dict exists $sink_pins [get_full_name $pin]]} {
                if {[get_property $cell ref_name] in $MACRO_CELLS} {
                    lappend macros $pin
                } else {
                    lappend registers $pin
                }
                continue
            }
            foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                if {$name ni [lmap carried [get_property $output clocks] { get_name $carried }]} continue
                set next [get_nets -quiet -of_objects $output]
                if {$next eq "" || [dict exists $seen [get_full_name $next]]} continue
                dict set seen [get_full_name $next] 1
                lappend nets $next
            }
        }
    }
    if {![llength $registers]} {
        fail "clock $name reaches no register"
    }
    set clocked [llength [all_registers -clock $name -clock_pins]]
    set reached [expr {[llength $registers] + [llength $macros]}]
    if {$clocked != $reached} {
        fail "the timer clocks $clocked pins by $name, and its tree reaches $reached"
    }

    set port_registers {}
    foreach pin $registers {
        if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
            lappend port_registers $pin
        }
    }
    if {![llength $port_registers]} {
        fail "clock $name has no port register"
    }

    # figures
    foreach {group pins} [list registers $registers macros $macros] {
        if {![llength $pins]} {
            puts "clock $name $corner $group 0"
            continue
        }
        lassign [latency_spread $pins $origin] count least greatest mean first last
        puts [format "clock %s %s %s %d latency min %.1f max %.1f mean %.1f skew %.1f ps" $name $corner $group $count \
            $least $greatest $mean [expr {$greatest - $least}]]
        puts [format "clock %s %s %s earliest %s %.1f latest %s %.1f ps" $name $corner $group $first $least \
            $last $greatest]
    }
    lassign [latency_spread [concat $registers $macros] $origin] count least greatest
    puts [format "clock %s %s sinks %d latency min %.1f max %.1f skew %.1f ps" $name $corner $count $least $greatest \
        [expr {$greatest - $least}]]
    lassign [latency_spread $port_registers $origin] count least greatest mean first last
    puts [format "clock %s %s port registers %d latency min %.1f max %.1f spread %.1f ps" $name $corner $count \
        $least $greatest [expr {$greatest - $least}]]
    puts [format "clock %s %s port registers earliest %s %.1f latest %s %.1f ps" $name $corner $first $least \
        $last $greatest]

    # largest slew at a load of the tree, rise or fall
    set worst {}
    foreach pin $tree {
        set slew [time_at $pin slew_max]
        if {$worst eq "" || $slew > [lindex $worst 0]} {
            set worst [list $slew [get_full_name $pin]]
        }
    }
    puts [format "clock %s %s slew max %.1f ps at %s of %d tree pins" $name $corner {*}$worst [llength $tree]]
}

puts "clock_tree_report: done"
