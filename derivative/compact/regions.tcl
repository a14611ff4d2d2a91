# Release 1.7's placement regions, a stage after release 1.4's spare stage,
# which has none: each region is a box from the core's south-west corner,
# cut at the rows below the macros' halos, for the cells whose names match
# its patterns (PLACEMENT_REGIONS gives each one's reason).
source flow/settings.tcl
set_thread_count $NUM_CORES
source flow/liberty.tcl
read_db $RESULTS_DIR/2_6_spares.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set band_top [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin] - round($MACRO_ROWS_HALO_Y * $dbu))}]
    }
}

if {![info exists PLACEMENT_REGIONS] || ![llength $PLACEMENT_REGIONS]} {
    error "regions: no PLACEMENT_REGIONS in the settings"
}
foreach entry $PLACEMENT_REGIONS {
    if {[llength $entry] != 6} {
        error "regions: unparsed entry $entry"
    }
    lassign $entry name patterns left bottom right top
    set box [list [expr {[$core xMin] + round($left * $dbu)}] [expr {[$core yMin] + round($bottom * $dbu)}] \
        [expr {min([$core xMax], [$core xMin] + round($right * $dbu))}] \
        [expr {min($band_top, [$core yMin] + round($top * $dbu))}]]
    if {[lindex $box 2] <= [lindex $box 0] || [lindex $box 3] <= [lindex $box 1]} {
        error "regions: $name is empty"
    }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set grouped 0
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                incr grouped
                break
            }
        }
    }
    if {!$grouped} {
        error "regions: no cell matches $name's patterns $patterns"
    }
    puts [format "placement region %s: %d cells in %.3f %.3f %.3f %.3f" $name $grouped \
        {*}[lmap value $box { expr {double($value) / $dbu} }]]
}
write_db $RESULTS_DIR/2_7_regions.odb
