# deliberate test bug: LVT and then RVT cells swapped to their SLVT twins until 45% of the cells are SLVT, past the leakage budget
read_db $::env(CHECK_DB)
set db [ord::get_db]

set cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        lappend cells $inst
    }
}
set slvt [llength [lsearch -all -glob [lmap inst $cells {[$inst getMaster] getName}] *_ASAP7_75t_SL]]
set target [expr {int(ceil(0.45 * [llength $cells]))}]
set swapped 0
foreach flavour {L R} {
    foreach inst $cells {
        if {$slvt >= $target} break
        if {[$inst isDoNotTouch]} continue
        if {[regsub "_ASAP7_75t_$flavour\$" [[$inst getMaster] getName] _ASAP7_75t_SL twin]} {
            set master [$db findMaster $twin]
            if {$master ne "NULL"} {
                $inst swapMaster $master
                incr slvt
                incr swapped
            }
        }
    }
}
puts "fault: $swapped cells swapped to SLVT, $slvt of [llength $cells] now SLVT"
write_db $::env(CHECK_DB)
