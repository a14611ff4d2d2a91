# One timing session of the leakage recovery, at one corner with that corner's
# views alone. A session that read the slow views first would drop the arcs
# that only the fast view of some cells has (XOR2, XNOR2 and HAxp5 in RVT), so
# each corner gets a session of its own and times every arc of its own view.
#
# STAGE_CORNER ss or ff, STAGE_MODE func or shift, STAGE_DB the database,
# STAGE_SPEF the parasitics of its wires.
source flow/settings.tcl
set_thread_count $NUM_CORES

set stage_corner $::env(STAGE_CORNER)
set stage_mode [expr {[info exists ::env(STAGE_MODE)] ? $::env(STAGE_MODE) : "func"}]
if {![dict exists {ss SS ff FF} $stage_corner]} {
    error "session: no corner $stage_corner"
}
set tag [dict get {ss SS ff FF} $stage_corner]
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt $ASAP7_USE_VT {
    dict for {group date} $library_dates {
        read_liberty [glob $LIB_DIR/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
    }
}
foreach macro $MACRO_CELLS {
    read_liberty $LIB_DIR/$macro.lib
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc [dict get $MODE_SDC $stage_mode]
source $PLATFORM_DIR/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)
set block [ord::get_db_block]

proc worst_slack {side} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1]
    tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

proc session_line {label} {
    global stage_corner stage_mode
    format "%s, %s at %s: worst setup %.2f, worst hold %.2f, setup TNS %.2f, hold TNS %.2f" $label $stage_mode \
        $stage_corner [worst_slack max] [worst_slack min] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
}

# nets of the clock trees
set clock_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets [$net getName] 1
    }
}

# worst slack at any data pin of a cell, its register pins included
proc worst_through {name side} {
    global clock_nets
    set property [dict get {max slack_max min slack_min} $side]
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [dict exists $clock_nets [get_full_name $net]]} continue
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc vt_of {master} {
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        error "session: $master has no Vt flavour"
    }
    return $flavour
}

proc unit_of {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} {
        return $unit
    }
    return "top level"
}

# The table of candidates: instance, master in release 1.1, master now,
# leakage saved at TT (pW), setup slack spent at SS in the trial (ps), outcome.
set table_columns {instance original master saved_pw spent_ps outcome}

proc read_table {path} {
    global table_columns
    set fd [open $path]
    set lines [split [string trimright [read $fd]] \n]
    close $fd
    if {[lindex $lines 0] ne [join $table_columns \t]} {
        error "session: $path does not start with the table's header"
    }
    set table [dict create]
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != [llength $table_columns]} {
            error "session: unread line in $path: $line"
        }
        dict set table [lindex $fields 0] [lrange $fields 1 end]
    }
    return $table
}

proc write_table {path table} {
    global table_columns
    set fd [open $path w]
    puts $fd [join $table_columns \t]
    dict for {name record} $table {
        puts $fd [join [list $name {*}$record] \t]
    }
    close $fd
}

# Slack floors: the margin, or release 1.1's slack at an endpoint that had
# less. The baseline holds each endpoint below its margin in release 1.1.
proc read_baseline {path} {
    set fd [open $path]
    set lines [split [string trimright [read $fd]] \n]
    close $fd
    set baseline [dict create]
    foreach line [lrange $lines 1 end] {
        lassign [split $line \t] side pin slack
        if {$side ni {max min} || ![string is double -strict $slack]} {
            error "session: unread line in $path: $line"
        }
        dict set baseline $side $pin $slack
    }
    return $baseline
}

proc endpoints_below {side margin} {
    find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin
}

# cells whose change can move a path: its own cells, the other loads of its
# nets, and the other sinks on the clock nets of its start and end registers
proc neighbours_of {path} {
    global clock_nets
    set pins {}
    foreach point [get_property $path points] {
        lappend pins [get_property $point pin]
    }
    set names {}
    foreach pin $pins {
        foreach net [get_nets -quiet -of_objects $pin] {
            foreach load [get_pins -quiet -of_objects $net] {
                lappend names [get_full_name [get_cells -of_objects $load]]
            }
        }
    }
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        lappend names [get_full_name $cell]
        foreach cell_pin [get_pins -of_objects $cell] {
            set net [get_nets -quiet -of_objects $cell_pin]
            if {$net eq "" || ![dict exists $clock_nets [get_full_name $net]]} continue
            foreach load [get_pins -quiet -of_objects $net] {
                lappend names [get_full_name [get_cells -of_objects $load]]
            }
        }
    }
    lsort -unique $names
}

# every swapped cell among the names goes back to its master of release 1.1
proc revert_cells {names reason} {
    upvar #0 table table
    set undone 0
    foreach name $names {
        # The timer names a cell with plain brackets and the table by its
        # database name, which escapes them; a level that sets this looks a
        # timer name up in the database's form, so that indexed registers can
        # go back too. The released levels ran without it.
        if {[info exists ::LEAKAGE_REVERT_INDEXED_NAMES] && $::LEAKAGE_REVERT_INDEXED_NAMES} {
            set name [string map {[ \\[ ] \\]} $name]
        }
        if {![dict exists $table $name]} continue
        lassign [dict get $table $name] original master saved spent outcome
        if {$master eq $original} continue
        replace_cell $name $original
        dict set table $name [list $original $original $saved $spent $reason]
        incr undone
    }
    return $undone
}

# Takes swaps back, with their neighbours, until every endpoint meets its
# floor on this side. The short paths are read in full before any cell
# changes. A path below its floor with no swapped neighbour stops the stage.
proc restore_floor {side margin baseline reason} {
    set total 0
    while 1 {
        set short {}
        foreach path [endpoints_below $side $margin] {
            set pin [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            set floor $margin
            if {[dict exists $baseline $side $pin]} {
                set floor [expr {min($margin, [dict get $baseline $side $pin])}]
            }
            if {$slack >= $floor - 1e-3} continue
            lappend short [list $pin $slack $floor [neighbours_of $path]]
        }
        if {![llength $short]} break
        set count 0
        foreach entry $short {
            incr count [revert_cells [lindex $entry 3] $reason]
        }
        if {!$count} {
            lassign [lindex $short 0] pin slack floor
            error "session: $side slack [format %.2f $slack] at $pin is below its floor [format %.2f $floor], with no swapped cell near the path"
        }
        incr total $count
    }
    return $total
}

proc write_line {path line} {
    set fd [open $path w]
    puts $fd $line
    close $fd
}
