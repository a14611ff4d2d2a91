# Release 1.1 at one corner and mode, in the stage's own timing: the worst
# figures, and each endpoint below the stage's setup or hold margin, whose
# floor is then its own slack.
source eco/leakage/session.tcl
set fd [open $::env(STAGE_OUT) w]
puts $fd "side\tendpoint\tslack (ps)"
foreach {side margin} [list max $VT_RECOVERY_SETUP_MARGIN min $ECO_HOLD_MARGIN] {
    foreach path [endpoints_below $side $margin] {
        puts $fd [join [list $side [get_full_name [get_property $path endpoint]] [format %.3f [get_property $path slack]]] \t]
    }
}
close $fd
set line [session_line [expr {[info exists ::env(STAGE_LABEL)] ? $::env(STAGE_LABEL) : "release 1.1"}]]
write_line $::env(STAGE_OUT).line $line
puts $line
