source flow/settings.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set width [$die dx]
set height [$die dy]
set outline [list 0 0 $width $height]
set digits [string length [expr {$dbu - 1}]]

proc microns {args} {
    global dbu digits
    join [lmap value $args { format %.${digits}f [expr {double($value) / $dbu}] }]
}

proc shifted {box} {
    global die_x die_y
    list [expr {[$box xMin] - $die_x}] [expr {[$box yMin] - $die_y}] \
        [expr {[$box xMax] - $die_x}] [expr {[$box yMax] - $die_y}]
}

proc side {rect} {
    global width height
    lassign $rect x0 y0 x1 y1
    if {$x0 == 0} { return west }
    if {$x1 == $width} { return east }
    if {$y0 == 0} { return south }
    if {$y1 == $height} { return north }
    return ""
}

proc free_intervals {low high intervals} {
    set free {}
    set at $low
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval start end
        if {$start > $at} {
            lappend free [list $at [expr {min($start, $high)}]]
        }
        set at [expr {max($at, $end)}]
        if {$at >= $high} break
    }
    if {$at < $high} {
        lappend free [list $at $high]
    }
    return $free
}

# an area less some holes, as rectangles in vertical slabs
proc slabs {area holes} {
    lassign $area area_x0 area_y0 area_x1 area_y1
    set edges [list $area_x0 $area_x1]
    foreach hole $holes {
        foreach x [list [lindex $hole 0] [lindex $hole 2]] {
            if {$x > $area_x0 && $x < $area_x1} {
                lappend edges $x
            }
        }
    }
    set edges [lsort -integer -unique $edges]
    set rects {}
    set previous {}
    set start $area_x0
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
        set left [lindex $edges $i]
        set right [lindex $edges $i+1]
        set spans [lmap hole $holes {
            lassign $hole x0 y0 x1 y1
            if {$x0 > $left || $x1 < $right} continue
            list $y0 $y1
        }]
        set gaps [free_intervals $area_y0 $area_y1 $spans]
        if {$gaps ne $previous} {
            foreach gap $previous {
                lappend rects [list $start [lindex $gap 0] $left [lindex $gap 1]]
            }
            set previous $gaps
            set start $left
        }
    }
    foreach gap $previous {
        lappend rects [list $start [lindex $gap 0] $area_x1 [lindex $gap 1]]
    }
    return $rects
}

proc transposed {rects} {
    lmap rect $rects { lassign $rect x0 y0 x1 y1; list $y0 $x0 $y1 $x1 }
}

# the same cut along whichever axis gives fewer rectangles
proc obstruction {area holes} {
    set vertical [slabs $area $holes]
    set horizontal [transposed [slabs [lindex [transposed [list $area]] 0] [transposed $holes]]]
    expr {[llength $horizontal] < [llength $vertical] ? $horizontal : $vertical}
}

# signal pins
# The obstruction of a pin layer leaves a window around each pin, its shape
# widened by the layer's spacing to wide metal (USEMINSPACING OBS OFF) and
# clipped to the outline. A wire from outside then reaches the pin along its
# track without coming too close to the obstruction.
set pins {}
set windows [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set rect [shifted $box]
            if {[side $rect] eq ""} {
                error "abstract_lef: pin [$bterm getName] does not reach the outline"
            }
            set spacing [$layer getSpacing $height]
            lassign $rect x0 y0 x1 y1
            dict lappend windows [$layer getName] [list [expr {max(0, $x0 - $spacing)}] [expr {max(0, $y0 - $spacing)}] \
                [expr {min($width, $x1 + $spacing)}] [expr {min($height, $y1 + $spacing)}]]
            lappend shapes [list [$layer getName] $rect]
        }
    }
    if {![llength $shapes]} {
        error "abstract_lef: pin [$bterm getName] has no shape"
    }
    lappend pins [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $shapes]
}
set pins [lsort -dictionary -index 0 $pins]

# supply pins on the straps of the top supply layer
set supplies {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set layers [lsort -unique [lmap box [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]] {
        [$box getTechLayer] getName
    }]]
    if {[llength $layers] != 1} {
        error "abstract_lef: supply pin [$bterm getName] on layers '$layers'"
    }
    set supply_layer [$tech findLayer [lindex $layers 0]]
    set straps {}
    foreach swire [[$bterm getNet] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $supply_layer} {
                lappend straps [shifted $box]
            }
        }
    }
    if {![llength $straps]} {
        error "abstract_lef: no [$supply_layer getName] straps on [$bterm getName]"
    }
    lappend supplies [list [$bterm getName] [$bterm getSigType] [$supply_layer getName] [lsort -integer -index 0 $straps]]
}
if {[llength $supplies] != 2} {
    error "abstract_lef: [llength $supplies] supply pins, expected VDD and VSS"
}
set supply_level [$supply_layer getRoutingLevel]

