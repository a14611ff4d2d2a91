source flow/settings.tcl
set_thread_count $NUM_CORES
source flow/liberty.tcl
read_db $RESULTS_DIR/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# macros by the name of their wrapper
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set path [split [$inst getName] {./}]
        dict set macros [lindex $path end-1] $inst
    }
}
puts "macros: [lsort [dict keys $macros]]"

# lowest signal pin above the macro's own origin
proc pin_offset {master} {
    set offset [$master getHeight]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set offset [expr {min($offset, ([$box yMin] + [$box yMax]) / 2)}]
            }
        }
    }
    return $offset
}

# The macro's pins are horizontal M4 shapes, so its bottom edge is moved down
# until they sit on M4 tracks, which a flipped macro does not do at the
# position that the other macro of its pair leaves.
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$tracks getGridPatternY 0] track_origin track_count track_step
proc place_unit {name x top orientation} {
    global macros dbu track_origin track_step
    set inst [dict get $macros $name]
    set master [$inst getMaster]
    set offset [pin_offset $master]
    if {$orientation in {MX R180}} {
        set offset [expr {[$master getHeight] - $offset}]
    }
    set bottom [expr {round($top * $dbu) - [$master getHeight]}]
    set bottom [expr {$bottom - ($bottom + $offset - $track_origin) % $track_step}]
    place_macro -macro_name [$inst getName] -location [list $x [expr {double($bottom) / $dbu}]] \
        -orientation $orientation -exact
    return [expr {double($bottom) / $dbu}]
}

set tile [dict get $macros k_ram0]
set macro_width [expr {double([[$tile getMaster] getWidth]) / $dbu}]
set group_width [expr {2 * $macro_width + $MACRO_CHANNEL}]

# K group against the west edge, pins facing the channel
place_unit k_ram0 $core_left $core_top MY
place_unit k_ram1 [expr {$core_left + $macro_width + $MACRO_CHANNEL}] $core_top R0

# score banks in the centre, the upper pair flipped so that all address pins meet mid-channel
set bank_left [expr {($core_left + $core_right - $group_width) / 2}]
set bank_right [expr {$bank_left + $macro_width + $MACRO_CHANNEL}]
place_unit s_bank1 $bank_left [expr {[place_unit s_bank0 $bank_left $core_top R180] - $MACRO_STACK_GAP}] MY
place_unit s_bank3 $bank_right [expr {[place_unit s_bank2 $bank_right $core_top MX] - $MACRO_STACK_GAP}] R0

# V group against the east edge
place_unit v_ram0 [expr {$core_right - $group_width}] $core_top MY
place_unit v_ram1 [expr {$core_right - $macro_width}] $core_top R0

foreach inst [dict values $macros] {
    $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $MACRO_ROWS_HALO_X -halo_width_y $MACRO_ROWS_HALO_Y

foreach name [lsort [dict keys $macros]] {
    set box [[dict get $macros $name] getBBox]
    puts [format "%-8s %-5s %8.3f %8.3f %8.3f %8.3f" $name [[dict get $macros $name] getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
write_db $RESULTS_DIR/2_2_macros.odb
