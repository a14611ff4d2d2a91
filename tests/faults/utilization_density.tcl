# deliberate test bug: unplaced buffers added until the rows are 70% full, past the density that placement aims at
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]

set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
set count [expr {int(ceil((0.70 * $row_area - $cell_area) / $buffer_area))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $buffer fault_buffer_$index
}
puts "fault: $count [$buffer getName] added"
write_db $::env(CHECK_DB)
