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
        lappend stripes [list [$box xMin] [$box xMax]]
        incr covered [expr {[$box xMax] - [$box xMin]}]
    }
}
set share [expr {double($covered) / [$die dx]}]
puts [format "%d reserved stripes on %s, %.2f%% of the width" [llength $stripes] $MAX_ROUTING_LAYER [expr {100 * $share}]]

proc in_stripe {x0 x1} {
    global stripes
    foreach stripe $stripes {
        if {$x1 > [lindex $stripe 0] && $x0 < [lindex $stripe 1]} {
            return 1
        }
    }
    return 0
}

# every wire and via of the signal and clock nets
set in_stripes {}
set above {}
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
        incr shapes
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
        } else {
            set levels [list [[$shape getTechLayer] getRoutingLevel]]
        }
        if {[tcl::mathfunc::max {*}$levels] > $top_level} {
            lappend above [$net getName]
        } elseif {$top_level in $levels && [in_stripe [$shape xMin] [$shape xMax]]} {
            lappend in_stripes [$net getName]
        }
    }
}

# pins of the ports
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level > $top_level} {
                lappend above [$bterm getName]
            } elseif {$level == $top_level && [in_stripe [$box xMin] [$box xMax]]} {
                lappend in_stripes [$bterm getName]
            }
        }
    }
}

set in_stripes [lsort -unique $in_stripes]
set above [lsort -unique $above]
puts "$shapes wire and via shapes of signal nets read"
puts "signal nets in the reserved stripes: [llength $in_stripes] [lrange $in_stripes 0 9]"
puts "signal nets above $MAX_ROUTING_LAYER: [llength $above] [lrange $above 0 9]"
if {!$shapes || [llength $stripes] < 2 || abs($share - $M7_RESERVED_SHARE) > 0.005 || [llength $in_stripes] || [llength $above]} {
    error "check_m7_reservation: FAIL"
}
puts "check_m7_reservation: PASS"
