# deliberate test bug: one storage register group's clock gate takes its test enable from its own enable, not from scan_en
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set gate ""
foreach inst [$block getInsts] {
    if {[string match u_slot_table.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        set gate $inst
        break
    }
}
if {$gate eq ""} {
    error "no clock gate in u_slot_table"
}
set test_enable [$gate findITerm SE]
$test_enable disconnect
$test_enable connect [[$gate findITerm ENA] getNet]
puts "fault: [$gate getName] SE on [[[$gate findITerm ENA] getNet] getName]"
write_db $::env(CHECK_DB)
