source flow/settings.tcl

set failures {}
set lef_file $::env(ABSTRACT_LEF)
set def_file $::env(CHECK_DEF)

proc fail {reason {details ""}} {
    global failures
    if {$details ne ""} {
        puts "$reason: $details"
    }
    if {$reason ni $failures} {
        lappend failures $reason
    }
}

proc verdict {} {
    global failures
    if {[llength $failures]} {
        puts "check_abstract_lef: FAIL ([join $failures {, }])"
        exit 1
    }
    puts "check_abstract_lef: PASS"
}

proc listed {names} {
    set shown [lrange $names 0 9]
    if {[llength $names] > 10} {
        lappend shown "and [expr {[llength $names] - 10}] more"
    }
    join $shown " "
}

# the abstract alone, with the technology
foreach file [list $lef_file $def_file] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
if {[llength $failures]} verdict
read_lef $TECH_LEF
utl::teeStringBegin
set status [catch {read_lef $lef_file} message]
set messages [utl::teeStringEnd]
if {$status} {
    fail "LEF does not load" $message
    verdict
}
set warnings [regexp -all -line -inline {^\[(WARNING|ERROR|CRITICAL).*$} $messages]
if {[llength $warnings]} {
    fail "LEF reader warnings" [lindex $warnings 0]
}
set master [[ord::get_db] findMaster $DESIGN_NAME]
if {$master eq "NULL" || $master eq ""} {
    fail "no macro $DESIGN_NAME in the LEF"
    verdict
}

# the final layout
foreach vt $ASAP7_USE_VT {
    read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $MACRO_CELLS {
    read_lef $PLATFORM_DIR/lef/$macro.lef
}
if {[catch {read_def $def_file} message]} {
    fail "DEF does not load" $message
    verdict
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set width [$die dx]
set height [$die dy]
set outline [list 0 0 $width $height]

proc shifted {box} {
    global die_x die_y
    list [expr {[$box xMin] - $die_x}] [expr {[$box yMin] - $die_y}] \
        [expr {[$box xMax] - $die_x}] [expr {[$box yMax] - $die_y}]
}

proc plain {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc side {rect} {
    global width height
    lassign $rect x0 y0 x1 y1
    if {$x0 == 0} { return west }
    if {$x1 == $width} { return east }
    if {$y0 == 0} { return south }
    if {$y1 == $height} { return north }
    return inside
}

proc microns {rect} {
    global tech
    set dbu [$tech getDbUnitsPerMicron]
    join [lmap value $rect { format %.3f [expr {double($value) / $dbu}] }]
}

# the first piece of an area that no rectangle covers, or nothing
proc uncovered {area rects} {
    lassign $area area_x0 area_y0 area_x1 area_y1
    set edges [list $area_x0 $area_x1]
    foreach rect $rects {
        foreach x [list [lindex $rect 0] [lindex $rect 2]] {
            if {$x > $area_x0 && $x < $area_x1} {
                lappend edges $x
            }
        }
    }
    set edges [lsort -integer -unique $edges]
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
        set left [lindex $edges $i]
        set right [lindex $edges $i+1]
        set at $area_y0
        set gap_end $area_y1
        foreach span [lsort -integer -index 0 [lmap rect $rects {
            lassign $rect x0 y0 x1 y1
            if {$x0 > $left || $x1 < $right} continue
            list $y0 $y1
        }]] {
            lassign $span y0 y1
            if {$y0 > $at} {
                set gap_end [expr {min($y0, $area_y1)}]
                break
            }
            set at [expr {max($at, $y1)}]
        }
        if {$at < $area_y1} {
            return [list $left $at $right $gap_end]
        }
    }
    return ""
}

# outline
if {[$master getType] ne "BLOCK"} {
    fail "outline differs" "class [$master getType], not BLOCK"
}
if {[$master getWidth] != $width || [$master getHeight] != $height} {
    fail "outline differs" "size [microns [list [$master getWidth] [$master getHeight]]], die [microns [list $width $height]]"
}
lassign [$master getOrigin] origin_x origin_y
if {$origin_x != 0 || $origin_y != 0} {
    fail "outline differs" "origin [microns [list $origin_x $origin_y]]"
}
if {![$master getSymmetryX] || ![$master getSymmetryY] || [$master getSymmetryR90]} {
    fail "symmetry is not X Y"
}

# signal pins and the windows that keep them reachable
set def_pins [dict create]
set windows [dict create]
set supply_nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_nets [$bterm getName] [$bterm getSigType] [lmap box [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]] {
            [$box getTechLayer] getName
        }]
        continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set rect [shifted $box]
            lappend shapes [list [$layer getName] {*}$rect]
            set spacing [$layer getSpacing $height]
            lassign $rect x0 y0 x1 y1
            dict lappend windows [$layer getName] [list [$bterm getName] [list [expr {max(0, $x0 - $spacing)}] \
                [expr {max(0, $y0 - $spacing)}] [expr {min($width, $x1 + $spacing)}] [expr {min($height, $y1 + $spacing)}]]]
        }
    }
    dict set def_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}

