# deliberate test bug: the scan input of one flop in the middle of a chain left unconnected
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set flop [lindex $flops [expr {[llength $flops] / 2}]]
set scan_input [$flop findITerm SI]
puts "fault: [$flop getName] SI taken off [[$scan_input getNet] getName]"
$scan_input disconnect
write_db $::env(CHECK_DB)
