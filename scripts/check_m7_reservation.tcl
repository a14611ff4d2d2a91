source flow/settings.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [$tech findLayer $MAX_ROUTING_LAYER]
set top_level [$m7 getRoutingLevel]

# the reserved stripes, as the floorplan obstructed them
set stripes {}
set covered 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend stripes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr covered [expr {[$box xMax] - [$box xMin]}]
    }
}
set share [expr {double($covered) / [$die dx]}]
puts [format "%d reserved stripes on %s, %.2f%% of the width" [llength $stripes] $MAX_ROUTING_LAYER [expr {100 * $share}]]

set in_stripes {}
set above {}
set m7_shapes 0

# An M7 shape counts when it overlaps a stripe by any area; one that only
# abuts a stripe's edge is clear of it.
proc judge_m7 {kind name x0 y0 x1 y1} {
    global stripes in_stripes dbu m7_shapes
    incr m7_shapes
    foreach stripe $stripes {
        lassign $stripe left bottom right top
        if {$x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top} {
            lappend in_stripes [format "%s %s (%.3f %.3f) to (%.3f %.3f)" $kind $name \
                [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
                [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
            return
        }
    }
}

# The M7 enclosure of a via is judged by itself, because the bounding box of
# the whole via also holds the wider enclosure on M6 or M8.
proc judge_via {kind name via x y} {
    global m7
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $m7} {
            judge_m7 "$kind via [$via getName]" $name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
    }
}

# routed wires and vias of every net
set signal_shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        incr signal_shapes
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set bottom [[$via getBottomLayer] getRoutingLevel]
            set top [[$via getTopLayer] getRoutingLevel]
            if {$top > $top_level && !$supply} {
                lappend above [$net getName]
            }
            if {$top_level in [list $bottom $top]} {
                set origin [$via getBBox]
                judge_via wire [$net getName] $via [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}]
            }
        } else {
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level > $top_level && !$supply} {
                lappend above [$net getName]
            } elseif {$level == $top_level} {
                judge_m7 wire [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
}

# special wires and vias of every net, the power grid among them
set special_shapes 0
set supply_shapes 0
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            incr special_shapes
            if {$supply} {
                incr supply_shapes
            }
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                if {$m7 in [list [$via getBottomLayer] [$via getTopLayer]]} {
                    lassign [$box getViaXY] x y
                    judge_via special [$net getName] $via $x $y
                }
            } elseif {[$box getTechLayer] eq $m7} {
                judge_m7 "special wire" [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# pins of the ports, supply pins included
set pins 0
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr pins
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level > $top_level && !$supply} {
                lappend above [$bterm getName]
            } elseif {$level == $top_level} {
                judge_m7 pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

set above [lsort -unique $above]
puts "$signal_shapes routed wire and via shapes read"
puts "$special_shapes special wire and via shapes read, $supply_shapes of them on supply nets"
puts "$pins pin shapes read"
puts "$MAX_ROUTING_LAYER shapes in the reserved stripes: [llength $in_stripes] of $m7_shapes"
foreach offender [lrange $in_stripes 0 19] {
    puts "  $offender"
}
puts "signal nets above $MAX_ROUTING_LAYER: [llength $above] [lrange $above 0 9]"

set failures {}
if {!$signal_shapes} {
    lappend failures "no routed shapes read"
}
if {!$supply_shapes} {
    lappend failures "no special shapes of a supply net read"
}
if {[llength $stripes] < 2 || abs($share - $M7_RESERVED_SHARE) > 0.005} {
    lappend failures [format "%d stripes over %.2f%% of the width" [llength $stripes] [expr {100 * $share}]]
}
if {[llength $in_stripes]} {
    lappend failures "[llength $in_stripes] shapes in the reserved stripes"
}
if {[llength $above]} {
    lappend failures "[llength $above] signal nets above $MAX_ROUTING_LAYER"
}
if {[llength $failures]} {
    error "check_m7_reservation: FAIL ([join $failures {, }])"
}
puts "check_m7_reservation: PASS"
