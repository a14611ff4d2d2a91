# deliberate test bug: one more M7 to M8 via of the VDD grid, placed inside a reserved M7 stripe
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]

set stripe ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        set stripe $box
        break
    }
}

# a copy of an existing VDD via under its own M8 strap, moved to the stripe's centre line
set swire [lindex [[$block findNet VDD] getSWires] 0]
foreach box [$swire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "M7"} {
        set via [$box getBlockVia]
        lassign [$box getViaXY] x y
        break
    }
}
set x [expr {([$stripe xMin] + [$stripe xMax]) / 2}]
odb::dbSBox_create $swire $via $x $y STRIPE
puts "fault: [$via getName] of VDD at ($x $y), stripe [$stripe xMin] to [$stripe xMax]"
write_db $::env(CHECK_DB)
