source flow/settings.tcl
set_thread_count $NUM_CORES
source flow/liberty.tcl
read_db $RESULTS_DIR/2_5_scan_swap.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc dbu {value} {
    global dbu
    expr {round($value * $dbu)}
}

# macro columns: the x ranges that macros take, stacked macros merged
set macro_bottom [$core yMax]
set ranges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ranges [list [$box xMin] [$box xMax]]
        set macro_bottom [expr {min($macro_bottom, [$box yMin])}]
    }
}
set columns {}
foreach range [lsort -integer -index 0 $ranges] {
    lassign $range left right
    if {[llength $columns] && $left <= [lindex $columns end 1]} {
        lset columns end 1 [expr {max($right, [lindex $columns end 1])}]
    } else {
        lappend columns $range
    }
}

# Areas that take spare clusters: the logic band below the macros, and every
# gap between macro columns (the three pin channels and the two gaps between
# groups), each shrunk by the halo that the rows keep from a macro.
set halo_x [dbu $MACRO_ROWS_HALO_X]
set halo_y [dbu $MACRO_ROWS_HALO_Y]
set band [list [$core xMin] [$core yMin] [$core xMax] [expr {$macro_bottom - $halo_y}]]
set channels {}
for {set i 1} {$i < [llength $columns]} {incr i} {
    set left [expr {[lindex $columns $i-1 1] + $halo_x}]
    set right [expr {[lindex $columns $i 0] - $halo_x}]
    if {$right - $left >= [dbu $SPARE_MIN_CHANNEL]} {
        lappend channels [list $left $macro_bottom $right [$core yMax]]
    }
}
puts "spare areas: band [lmap value $band { format %.3f [um $value] }], [llength $channels] channels"

# Cluster centres. The band takes a grid at the spare pitch. A channel takes
# one column, with as many clusters as keep every point of it within the
# spare distance, Manhattan, of a centre.
set centres {}
set band_width [expr {[lindex $band 2] - [lindex $band 0]}]
set band_height [expr {[lindex $band 3] - [lindex $band 1]}]
set band_columns [expr {max(1, round($band_width / double([dbu $SPARE_PITCH])))}]
set band_rows [expr {max(1, round($band_height / double([dbu $SPARE_PITCH])))}]
for {set row 0} {$row < $band_rows} {incr row} {
    for {set column 0} {$column < $band_columns} {incr column} {
        lappend centres [list band \
            [expr {[lindex $band 0] + round(($column + 0.5) * $band_width / $band_columns)}] \
            [expr {[lindex $band 1] + round(($row + 0.5) * $band_height / $band_rows)}]]
    }
}
set channel_index 0
foreach channel $channels {
    lassign $channel left bottom right top
    set half_width [expr {($right - $left) / 2.0}]
    set reach [expr {2.0 * ([dbu $SPARE_DISTANCE] - $half_width)}]
    set count [expr {int(ceil(($top - $bottom) / $reach))}]
    for {set row 0} {$row < $count} {incr row} {
        lappend centres [list channel$channel_index [expr {($left + $right) / 2}] \
            [expr {$bottom + round(($row + 0.5) * ($top - $bottom) / double($count))}]]
    }
    incr channel_index
}
puts "spare clusters: [llength $centres], band $band_columns by $band_rows"
if {[llength $centres] != $SPARE_CLUSTER_COUNT} {
    error "the grid gives [llength $centres] spare clusters, the settings $SPARE_CLUSTER_COUNT"
}

# cells already placed, by row, so that a spare never overlaps a tap
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc free_at {row x width} {
    global taken
    set y [[$row getBBox] yMin]
    if {![dict exists $taken $y]} {
        return 1
    }
    foreach span [dict get $taken $y] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

# the row whose span holds x and y, or the nearest one that does at x
proc row_near {x y} {
    global block
    set best ""
    set best_distance 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    return $best
}

proc row_at {x y} {
    global block
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && $x >= [$box xMin] && $x <= [$box xMax]} {
            return $row
        }
    }
    return ""
}

# Lays masters left to right in one row, centred on x, each at the first free
# site; returns the instances' places, or an empty list where they don't fit.
proc lay_row {row x names_masters} {
    global db site_width SPARE_CELL_GAP
    set gap [expr {$SPARE_CELL_GAP * $site_width}]
    set box [$row getBBox]
    set total 0
    foreach {name master} $names_masters {
        incr total [expr {[[$db findMaster $master] getWidth] + $gap}]
    }
    set cursor [expr {$x - $total / 2}]
    set cursor [expr {[$box xMin] + (($cursor - [$box xMin]) / $site_width) * $site_width}]
    set places {}
    foreach {name master} $names_masters {
        set width [[$db findMaster $master] getWidth]
        while {$cursor + $width <= [$box xMax] && ![free_at $row $cursor $width]} {
            incr cursor $site_width
        }
        if {$cursor < [$box xMin] || $cursor + $width > [$box xMax]} {
            return {}
        }
        lappend places $name $master $cursor [$box yMin] [$row getOrient]
        incr cursor [expr {$width + $gap}]
    }
    return $places
}

