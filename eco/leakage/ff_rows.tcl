# Sampled hold paths at FF, for the comparison of the stage's FF timing with
# other sessions: the five worst hold endpoints, and the worst hold path
# into input A of an RVT XOR2x2, whose fast view has an arc from A to Y that
# the slow view lacks.
# A row: label, start, through pin (or -), end.

# hold paths sampled into input A of an XOR2x2 RVT, at distinct endpoints
set xor_rows 20

proc object_name {object} {
    get_full_name $object
}

proc pins_or_ports {name} {
    set pins [get_pins -quiet $name]
    if {$pins ne ""} {
        return $pins
    }
    set ports [get_ports -quiet $name]
    if {$ports eq ""} {
        error "ff_rows: no pin or port $name"
    }
    return $ports
}

proc sample_rows {scene_args} {
    set rows {}
    set index 0
    foreach path [find_timing_paths -path_delay min {*}$scene_args -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
        if {[incr index] > 5} break
        lappend rows [list "endpoint $index" [object_name [get_property $path startpoint]] - [object_name [get_property $path endpoint]]]
    }
    # the fast view's extra arc of these cells runs from input A to Y
    set inputs {}
    foreach cell [get_cells -quiet -filter "ref_name == XOR2x2_ASAP7_75t_R" *] {
        lappend inputs [get_pins [get_full_name $cell]/A]
    }
    if {[llength $inputs]} {
        set names [lmap pin $inputs { get_full_name $pin }]
        set index 0
        foreach path [find_timing_paths -path_delay min {*}$scene_args -through $inputs -group_path_count $::xor_rows -endpoint_path_count 1 -sort_by_slack] {
            if {[incr index] > $::xor_rows} break
            set through -
            foreach point [get_property $path points] {
                set name [get_full_name [get_property $point pin]]
                if {$name in $names} {
                    set through $name
                    break
                }
            }
            lappend rows [list "XOR2x2 RVT input A $index" [object_name [get_property $path startpoint]] $through [object_name [get_property $path endpoint]]]
        }
    }
    return $rows
}

# slack and data arrival of each row's worst hold path, in ps
proc time_rows {rows scene_args} {
    set timed {}
    foreach row $rows {
        lassign $row label from through to
        set args [list -from [pins_or_ports $from] -to [pins_or_ports $to]]
        if {$through ne "-"} {
            lappend args -through [get_pins $through]
        }
        set path [lindex [find_timing_paths -path_delay min {*}$scene_args {*}$args -group_path_count 1] 0]
        if {$path eq ""} {
            error "ff_rows: no hold path for $label"
        }
        lappend timed [list {*}$row [format %.2f [get_property $path slack]] [format %.2f [get_property [lindex [get_property $path points] end] arrival]]]
    }
    return $timed
}

proc write_rows {path timed} {
    set fd [open $path w]
    puts $fd "row\tstart\tthrough\tend\tslack (ps)\tarrival (ps)"
    foreach row $timed {
        puts $fd [join $row \t]
    }
    close $fd
}

proc read_rows {path} {
    set fd [open $path]
    set lines [split [string trimright [read $fd]] \n]
    close $fd
    set rows {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != 6} {
            error "ff_rows: unread line in $path: $line"
        }
        lappend rows [lrange $fields 0 3]
    }
    if {[llength $rows] < 5} {
        error "ff_rows: $path has [llength $rows] rows, at least 5 expected"
    }
    return $rows
}
