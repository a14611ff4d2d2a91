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

# outline: the die is the core of the settings and its margin on each side,
# and the core holds the whole rows and sites that fit in it
set width [um [$core dx]]
set height [um [$core dy]]
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [um [$row_box dy]]
set rows_fit [expr {int(floor($CORE_HEIGHT / $row_height + 1e-6))}]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
judge outline [expr {abs($die_width - $CORE_WIDTH - 2 * $CORE_MARGIN) < 0.01
    && abs($die_height - $CORE_HEIGHT - 2 * $CORE_MARGIN) < 0.01
    && abs($width - $CORE_WIDTH) < 0.01 && abs($height - $rows_fit * $row_height) < 0.01}] \
    [format "die %.3f x %.3f um, core %.3f x %.3f um (%d rows); settings %.3f x %.3f with %.2f um margins" \
        $die_width $die_height $width $height $rows_fit $CORE_WIDTH $CORE_HEIGHT $CORE_MARGIN]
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
        [format "%.2f%% of the core, target %.1f%% within %.1f points" $utilization $CORE_UTILIZATION $CORE_UTILIZATION_TOLERANCE]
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

proc box_of {name} {
    global macros
    set box [[dict get $macros $name] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# A level that gives no macro table and no pin regions in its settings has the
# released floorplan, whose tables stand in their own file.
if {![info exists MACRO_TABLE] && ![info exists PIN_REGIONS]} {
    source flow/floorplan_table.tcl
}

# macro table: place, orientation and the core edges each macro touches. The
# macro stage snaps each macro down onto M4 tracks, so an edge within 0.1 um
# of the core's counts as touching it.
if {![info exists MACRO_PLACE_TOLERANCE]} {
    set MACRO_PLACE_TOLERANCE 0.15
}
set sides {west east north south}
set reach [expr {round(0.1 * $dbu)}]
set wrong {}
set listed {}
if {![info exists MACRO_TABLE] || [catch {llength $MACRO_TABLE}]} {
    lappend wrong "no readable MACRO_TABLE"
    set MACRO_TABLE {}
}
if {![string is double -strict $MACRO_PLACE_TOLERANCE] || $MACRO_PLACE_TOLERANCE < 0} {
    lappend wrong "tolerance '$MACRO_PLACE_TOLERANCE'"
    set MACRO_PLACE_TOLERANCE 0
}
set tolerance [expr {round($MACRO_PLACE_TOLERANCE * $dbu)}]
foreach row $MACRO_TABLE {
    if {[catch {llength $row} fields] || $fields != 5} {
        lappend wrong "malformed row {$row}"
        continue
    }
    lassign $row name orient x y edges
    if {$orient ni {R0 MY MX R180} || ![string is double -strict $x] || ![string is double -strict $y]
        || [catch {lsort -unique $edges} unique] || [llength $unique] != [llength $edges]
        || [llength [lsort -unique [concat $sides $edges]]] != [llength $sides]} {
        lappend wrong "malformed row {$row}"
        continue
    }
    if {$name in $listed} {
        lappend wrong "$name listed twice"
        continue
    }
    lappend listed $name
    if {![dict exists $macros $name]} {
        lappend wrong "$name not in the design"
        continue
    }
    lassign [box_of $name] x0 y0 x1 y1
    set left [expr {$x0 - [$die xMin]}]
    set bottom [expr {$y0 - [$die yMin]}]
    if {abs($left - round($x * $dbu)) > $tolerance || abs($bottom - round($y * $dbu)) > $tolerance} {
        lappend wrong [format "%s at (%.3f, %.3f), table (%.3f, %.3f)" $name [um $left] [um $bottom] $x $y]
    }
    set inst_orient [[dict get $macros $name] getOrient]
    if {$inst_orient ne $orient} {
        lappend wrong "$name $inst_orient, table $orient"
    }
    set touched {}
    foreach edge $sides gap [list [expr {$x0 - [$core xMin]}] [expr {[$core xMax] - $x1}] \
            [expr {[$core yMax] - $y1}] [expr {$y0 - [$core yMin]}]] {
        if {abs($gap) <= $reach} {
            lappend touched $edge
        }
    }
    if {[lsort $touched] ne [lsort $edges]} {
        lappend wrong "$name touches [expr {[llength $touched] ? $touched : {no edge}}], table [expr {[llength $edges] ? $edges : {no edge}}]"
    }
}
foreach name [lsort [dict keys $macros]] {
    if {$name ni $listed} {
        lappend wrong "$name has no row"
    }
}
judge macro_table [expr {[llength $listed] && ![llength $wrong]}] \
    [format "%d rows, place within %.3f um, orientation, core edges touched; faults: %s" \
        [llength $MACRO_TABLE] $MACRO_PLACE_TOLERANCE [expr {[llength $wrong] ? [join $wrong {; }] : {none}}]]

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

# pin regions: every signal pin on the edge and within the span of the first
# row that matches its name
set regions {}
set malformed {}
if {![info exists PIN_REGIONS] || [catch {llength $PIN_REGIONS}]} {
    lappend malformed "no readable PIN_REGIONS"
    set PIN_REGIONS {}
}
foreach row $PIN_REGIONS {
    if {[catch {llength $row} fields] || $fields != 4} {
        lappend malformed $row
        continue
    }
    lassign $row pattern side low high
    if {$side ni $sides || ![string is double -strict $low] || ![string is double -strict $high] || $low > $high} {
        lappend malformed $row
        continue
    }
    lappend regions $row
}
set counts [lrepeat [llength $regions] 0]
set misplaced {}
set unmatched {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set index 0
    foreach row $regions {
        if {[string match [lindex $row 0] $name]} break
        incr index
    }
    if {$index == [llength $regions]} {
        lappend unmatched $name
        continue
    }
    lset counts $index [expr {[lindex $counts $index] + 1}]
    lassign [lindex $regions $index] pattern side low high
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} {
        lappend misplaced $name
        continue
    }
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
    switch $side {
        west {set ok [expr {[$box xMin] == [$die xMin]}]; set along $y}
        east {set ok [expr {[$box xMax] == [$die xMax]}]; set along $y}
        south {set ok [expr {[$box yMin] == [$die yMin]}]; set along $x}
        north {set ok [expr {[$box yMax] == [$die yMax]}]; set along $x}
    }
    if {!$ok || [um $along] < $low || [um $along] > $high} {
        lappend misplaced $name
    }
}
proc some {items} {
    expr {[llength $items] ? "[llength $items] ([join [lrange $items 0 4] {, }])" : "none"}
}
set summary [lmap row $regions count $counts {format "%s %s %g to %g um: %d" {*}$row $count}]
judge pin_regions [expr {[llength $regions] && ![llength $malformed] && ![llength $misplaced] && ![llength $unmatched]}] \
    "[expr {[llength $summary] ? [join $summary {, }] : {no regions}}]; misplaced [some $misplaced]; unmatched [some $unmatched]; malformed rows [some $malformed]"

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
