source flow/settings.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}

# The outline frozen at RTL freeze: the die is the settings' core and a
# margin on each side, and the core holds the whole rows that fit, so a
# height that is no whole number of rows leaves the rest in the north margin.
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set margin [expr {double([$core xMin] - [$die xMin]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getBBox] dy]) / $dbu}]
set rows_fit [expr {int(floor($CORE_HEIGHT / $row_height + 1e-6))}]
set outline_ok [expr {abs($width - $CORE_WIDTH) < 0.001 && abs($height - $rows_fit * $row_height) < 0.001
    && abs($margin - $CORE_MARGIN) < 0.001
    && abs(double([$die dx]) / $dbu - $CORE_WIDTH - 2 * $CORE_MARGIN) < 0.001
    && abs(double([$die dy]) / $dbu - $CORE_HEIGHT - 2 * $CORE_MARGIN) < 0.001
    && [$die dx] - [$core dx] == 2 * ([$core xMin] - [$die xMin])
    && [$core yMin] - [$die yMin] == [$core xMin] - [$die xMin]}]
puts [format "outline: core %.3f x %.3f um (%d rows) inside a margin of %.3f um, frozen %.3f x %.3f inside %.3f" \
    $width $height $rows_fit $margin $CORE_WIDTH $CORE_HEIGHT $CORE_MARGIN]
if {!$outline_ok} {
    lappend failures outline
}

# cells, taps and macros over the core, and the cells over the rows they stand in
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set density [expr {$cell_area / $row_area}]
puts [format "utilization: %.2f%% of the core (%.0f um2 of cells and taps, %.0f um2 of macros), %.1f%% at the start" \
    $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] $CORE_UTILIZATION]

# Repair and the tree may fill the rows up to the density that placement aims at, no further.
puts [format "row density: %.3f of the rows, at most %.2f" $density $PLACE_DENSITY]
if {$density > $PLACE_DENSITY} {
    lappend failures density
}

if {[llength $failures]} {
    error "check_utilization: FAIL ([join $failures {, }])"
}
puts [format "check_utilization: PASS (%.2f%% of the frozen outline)" $utilization]
