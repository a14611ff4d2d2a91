# deliberate test bug: standard cells removed from the floorplan until it
# stands at 54%, the released levels' utilization, so that a check holding a
# level with its own target (the compact outline's 68.4%) must fail
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

set used 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set used [expr {$used + $area}]
    if {![$master isBlock] && ![$inst isFixed]} {
        lappend cells $inst $area
    }
}
set removed 0
foreach {inst area} $cells {
    if {$used <= 0.54 * $core_area} break
    odb::dbInst_destroy $inst
    set used [expr {$used - $area}]
    incr removed
}
puts [format "fault: %d cells removed, the floorplan now at %.2f%%" $removed [expr {100 * $used / $core_area}]]
write_db $::env(CHECK_DB)