proc place_cells {places} {
    global db block taken
    set insts {}
    foreach {name master x y orient} $places {
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        lappend insts $inst
    }
    return $insts
}

# One cluster: fourteen cells in two rows, each row under its own flip-flop.
set lower_row_cells {
    flop_0 SDFHx1_ASAP7_75t_R aoi22 AOI22x1_ASAP7_75t_R nand2_0 NAND2x1_ASAP7_75t_R
    nand2_lvt NAND2x1_ASAP7_75t_L nor2_0 NOR2x1_ASAP7_75t_R inv_0 INVx1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R
}
set upper_row_cells {
    flop_1 SDFHx1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R nor2_1 NOR2x1_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R inv_lvt INVx1_ASAP7_75t_L tiehi TIEHIx1_ASAP7_75t_R
}

set scan_enable [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
set core_clock [[$block findBTerm core_clk] getNet]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set index 0
set spares {}
foreach centre $centres {
    lassign $centre area x y
    set prefix [format "%s%02d_" $SPARE_PREFIX $index]
    set lower [row_near $x [expr {$y - $row_height / 2}]]
    set upper [row_at $x [[$lower getBBox] yMax]]
    if {$upper eq ""} {
        set upper $lower
        set lower [row_at $x [expr {[[$upper getBBox] yMin] - $row_height}]]
    }
    set places {}
    foreach {row cells} [list $lower $lower_row_cells $upper $upper_row_cells] {
        set named {}
        foreach {name master} $cells {
            lappend named $prefix$name $master
        }
        set laid [lay_row $row $x $named]
        if {![llength $laid]} {
            error "cluster $index at [format {%.3f %.3f} [um $x] [um $y]] does not fit its row"
        }
        lappend places {*}$laid
    }
    set insts [place_cells $places]

    # every input low from the cluster's TIELO, but the flip-flops' scan
    # input, scan enable and clock; outputs stay open
    set tie [odb::dbNet_create $block ${prefix}low]
    [[$block findInst ${prefix}tielo] findITerm L] connect $tie
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SE"} {
                $iterm connect $scan_enable
            } elseif {[string match SDFH* $master] && $pin eq "CLK"} {
                $iterm connect $core_clock
            } elseif {[string match SDFH* $master] && $pin eq "SI"} {
                continue
            } else {
                $iterm connect $tie
            }
        }
    }
    $tie setDoNotTouch 1
    lappend spares {*}$insts
    set box [[lindex $insts 0] getBBox]
    puts [format "cluster %02d %-9s %8.3f %8.3f" $index $area [um $x] [um $y]]
    incr index
}

# The revision's tie cells stand in pairs, side by side, in a row of their own
# beside the register block's read port, which placement then pulls to them.
set pins {}
foreach bterm [$block getBTerms] {
    if {[regexp {^s_axil_(rdata|araddr)\[} [$bterm getName]]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend pins [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
if {![llength $pins]} {
    error "no read port pins"
}
set revision_x [expr {round([tcl::mathop::+ {*}$pins] / double([llength $pins]))}]
set revision_row [row_near $revision_x [expr {[$core yMin] + [dbu $REVISION_ROW_HEIGHT]}]]
set pairs {}
for {set bit 0} {$bit < 8} {incr bit} {
    foreach side {high low} {
        set inst [$block findInst $REVISION_INSTANCE.u_${side}_$bit]
        if {$inst eq "NULL"} {
            error "no revision tie cell $REVISION_INSTANCE.u_${side}_$bit"
        }
        lappend pairs [$inst getName] [[$inst getMaster] getName]
    }
}
set laid [lay_row $revision_row $revision_x $pairs]
if {![llength $laid]} {
    error "the revision pairs do not fit their row"
}
set revision_cells {}
foreach {name master x y orient} $laid {
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend revision_cells $inst
}
puts [format "revision pairs: %s to %s at %.3f %.3f" [lindex $laid 0] [lindex $laid end-4] \
    [um [lindex $laid 2]] [um [lindex $laid 3]]]

# No repair, buffer, resize, Vt swap or removal may touch a spare or a
# revision tie cell from here on.
foreach inst [concat $spares $revision_cells] {
    $inst setDoNotTouch 1
}
global_connect

set count [llength $spares]
set masters {}
foreach inst $spares {
    dict incr masters [[$inst getMaster] getName]
}
puts "spare cells: $count in $index clusters"
dict for {master number} $masters {
    puts "  $master $number"
}
write_db $RESULTS_DIR/2_6_spares.odb
