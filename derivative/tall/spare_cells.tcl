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

# Macro rows: the north row holds every macro whose top lies at the core's top
# edge, the bank group the rest. Each is found from the macros' boxes.
set halo_x [dbu $MACRO_ROWS_HALO_X]
set halo_y [dbu $MACRO_ROWS_HALO_Y]
set north {}
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$core yMax] - [$box yMax] < [dbu 0.1]} {
        lappend north $entry
    } else {
        lappend banks $entry
    }
}
if {![llength $north] || ![llength $banks]} {
    error "spare areas: [llength $north] macros along the north edge and [llength $banks] below them"
}

proc extent {boxes index pick} {
    tcl::mathfunc::$pick {*}[lmap box $boxes { lindex $box $index }]
}

# the x ranges that a row's macros take, stacked macros merged
proc columns_of {boxes} {
    set columns {}
    foreach box [lsort -integer -index 0 $boxes] {
        lassign $box left bottom right
        if {[llength $columns] && $left <= [lindex $columns end 1]} {
            lset columns end 1 [expr {max($right, [lindex $columns end 1])}]
        } else {
            lappend columns [list $left $right]
        }
    }
    return $columns
}

# gaps between a row's columns, each shrunk by the halo, as areas over the
# row's height
proc channels_of {columns bottom top prefix} {
    global halo_x
    set areas {}
    for {set i 1} {$i < [llength $columns]} {incr i} {
        set left [expr {[lindex $columns $i-1 1] + $halo_x}]
        set right [expr {[lindex $columns $i 0] - $halo_x}]
        if {$right - $left >= [dbu $::SPARE_MIN_CHANNEL]} {
            lappend areas [list $prefix$i $left $bottom $right $top]
        }
    }
    return $areas
}

set north_bottom [extent $north 1 min]
set bank_left [extent $banks 0 min]
set bank_bottom [extent $banks 1 min]
set bank_right [extent $banks 2 max]
set bank_top [extent $banks 3 max]

# Areas that take spare clusters: the south band below the bank group, the
# west and east strips beside it up to the north row, the horizontal channel
# between the bank group and the north row, the bank group's pin channel, and
# the K channel, the gap between the groups and the V channel of the north row.
set areas {}
lappend areas [list south_band [$core xMin] [$core yMin] [$core xMax] [expr {$bank_bottom - $halo_y}]]
lappend areas [list west_strip [$core xMin] [expr {$bank_bottom - $halo_y}] [expr {$bank_left - $halo_x}] \
    [expr {$north_bottom - $halo_y}]]
lappend areas [list east_strip [expr {$bank_right + $halo_x}] [expr {$bank_bottom - $halo_y}] [$core xMax] \
    [expr {$north_bottom - $halo_y}]]
lappend areas [list horizontal [expr {$bank_left - $halo_x}] [expr {$bank_top + $halo_y}] [expr {$bank_right + $halo_x}] \
    [expr {$north_bottom - $halo_y}]]
lappend areas {*}[channels_of [columns_of $banks] $bank_bottom $bank_top bank_channel]
lappend areas {*}[channels_of [columns_of $north] $north_bottom [$core yMax] north_gap]

# Each area takes the fewest columns and rows of clusters whose half-pitches
# add up to at most the spare distance, so that every point of it lies within
# that distance, Manhattan, of a centre.
set limit [dbu $SPARE_DISTANCE]
set centres {}
foreach area $areas {
    lassign $area name left bottom right top
    set width [expr {double($right - $left)}]
    set height [expr {double($top - $bottom)}]
    set best {}
    for {set columns 1} {![llength $best] || $columns < [lindex $best 0] * [lindex $best 1]} {incr columns} {
        if {$width / (2 * $columns) >= $limit} continue
        set rows [expr {max(1, int(ceil($height / (2 * ($limit - $width / (2 * $columns))))))}]
        set reach [expr {$width / (2 * $columns) + $height / (2 * $rows)}]
        if {![llength $best] || $columns * $rows < [lindex $best 0] * [lindex $best 1]
            || ($columns * $rows == [lindex $best 0] * [lindex $best 1] && $reach < [lindex $best 2])} {
            set best [list $columns $rows $reach]
        }
    }
    lassign $best columns rows reach
    puts [format "spare area %-14s %8.3f %8.3f %8.3f %8.3f: %d by %d, reach %.2f um" $name \
        [um $left] [um $bottom] [um $right] [um $top] $columns $rows [um $reach]]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend centres [list $name \
                [expr {$left + round(($column + 0.5) * $width / $columns)}] \
                [expr {$bottom + round(($row + 0.5) * $height / $rows)}]]
        }
    }
}
puts "spare clusters: [llength $centres] in [llength $areas] areas"
if {[llength $centres] != $SPARE_CLUSTER_COUNT} {
    error "the areas give [llength $centres] spare clusters, the settings $SPARE_CLUSTER_COUNT"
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
    puts [format "cluster %02d %-14s %8.3f %8.3f" $index $area [um $x] [um $y]]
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

# Placement regions, each a box placed from the revision pairs' centre and
# the core's south edge, for the registers of one unit (PLACEMENT_REGIONS
# gives each one's reason).
set pairs_centre [expr {([lindex $laid 2] + [lindex $laid end-2] + [[$db findMaster [lindex $laid end-3]] getWidth]) / 2}]
foreach entry $PLACEMENT_REGIONS {
    if {[llength $entry] != 6} {
        error "placement region: unparsed entry $entry"
    }
    lassign $entry name unit left bottom right top
    set region_box [list [expr {max([$core xMin], $pairs_centre + [dbu $left])}] [expr {[$core yMin] + [dbu $bottom]}] \
        [expr {min([$core xMax], $pairs_centre + [dbu $right])}] [expr {[$core yMin] + [dbu $top]}]]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$region_box
    set group [odb::dbGroup_create $region $name]
    set grouped 0
    foreach inst [$block getInsts] {
        if {[string match $unit.* [$inst getName]]} {
            $group addInst $inst
            incr grouped
        }
    }
    if {!$grouped} {
        error "placement region $name: no cell of $unit"
    }
    puts [format "placement region %s: %d cells of %s in %.3f %.3f %.3f %.3f" $name $grouped $unit \
        {*}[lmap value $region_box { um $value }]]
}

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
