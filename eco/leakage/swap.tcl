# The swaps, judged at SS in the functional mode: every LVT and SLVT cell off
# the clock network tries each higher-Vt twin of the same footprint and pins,
# and the trials' figures give the order of the swaps.
source eco/leakage/session.tcl
set baseline [read_baseline $::env(STAGE_BASELINE)]

# leakage at TT of each cell
set leakage [dict create]
set fd [open $::env(STAGE_LEAKAGE)]
foreach line [lrange [split [string trimright [read $fd]] \n] 1 end] {
    lassign [split $line \t] cell pw
    dict set leakage $cell $pw
}
close $fd

set db [ord::get_db]
set table [dict create]
set classes [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    set flavour [vt_of $master]
    if {$flavour eq "R"} continue
    set name [$inst getName]
    set outcome ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set outcome "clock network"
        }
    }
    if {$outcome eq "" && [$inst isDoNotTouch]} {
        set outcome "dont touch"
    }
    dict set table $name [list $master $master 0 0 $outcome]
}

# one trial for each twin: leakage saved against setup slack spent
set stem_of {}
set options {}
set trials 0
dict for {name record} $table {
    lassign $record original master saved spent outcome
    if {$outcome ne ""} continue
    regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavour
    set twins [dict get {SL {R L} L {R}} $flavour]
    set before [worst_through $name max]
    set found 0
    foreach twin $twins {
        set twin_master ${stem}${twin}
        if {[$db findMaster $twin_master] eq "NULL" || ![dict exists $leakage $twin_master]} continue
        incr found
        replace_cell $name $twin_master
        set after [worst_through $name max]
        replace_cell $name $master
        incr trials
        set saved [expr {[dict get $leakage $master] - [dict get $leakage $twin_master]}]
        set spent [expr {$before - $after}]
        lappend options [list $name $twin_master $saved $spent [expr {$saved / max($spent, 0.01)}]]
    }
    if {!$found} {
        dict set table $name [list $original $master 0 0 "no twin"]
    } else {
        dict set table $name [list $original $master 0 0 "held by setup at SS"]
    }
}
puts "[dict size $table] LVT and SLVT cells, $trials trials"

# most leakage saved for each ps spent first; ties by leakage, then by name
# (lsort keeps the order of equal keys)
set rank {SL 0 L 1 R 2}
set options [lsort -index 0 $options]
set options [lsort -real -decreasing -index 2 $options]
set options [lsort -real -decreasing -index 4 $options]
set swapped 0
foreach option $options {
    lassign $option name twin saved spent
    lassign [dict get $table $name] original master
    if {[dict get $rank [vt_of $master]] >= [dict get $rank [vt_of $twin]]} continue
    replace_cell $name $twin
    set after [worst_through $name max]
    if {$after < $VT_RECOVERY_SETUP_MARGIN} {
        replace_cell $name $master
        continue
    }
    set total [expr {[dict get $leakage $original] - [dict get $leakage $twin]}]
    dict set table $name [list $original $twin [format %.3f $total] [format %.3f $spent] "swapped"]
    if {$master eq $original} {
        incr swapped
    }
}
puts "$swapped cells swapped"

# paths that a swap moved without passing through it
set undone [restore_floor max $VT_RECOVERY_SETUP_MARGIN $baseline "held by setup at SS"]
incr undone [restore_floor min $ECO_HOLD_MARGIN $baseline "held by hold at SS"]
puts "$undone swaps taken back at SS"

set line [session_line "swapped"]
write_line $::env(STAGE_OUT).line $line
puts $line
write_table $::env(STAGE_TABLE) $table
write_db $::env(STAGE_OUT)
