source flow/settings.tcl
set_thread_count $NUM_CORES
source flow/liberty.tcl
read_db $RESULTS_DIR/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# macros by the name of their wrapper
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [lindex [split [$inst getName] {./}] end-1] $inst
    }
}
puts "macros: [lsort [dict keys $macros]]"
foreach name {k_ram0 k_ram1 v_ram0 v_ram1 s_bank0 s_bank1 s_bank2 s_bank3} {
    if {![dict exists $macros $name]} {
        error "no macro in wrapper $name"
    }
}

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

# Each macro is moved down from the top edge it is given until its M4 pins sit
# on M4 tracks; a flipped macro's pins lie at the mirrored offset.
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

proc height_of {name} {
    global macros dbu
    expr {double([[[dict get $macros $name] getMaster] getHeight]) / $dbu}
}

set macro_width [expr {double([[[dict get $macros k_ram0] getMaster] getWidth]) / $dbu}]
set group_width [expr {2 * $macro_width + $MACRO_CHANNEL}]

# K group in the north-west corner, V group in the north-east corner, each
# pair's pins facing its channel
place_unit k_ram0 $core_left $core_top MY
place_unit k_ram1 [expr {$core_left + $macro_width + $MACRO_CHANNEL}] $core_top R0
place_unit v_ram0 [expr {$core_right - $group_width}] $core_top MY
place_unit v_ram1 [expr {$core_right - $macro_width}] $core_top R0

# Score banks centred on the vertical centre line, their group's bottom the
# south band's height above the core's edge. The upper pair is flipped, so all
# four address pin sets meet mid-channel beside the arbiter.
set bank_left [expr {($core_left + $core_right - $group_width) / 2}]
set bank_right [expr {$bank_left + $macro_width + $MACRO_CHANNEL}]
set bank_top [expr {$core_bottom + $BANK_GROUP_SOUTH + [height_of s_bank0] + [height_of s_bank1] + $MACRO_STACK_GAP}]
place_unit s_bank1 $bank_left [expr {[place_unit s_bank0 $bank_left $bank_top R180] - $MACRO_STACK_GAP}] MY
place_unit s_bank3 $bank_right [expr {[place_unit s_bank2 $bank_right $bank_top MX] - $MACRO_STACK_GAP}] R0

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