set lef_pins [dict create]
set lef_supplies [dict create]
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] {*}[plain $box]]
        }
    }
    set entry [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set lef_supplies [$mterm getName] $entry
    } else {
        dict set lef_pins [$mterm getName] $entry
    }
}

set missing {}
set extra {}
set layers {}
set sides {}
set moved {}
set types {}
foreach name [lsort -dictionary [dict keys $def_pins]] {
    if {![dict exists $lef_pins $name]} {
        lappend missing $name
        continue
    }
    lassign [dict get $def_pins $name] def_direction def_use def_shapes
    lassign [dict get $lef_pins $name] lef_direction lef_use lef_shapes
    set def_layers [lsort -unique [lmap shape $def_shapes { lindex $shape 0 }]]
    set lef_layers [lsort -unique [lmap shape $lef_shapes { lindex $shape 0 }]]
    set def_sides [lsort -unique [lmap shape $def_shapes { side [lrange $shape 1 4] }]]
    set lef_sides [lsort -unique [lmap shape $lef_shapes { side [lrange $shape 1 4] }]]
    if {$def_layers ne $lef_layers} {
        lappend layers "$name ($lef_layers for $def_layers)"
    } elseif {$def_sides ne $lef_sides} {
        lappend sides "$name ($lef_sides for $def_sides)"
    } elseif {$def_shapes ne $lef_shapes} {
        lappend moved $name
    }
    if {$def_direction ne $lef_direction || $def_use ne $lef_use} {
        lappend types "$name ($lef_direction $lef_use for $def_direction $def_use)"
    }
}
foreach name [lsort -dictionary [dict keys $lef_pins]] {
    if {![dict exists $def_pins $name]} {
        lappend extra $name
    }
}
foreach {list reason} {
    missing "signal pin missing" extra "extra signal pin" layers "signal pin on another layer"
    sides "signal pin on another side" moved "signal pin moved or reshaped" types "signal pin direction or use differs"
} {
    if {[llength [set $list]]} {
        fail $reason [listed [set $list]]
    }
}
puts "[dict size $def_pins] signal pins in the DEF, [dict size $lef_pins] in the LEF"

