source flow/settings.tcl
set_thread_count $NUM_CORES
source flow/liberty.tcl
read_db $RESULTS_DIR/2_3_pdn.odb
read_sdc $SDC_FILE

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# release 1.4's place of each pin, which gives the order within each group
set previous {}
set handle [open $PIN_ORDER_FILE]
foreach line [split [read $handle] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 6} {
        error "pins: unparsed line in $PIN_ORDER_FILE: $line"
    }
    lassign $line name layer x y
    dict set previous $name [list $x $y]
}
close $handle

set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
foreach name $ports {
    if {![dict exists $previous $name]} {
        error "pins: $name has no place in $PIN_ORDER_FILE"
    }
}

# ports matching any pattern, in release 1.4's order along its edge
proc group_of {patterns axis} {
    global ports previous
    set index [expr {$axis eq "x" ? 0 : 1}]
    set found {}
    foreach name $ports {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found [list $name [lindex [dict get $previous $name] $index]]
                break
            }
        }
    }
    lmap entry [lsort -real -index 1 $found] { lindex $entry 0 }
}

# track positions (dbu) of a layer across the edge that its pins stand on
proc track_positions {layer_name axis} {
    global block tech
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    if {$axis eq "y"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    list $origin $count $step
}

# Lays the names along one edge from a start (um), PIN_TRACKS_APART tracks
# apart, each centred on a track; returns the position after the last pin.
proc lay_pins {names side start} {
    global die dbu PIN_TRACKS_APART IO_PLACER_H IO_PLACER_V
    set layer [expr {$side in {west east} ? $IO_PLACER_H : $IO_PLACER_V}]
    set axis [expr {$side in {west east} ? "y" : "x"}]
    lassign [track_positions $layer $axis] origin count step
    set track [expr {int(ceil((round($start * $dbu) - $origin) / double($step)))}]
    set depth 0.084
    set thickness 0.024
    foreach name $names {
        set along [expr {double($origin + $track * $step) / $dbu}]
        switch $side {
            west {
                set location [list [expr {[um [$die xMin]] + $depth / 2}] $along]
                set size [list $depth $thickness]
            }
            east {
                set location [list [expr {[um [$die xMax]] - $depth / 2}] $along]
                set size [list $depth $thickness]
            }
            south {
                set location [list $along [expr {[um [$die yMin]] + $depth / 2}]]
                set size [list $thickness $depth]
            }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
        incr track $PIN_TRACKS_APART
    }
    set end [expr {double($origin + ($track - $PIN_TRACKS_APART) * $step) / $dbu}]
    puts [format "pins: %3d on the %-5s edge, %s, from %.3f to %.3f um" [llength $names] $side $layer \
        [expr {double($origin + ($track - $PIN_TRACKS_APART * [llength $names]) * $step) / $dbu}] $end]
    return $end
}

# Each stream takes the south end of its side edge, its handshake pins lowest,
# so the end-of-job path from m_axis_tready to s_axis_tready stays short.
set input_handshake [group_of {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser*} y]
set input_data [group_of {s_axis_tdata*} y]
set output_handshake [group_of {m_axis_tvalid m_axis_tready m_axis_tlast} y]
set output_data [group_of {m_axis_tdata*} y]
lay_pins [concat $input_handshake $input_data] west $STREAM_PIN_START
lay_pins [concat $output_handshake $output_data] east $STREAM_PIN_START

# South edge: clocks and resets centred on the core, the register port and irq
# to the west of them, scan to the east, each group packed in its own order.
set clocks [group_of {core_clk cfg_clk core_rst_n cfg_rst_n} x]
set registers [group_of {s_axil_* irq} x]
set scan [group_of {scan_*} x]
set pitch [expr {$PIN_TRACKS_APART * [lindex [track_positions $IO_PLACER_V x] 2] / double($dbu)}]
set centre [expr {[um [expr {[$core xMin] + [$core xMax]}]] / 2}]
set clocks_left [expr {$centre - $pitch * ([llength $clocks] - 1) / 2.0}]
set clocks_right [lay_pins $clocks south $clocks_left]
lay_pins $registers south [expr {$clocks_left - $SOUTH_GROUP_GAP - $pitch * [llength $registers]}]
lay_pins $scan south [expr {$clocks_right + $SOUTH_GROUP_GAP}]

# every signal port placed once, on its own site
set placed 0
foreach name $ports {
    set bterm [$block findBTerm $name]
    if {[llength [$bterm getBPins]] != 1 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        error "pins: $name is not placed"
    }
    incr placed
}
puts "pins: $placed signal pins placed"

write_db $RESULTS_DIR/2_4_pins.odb
