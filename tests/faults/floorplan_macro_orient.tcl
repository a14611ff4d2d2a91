# deliberate test bug: k_ram1 mirrored about the y axis in place, so that its pins face away from the K group's channel
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *k_ram1* [$inst getName]]} {
        set before [$inst getBBox]
        set left [$before xMin]
        set bottom [$before yMin]
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        set after [$inst getBBox]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $left - [$after xMin]}] [expr {$y + $bottom - [$after yMin]}]
        $inst setPlacementStatus $status
        puts "fault: [$inst getName] now [$inst getOrient] at [[$inst getBBox] xMin] [[$inst getBBox] yMin], before $left $bottom"
    }
}
write_db $::env(CHECK_DB)
