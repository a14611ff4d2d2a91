source flow/settings.tcl
set_thread_count $NUM_CORES
source flow/corners.tcl
read_db $RESULTS_DIR/6_1_eco.odb
set ::clock_tree_built 1
read_sdc $SDC_FILE
source $PLATFORM_DIR/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
    read_spef -corner $corner $RESULTS_DIR/6_1_eco.spef
}
set block [ord::get_db_block]

check_timed_masters
tee -variable before_line {report_stage_timing "before recovery"}
set setup_before [worst_slack_at ss max]
set hold_before [dict create ss [worst_slack_at ss min] ff [worst_slack_at ff min]]

# nets of the clock trees, which the recovery leaves alone
set clock_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets [$net getName] 1
    }
}

# worst setup slack at any data pin of a cell, its register inputs included
proc worst_setup {inst} {
    global clock_nets
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells $inst]] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [dict exists $clock_nets [get_full_name $net]]} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# LVT and SLVT cells, registers among them, but no cell that drives a clock
set candidates {}
set clock_drivers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|SL)$} $master] || [regexp {^(FILLER|DECAP|TAPCELL)} $master] || [$inst isDoNotTouch]} continue
    set drives_clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set drives_clock 1
        }
    }
    if {$drives_clock} {
        incr clock_drivers
        continue
    }
    lappend candidates [list [$inst getName] $master [worst_setup [$inst getName]]]
}
puts "[llength $candidates] LVT and SLVT cells, $clock_drivers that drive clocks left as they are"

# A cell takes a slower twin only if the paths through it keep the setup
# margin at the slow corner; a slower cell can only add to hold slack.
set outcome [dict create]
foreach candidate $candidates {
    lassign $candidate name master slack
    dict set outcome $name [list $master $master $slack $slack "held by slack"]
}

proc try_swap {name twin} {
    global outcome VT_RECOVERY_SETUP_MARGIN
    lassign [dict get $outcome $name] original master
    set slack [worst_setup $name]
    if {$slack < $VT_RECOVERY_SETUP_MARGIN} {
        dict set outcome $name [list $original $master $slack $slack "held by slack"]
        return 0
    }
    replace_cell $name $twin
    set after [worst_setup $name]
    if {$after < $VT_RECOVERY_SETUP_MARGIN} {
        replace_cell $name $master
        dict set outcome $name [list $original $master $slack $after "held by slack"]
        return 0
    }
    dict set outcome $name [list $original $twin $slack $after "swapped"]
    return 1
}

# SLVT cells first, since each leaks about ten times an LVT one, then LVT;
# within each pass the cells with the most slack go first. An SLVT cell whose
# RVT twin is barred or too slow tries its LVT twin.
set passes {}
foreach {pass from to} {1 SL R 2 SL L 3 L R} {
    set swapped 0
    set barred 0
    foreach candidate [lsort -real -decreasing -index 2 $candidates] {
        set name [lindex $candidate 0]
        lassign [dict get $outcome $name] original master
        if {![regexp "^(.*_ASAP7_75t_)${from}\$" $master -> stem]} continue
        if {$from ne [regsub {^.*_ASAP7_75t_} $original {}]} continue
        if {"${stem}${to}" in $FF_ARC_MISMATCH_CELLS} {
            if {$to eq "R" && $from eq "L"} {
                dict set outcome $name [lreplace [dict get $outcome $name] 4 4 "RVT twin barred"]
            }
            incr barred
            continue
        }
        incr swapped [try_swap $name ${stem}${to}]
    }
    lappend passes "pass $pass, $from to $to: $swapped cells swapped, $barred with the twin barred"
    puts [lindex $passes end]
}

# A swap can also move a path that does not pass through the cell, by the
# load that the cell puts on a net of that path. Cells on the worst path, and
# the loads of its nets, go back until the path meets its floor.
proc revert_on_path {path reason} {
    global outcome
    set names {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        foreach net [get_nets -quiet -of_objects $pin] {
            foreach load [get_pins -quiet -of_objects $net] {
                if {![get_property $load is_port]} {
                    lappend names [get_full_name [get_cells -of_objects $load]]
                }
            }
        }
    }
    set undone 0
    foreach name [lsort -unique $names] {
        if {[dict exists $outcome $name] && [lindex [dict get $outcome $name] 4] eq "swapped"} {
            lassign [dict get $outcome $name] master twin slack
            replace_cell $name $master
            dict set outcome $name [list $master $master $slack [worst_setup $name] $reason]
            incr undone
        }
    }
    return $undone
}

set reverted 0
set floor [expr {min($VT_RECOVERY_SETUP_MARGIN, $setup_before)}]
while {[worst_slack_at ss max] < $floor} {
    set path [lindex [find_timing_paths -path_delay max -scenes ss -group_path_count 1 -sort_by_slack] 0]
    set undone [revert_on_path $path "held by slack"]
    if {!$undone} {
        error "setup below the recovery margin on a path without swapped cells"
    }
    incr reverted $undone
}

# The same for hold at each corner, whose floor at FF is the post-route
# stage's aim
foreach corner {ss ff} {
    set floor [expr {min($ECO_HOLD_MARGIN, [dict get $hold_before $corner])}]
    while {[worst_slack_at $corner min] < $floor} {
        set path [lindex [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack] 0]
        set undone [revert_on_path $path "held by hold"]
        if {!$undone} {
            error "hold at $corner below the floor on a path without swapped cells"
        }
        incr reverted $undone
    }
}
puts "$reverted swaps taken back"

tee -variable after_line {report_stage_timing "after recovery"}
report_checks -path_delay max -group_path_count 5 -format end -scenes ss
report_checks -path_delay min -group_path_count 5 -format end -scenes ff

# every cell that was a candidate, with its slack before and after
set fd [open $RESULTS_DIR/6_2_vt_recovery.tsv w]
puts $fd "instance\tmaster\tnew master\tsetup slack at the last try (ps)\tsetup slack with the twin (ps)\toutcome"
dict for {name record} $outcome {
    puts $fd [join [list $name {*}[lrange $record 0 1] {*}[lmap value [lrange $record 2 3] { format %.2f $value }] [lindex $record 4]] \t]
}
close $fd

set fd [open $RESULTS_DIR/6_2_vt_recovery.txt w]
puts $fd [join [list [string trim $before_line] {*}$passes "$reverted swaps taken back" [string trim $after_line]] \n]
close $fd

write_db $RESULTS_DIR/6_final.odb
write_def $RESULTS_DIR/6_final.def
write_verilog $RESULTS_DIR/6_final.v
# the swaps leave the wires as they are, so the parasitics stay; the copy is
# written anew, since a copy that kept the old date would restart this stage
set source [open $RESULTS_DIR/6_1_eco.spef]
set target [open $RESULTS_DIR/6_final.spef w]
fcopy $source $target
close $source
close $target
