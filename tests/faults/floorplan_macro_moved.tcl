# deliberate test bug: s_bank0 moved 10 um east with its orientation kept, away from its place in the macro table
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set step [expr {10 * [$block getDbUnitsPerMicron]}]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lindex [split [$inst getName] {./}] end-1] eq "s_bank0"} {
        set before [$inst getBBox]
        set left [$before xMin]
        set bottom [$before yMin]
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $step}] $y
        $inst setPlacementStatus $status
        puts "fault: [$inst getName] [$inst getOrient] now at [[$inst getBBox] xMin] [[$inst getBBox] yMin], before $left $bottom"
    }
}
write_db $::env(CHECK_DB)