# supply pins against the straps
set supply_level 0
foreach {name use pin_layers} $supply_nets {
    set pin_layers [lsort -unique $pin_layers]
    if {[llength $pin_layers] != 1} {
        fail "power pins differ from the straps" "$name has DEF pin shapes on '$pin_layers'"
        continue
    }
    set layer [$tech findLayer $pin_layers]
    set supply_level [expr {max($supply_level, [$layer getRoutingLevel])}]
    set straps {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                lappend straps [list [$layer getName] {*}[shifted $box]]
            }
        }
    }
    set straps [lsort $straps]
    if {![llength $straps]} {
        fail "power pins differ from the [$layer getName] straps" "$name has no straps in the DEF"
    } elseif {![dict exists $lef_supplies $name]} {
        fail "power pins differ from the [$layer getName] straps" "$name missing"
    } else {
        lassign [dict get $lef_supplies $name] lef_direction lef_use lef_shapes
        if {$lef_use ne $use} {
            fail "power pins differ from the [$layer getName] straps" "$name is USE $lef_use"
        }
        if {$lef_shapes ne $straps} {
            fail "power pins differ from the [$layer getName] straps" \
                "$name has [llength $lef_shapes] shapes in the LEF, [llength $straps] straps in the DEF"
        }
        puts "$name: [llength $straps] [$layer getName] straps"
    }
}
foreach name [dict keys $lef_supplies] {
    if {$name ni $supply_nets} {
        fail "power pins differ from the straps" "$name is not a supply of the DEF"
    }
}
if {!$supply_level} {
    fail "no supply pins in the DEF"
}

# reserved stripes
set top_layer [$tech findLayer $MAX_ROUTING_LAYER]
set top_level [$top_layer getRoutingLevel]
set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $top_layer} {
        lappend stripes [shifted $box]
    }
}
puts "[llength $stripes] reserved stripes on $MAX_ROUTING_LAYER in the DEF"
if {![llength $stripes]} {
    fail "no reserved stripes in the DEF"
}
foreach stripe $stripes {
    lassign $stripe x0 y0 x1 y1
    if {[list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] ni $stripes || $y0 != 0 || $y1 != $height} {
        fail "reserved stripes not symmetric under SYMMETRY X Y" [microns $stripe]
    }
}

# obstructions by layer
set obstructions [dict create]
foreach box [$master getObstructions] {
    set rect [plain $box]
    dict lappend obstructions [[$box getTechLayer] getName] $rect
    if {[uncovered $rect [list $outline]] ne ""} {
        fail "obstruction outside the outline" "[[$box getTechLayer] getName] [microns $rect]"
    }
}
set planned {}
foreach layer [$tech getLayers] {
    set name [$layer getName]
    set rects [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
    set pin_windows [expr {[dict exists $windows $name] ? [dict get $windows $name] : {}}]
    switch [$layer getType] {
        ROUTING {
            set level [$layer getRoutingLevel]
            if {$level == $top_level} {
                lappend planned $name
                foreach rect $rects {
                    foreach stripe $stripes {
                        if {[overlaps $rect $stripe]} {
                            fail "reserved stripe obstructed on $name" "[microns $rect] over the stripe [microns $stripe]"
                        }
                    }
                }
                set open [uncovered $outline [concat $rects $stripes]]
                if {$open ne ""} {
                    fail "$name open outside the reserved stripes" [microns $open]
                }
            } elseif {$level < $supply_level} {
                lappend planned $name
                set open [uncovered $outline [concat $rects [lmap window $pin_windows { lindex $window 1 }]]]
                if {$open ne ""} {
                    fail "$name open outside the pin windows" [microns $open]
                }
                set blocked {}
                foreach window $pin_windows {
                    foreach rect $rects {
                        if {[overlaps $rect [lindex $window 1]]} {
                            lappend blocked [lindex $window 0]
                            break
                        }
                    }
                }
                if {[llength $blocked]} {
                    fail "signal pin not reachable on $name" [listed [lsort -unique $blocked]]
                }
            }
        }
        CUT {
            set below [$layer getLowerLayer]
            set above [$layer getUpperLayer]
            if {$below ne "NULL" && $above ne "NULL" && [$below getRoutingLevel] >= 1 && [$above getRoutingLevel] <= $top_level + 1} {
                lappend planned $name
                set open [uncovered $outline $rects]
                if {$open ne ""} {
                    fail "$name open" [microns $open]
                }
            }
        }
    }
}
foreach name [dict keys $obstructions] {
    if {$name ni $planned} {
        fail "obstruction on $name" "[llength [dict get $obstructions $name]] rectangles"
    }
}
puts "obstructed layers: $planned"

verdict
