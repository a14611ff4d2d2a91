source flow/settings.tcl
source flow/liberty.tcl
read_db $::env(CHECK_DB)
set stage $::env(CHECK_STAGE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}
set passes 0

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc judge {name ok detail} {
    global failures passes
    if {$ok} {
        puts "pass  $name: $detail"
        incr passes
    } else {
        puts "FAIL  $name: $detail"
        lappend failures $name
    }
}

# outline
set width [um [$core dx]]
set height [um [$core dy]]
judge outline [expr {abs($width - $CORE_WIDTH) < 0.01 && abs($height - $CORE_HEIGHT) < 0.01}] \
    [format "core %.3f x %.3f um, settings %.3f x %.3f" $width $height $CORE_WIDTH $CORE_HEIGHT]
judge aspect [expr {abs($width / $height - $CORE_ASPECT_RATIO) < 0.01}] \
    [format "%.3f wide by tall, target %.2f" [expr {$width / $height}] $CORE_ASPECT_RATIO]

# utilization of the synthesized netlist and the macros
if {$stage eq "floorplan"} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {100 * $used / ([$core dx] * double([$core dy]))}]
    judge utilization [expr {abs($utilization - $CORE_UTILIZATION) <= $CORE_UTILIZATION_TOLERANCE}] \
        [format "%.2f%% of the core, target %.0f%% within %.1f points" $utilization $CORE_UTILIZATION $CORE_UTILIZATION_TOLERANCE]
}

# reserved M7 stripes: full height, equal and even, one third of the width
set m7 [$tech findLayer M7]
set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend stripes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}
set stripes [lsort -integer -index 0 $stripes]
set covered 0
set full 1
set widths {}
set pitches {}
set previous ""
foreach stripe $stripes {
    lassign $stripe left right bottom top
    incr covered [expr {$right - $left}]
    lappend widths [expr {$right - $left}]
    if {$bottom > [$die yMin] || $top < [$die yMax]} {
        set full 0
    }
    if {$previous ne ""} {
        lappend pitches [expr {$left - $previous}]
    }
    set previous $left
}
set share [expr {[llength $stripes] ? double($covered) / [$die dx] : 0}]
set even [expr {[llength $pitches] && [tcl::mathfunc::max {*}$pitches] - [tcl::mathfunc::min {*}$pitches] <= 2
    && [tcl::mathfunc::max {*}$widths] - [tcl::mathfunc::min {*}$widths] <= 2}]
set margin_left [expr {[lindex $stripes 0 0] - [$die xMin]}]
set margin_right [expr {[$die xMax] - [lindex $stripes end 1]}]
judge m7_reserved [expr {[llength $stripes] >= 2 && $full && $even && abs($share - 1.0 / 3) < 0.005
    && abs($margin_left - $margin_right) <= 2}] \
    [format "%d stripes over the full height, %.2f%% of the width, pitch %.3f um" \
        [llength $stripes] [expr {100 * $share}] [um [lindex $pitches 0]]]

# routing layers
set top_layer [$tech findLayer $MAX_ROUTING_LAYER]
set top_level [$top_layer getRoutingLevel]
set block_top [$block getMaxRoutingLayer]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
judge signal_layers [expr {$MAX_ROUTING_LAYER eq "M7" && $block_top > 0 && $block_top <= $top_level && ![llength $high_pins]}] \
    "signals routed up to $MAX_ROUTING_LAYER (the block's limit is level $block_top), pins above it: [llength $high_pins]"

# supply wires on M7 are via pads only, clear of the reserved stripes
set m7_wires 0
set m7_vias 0
set m7_in_stripes 0
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    if {$supply eq "NULL" || $supply eq ""} continue
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
                if {$m7 in $layers} {
                    incr m7_vias
                    foreach stripe $stripes {
                        if {[$box xMax] > [lindex $stripe 0] && [$box xMin] < [lindex $stripe 1]} {
                            incr m7_in_stripes
                        }
                    }
                }
            } elseif {[$box getTechLayer] eq $m7} {
                incr m7_wires
            }
        }
    }
}
if {$stage ne "floorplan"} {
    judge m7_supply [expr {!$m7_wires && !$m7_in_stripes}] \
        "supply straps on M7 $m7_wires, vias to M7 $m7_vias, of them in the reserved stripes $m7_in_stripes"
}

