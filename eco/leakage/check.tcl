# One corner and mode of the swapped layout: swaps whose paths fall below a
# floor go back with their neighbours.
source eco/leakage/session.tcl
set baseline [read_baseline $::env(STAGE_BASELINE)]
set table [read_table $::env(STAGE_TABLE)]
set tag [string toupper $stage_corner]
set undone [restore_floor max $VT_RECOVERY_SETUP_MARGIN $baseline "held by setup at $tag"]
incr undone [restore_floor min $ECO_HOLD_MARGIN $baseline "held by hold at $tag"]
set line [session_line "checked"]
write_line $::env(STAGE_OUT).line $line
puts $line
write_table $::env(STAGE_TABLE) $table
# the FF session samples hold paths for the comparison with other sessions
if {$stage_corner eq "ff" && $stage_mode eq "func"} {
    source eco/leakage/ff_rows.tcl
    write_rows $::env(STAGE_OUT).rows [time_rows [sample_rows {}] {}]
}
write_db $::env(STAGE_OUT)
puts "check: $undone swaps taken back"
