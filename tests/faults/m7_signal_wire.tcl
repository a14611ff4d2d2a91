# deliberate test bug: a 2 um M7 segment added to a routed signal net, inside a reserved M7 stripe
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]

set stripe ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        set stripe $box
    }
}

foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} break
}
set x [expr {([$stripe xMin] + [$stripe xMax]) / 2}]
set y [expr {([$stripe yMin] + [$stripe yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $m7 ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 2000}]
$encoder end
puts "fault: M7 segment of [$net getName] at x $x, y $y, stripe [$stripe xMin] to [$stripe xMax]"
write_db $::env(CHECK_DB)