if {$stage eq "floorplan"} {
    if {[llength $failures]} {
        error "check_floorplan: FAIL ([join $failures {, }])"
    }
    puts "check_floorplan: PASS ($passes checks at the floorplan)"
    exit 0
}

# macros by the name of their wrapper
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [lindex [split [$inst getName] {./}] end-1] $inst
    }
}
judge macro_count [expr {[dict size $macros] == 8}] "[lsort [dict keys $macros]]"

# orientations of the floorplan's table: the pins of each pair face their channel,
# and the upper score banks are flipped so that their address pins meet the lower ones'
set orientations {k_ram0 MY k_ram1 R0 s_bank0 R180 s_bank1 MY s_bank2 MX s_bank3 R0 v_ram0 MY v_ram1 R0}
set wrong {}
dict for {name orient} $orientations {
    if {![dict exists $macros $name] || [[dict get $macros $name] getOrient] ne $orient} {
        lappend wrong $name
    }
}
judge macro_orientation [expr {![llength $wrong]}] "wrong: [expr {[llength $wrong] ? $wrong : {none}}]"

proc box_of {name} {
    global macros
    set box [[dict get $macros $name] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

if {[dict size $macros] == 8} {
    # legal: fixed, inside the core, apart
    set illegal {}
    dict for {name inst} $macros {
        lassign [box_of $name] x0 y0 x1 y1
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
            || $x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend illegal $name
        }
        dict for {other other_inst} $macros {
            if {$other ne $name} {
                lassign [box_of $other] u0 v0 u1 v1
                if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
                    lappend illegal $name
                }
            }
        }
    }
    judge macro_legal [expr {![llength $illegal]}] "fixed, inside the core and apart; faults: [lsort -unique $illegal]"

    # along the north edge, K against the west edge and V against the east edge,
    # each lower score bank right under its upper one
    set top_gap 0
    foreach name {k_ram0 k_ram1 s_bank0 s_bank2 v_ram0 v_ram1} {
        set top_gap [expr {max($top_gap, [$core yMax] - [lindex [box_of $name] 3])}]
    }
    foreach {upper lower} {s_bank0 s_bank1 s_bank2 s_bank3} {
        set top_gap [expr {max($top_gap, [lindex [box_of $upper] 1] - [lindex [box_of $lower] 3])}]
    }
    set west_gap [expr {[lindex [box_of k_ram0] 0] - [$core xMin]}]
    set east_gap [expr {[$core xMax] - [lindex [box_of v_ram1] 2]}]
    set order [expr {[lindex [box_of k_ram1] 2] < [lindex [box_of s_bank0] 0]
        && [lindex [box_of s_bank2] 2] < [lindex [box_of v_ram0] 0]}]
    judge macro_row [expr {[um $top_gap] < 0.1 && $west_gap == 0 && $east_gap == 0 && $order}] \
        [format "top edges within %.3f um of the core's or of the bank above, west %.3f um, east %.3f um, groups K, banks, V" \
            [um $top_gap] [um $west_gap] [um $east_gap]]

    # pin channels inside each pair
    set channels {}
    foreach {west east} {k_ram0 k_ram1 s_bank0 s_bank2 s_bank1 s_bank3 v_ram0 v_ram1} {
        lappend channels [um [expr {[lindex [box_of $east] 0] - [lindex [box_of $west] 2]}]]
    }
    set narrowest [tcl::mathfunc::min {*}$channels]
    judge macro_channels [expr {$narrowest >= 20.0}] [format "narrowest pin channel %.3f um, at least 20" $narrowest]

    # keep-outs: no row and no cell within the halo of a macro
    set halo_x [expr {round($MACRO_ROWS_HALO_X * $dbu)}]
    set halo_y [expr {round($MACRO_ROWS_HALO_Y * $dbu)}]
    set intruders 0
    set rows_inside 0
    dict for {name inst} $macros {
        lassign [box_of $name] x0 y0 x1 y1
        set x0 [expr {$x0 - $halo_x + 1}]
        set x1 [expr {$x1 + $halo_x - 1}]
        set y0 [expr {$y0 - $halo_y + 1}]
        set y1 [expr {$y1 + $halo_y - 1}]
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                incr rows_inside
            }
        }
        foreach cell [$block getInsts] {
            if {[[$cell getMaster] isBlock]} continue
            set box [$cell getBBox]
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                incr intruders
            }
        }
    }
    judge macro_keepout [expr {!$rows_inside && !$intruders && $MACRO_ROWS_HALO_X > 0 && $MACRO_ROWS_HALO_Y > 0}] \
        [format "halo %.2f x %.2f um: rows inside %d, cells inside %d" $MACRO_ROWS_HALO_X $MACRO_ROWS_HALO_Y $rows_inside $intruders]
}

