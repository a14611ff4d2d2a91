# deliberate test bug: the s_axis_tvalid pin moved 100 um up along its edge, out of the input stream's region
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set step [expr {100 * [$block getDbUnitsPerMicron]}]
set bterm [$block findBTerm s_axis_tvalid]

foreach bpin [$bterm getBPins] {
    set status [$bpin getPlacementStatus]
    set shapes {}
    foreach box [$bpin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        odb::dbBox_create $moved $layer $x0 [expr {$y0 + $step}] $x1 [expr {$y1 + $step}]
        puts "fault: s_axis_tvalid on [$layer getName] from $x0 $y0 to $x0 [expr {$y0 + $step}]"
    }
    $moved setPlacementStatus $status
}
write_db $::env(CHECK_DB)