# reserved stripes, as the floorplan obstructed them
set top_signal [$tech findLayer $MAX_ROUTING_LAYER]
set top_level [$top_signal getRoutingLevel]
set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $top_signal} {
        lappend stripes [shifted $box]
    }
}
if {![llength $stripes]} {
    error "abstract_lef: no reserved stripes on $MAX_ROUTING_LAYER"
}

# obstructions by layer
# The cut layers up to the one between the top signal layer and the layer
# above it are obstructed too, so that no via drops from an open stripe into
# the block or rises from it onto the block's own grid.
set obstructions {}
foreach layer [$tech getLayers] {
    set name [$layer getName]
    switch [$layer getType] {
        ROUTING {
            set level [$layer getRoutingLevel]
            if {$level < $top_level} {
                set rects [obstruction $outline [expr {[dict exists $windows $name] ? [dict get $windows $name] : {}}]]
            } elseif {$level == $top_level} {
                set rects [obstruction $outline $stripes]
            } elseif {$level < $supply_level} {
                set rects [list $outline]
            } else {
                continue
            }
        }
        CUT {
            set below [$layer getLowerLayer]
            set above [$layer getUpperLayer]
            if {$below eq "NULL" || $above eq "NULL" || [$below getRoutingLevel] < 1 || [$above getRoutingLevel] > $top_level + 1} continue
            set rects [list $outline]
        }
        default {
            continue
        }
    }
    lappend obstructions [list $name $rects]
}

# the macro
set lef_file $::env(ABSTRACT_LEF)
file mkdir [file dirname $lef_file]
set partial $lef_file.partial
set out [open $partial w]
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out ""
puts $out "UNITS"
puts $out "  DATABASE MICRONS [$tech getLefUnits] ;"
puts $out "END UNITS"
puts $out ""
puts $out "MACRO $DESIGN_NAME"
puts $out "  CLASS BLOCK ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  FOREIGN $DESIGN_NAME 0 0 ;"
puts $out "  SIZE [microns $width] BY [microns $height] ;"
# Either mirror keeps each stripe on a stripe, since the stripes lie evenly
# about the centre lines. A rotation would turn them across the chip's buses.
puts $out "  SYMMETRY X Y ;"

foreach pin $pins {
    lassign $pin name direction use shapes
    puts $out "  PIN $name"
    puts $out "    DIRECTION $direction ;"
    puts $out "    USE $use ;"
    puts $out "    PORT"
    foreach shape $shapes {
        lassign $shape layer rect
        puts $out "      LAYER $layer ;"
        puts $out "        RECT [microns {*}$rect] ;"
    }
    puts $out "    END"
    puts $out "  END $name"
}

foreach supply $supplies {
    lassign $supply name use layer straps
    puts $out "  PIN $name"
    puts $out "    DIRECTION INOUT ;"
    puts $out "    USE $use ;"
    puts $out "    PORT"
    puts $out "      LAYER $layer ;"
    foreach rect $straps {
        puts $out "        RECT [microns {*}$rect] ;"
    }
    puts $out "    END"
    puts $out "  END $name"
}

puts $out "  OBS"
foreach layer_rects $obstructions {
    lassign $layer_rects layer rects
    puts $out "    LAYER $layer ;"
    foreach rect $rects {
        puts $out "      RECT [microns {*}$rect] ;"
    }
}
puts $out "  END"
puts $out "END $DESIGN_NAME"
puts $out ""
puts $out "END LIBRARY"
close $out
file rename -force $partial $lef_file

# summary
foreach supply $supplies {
    lassign $supply name use layer straps
    puts "$name on [llength $straps] $layer straps"
}
puts "[llength $pins] signal pins"
puts "[llength $stripes] reserved stripes left open on $MAX_ROUTING_LAYER"
foreach layer_rects $obstructions {
    puts "obstruction on [lindex $layer_rects 0]: [llength [lindex $layer_rects 1]] rectangles"
}
puts "abstract_lef: wrote $lef_file"