# pin sides, the streams below the macros
set band_top [$core yMax]
dict for {name inst} $macros {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match s_axis_* $name]} {
        set ok [expr {[$box xMin] == [$die xMin] && $y < $band_top}]
    } elseif {[string match m_axis_* $name]} {
        set ok [expr {[$box xMax] == [$die xMax] && $y < $band_top}]
    } else {
        set ok [expr {[$box yMin] == [$die yMin]}]
    }
    if {!$ok} {
        lappend misplaced $name
    }
}
judge pin_sides [expr {![llength $misplaced]}] \
    "input stream west, output stream east, the rest south; misplaced [llength $misplaced] [lrange $misplaced 0 4]"

# scan chains, traced from each scan input through buffers, inverters and
# lockup latches; repair may rebuffer a scan input with an inverter behind a
# functional one
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc scan_next {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [regexp "^$::SCAN_OUT_PORT\\\[" [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $cell] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* $cell] && $pin eq "D"} {
                lappend found [list lockup $inst]
            } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match AND2* $cell] && $pin eq "A" && [string match scan_out_gate_* [$inst getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_port {net} {
    while {[set driver [driver_of $net]] ne ""} {
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

set lengths {}
set broken {}
set unlatched 0
set in_chains 0
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set scan_inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(\w+)\[\d+\]$} [$bterm getName] -> base] && $base eq $SCAN_IN_PORT} {
        lappend scan_inputs [$bterm getName]
    }
}
foreach bterm [lsort -dictionary $scan_inputs] {
    set net [[$block findBTerm $bterm] getNet]
    set length 0
    set clock ""
    set latched 0
    while 1 {
        set next [scan_next $net]
        if {[llength $next] != 1} {
            lappend broken "$bterm after $length flops ([llength $next] continuations)"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            break
        } elseif {$kind eq "lockup"} {
            set latched 1
            set net [[$object findITerm Q] getNet]
        } else {
            set flop_clock [clock_port [[$object findITerm CLK] getNet]]
            if {$clock ne "" && $flop_clock ne $clock && !$latched} {
                incr unlatched
            }
            set clock $flop_clock
            set latched 0
            incr length
            set net [[$object findITerm QN] getNet]
        }
        if {$length > $scan_flops} {
            lappend broken "$bterm loops"
            break
        }
    }
    lappend lengths $length
    incr in_chains $length
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
judge scan_chains [expr {[llength $lengths] == $SCAN_CHAINS && ![llength $broken] && $in_chains == $scan_flops && $scan_flops > 0}] \
    "[llength $lengths] chains of $lengths, $in_chains of $scan_flops scan flops; broken: [expr {[llength $broken] ? $broken : {none}}]"
judge scan_balance [expr {$longest > 0 && ($longest - $shortest) <= 0.05 * $longest}] \
    [format "lengths %d to %d, spread %.2f%% of the longest" $shortest $longest \
        [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100}]]
judge scan_lockup [expr {!$unlatched}] "crossings between the clock trees without a lockup latch: $unlatched"

if {[llength $failures]} {
    error "check_floorplan: FAIL ([join $failures {, }])"
}
puts "check_floorplan: PASS ($passes checks on the placed design)"
