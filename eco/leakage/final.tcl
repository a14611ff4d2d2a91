# The stage's final layout, its table of candidates, and what holds the cells
# that stay LVT or SLVT, by unit; the SLVT cells that stay with the worst
# setup endpoint through each.
source eco/leakage/session.tcl
set table [read_table $::env(STAGE_TABLE)]
set results $::env(RESULTS_DIR)

# every candidate's master in the database is the table's
set swapped 0
dict for {name record} $table {
    lassign $record original master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "final: $name is not a $master in the database"
    }
    if {$master ne $original} {
        incr swapped
    }
}

# A synthesized gate has no unit in its name: it counts to the unit of the
# endpoint of its worst setup path at SS.
proc worst_setup_path {name} {
    lindex [find_timing_paths -path_delay max -through [get_pins -of_objects [get_cells $name]] -group_path_count 1] 0
}

proc cell_unit {name} {
    set unit [unit_of $name]
    if {$unit ne "top level"} {
        return $unit
    }
    set path [worst_setup_path $name]
    if {$path eq ""} {
        return $unit
    }
    unit_of [get_full_name [get_property $path endpoint]]
}

# swaps by class, and outcomes by unit
proc is_register {master} {
    regexp {^(DFF|SDF|DHL|DLL|ICG)} $master
}
set barred_stems [lmap cell $FF_ARC_MISMATCH_CELLS { lindex [split $cell _] 0 }]
set classes [dict create]
set units [dict create]
set held_outcomes {}
dict for {name record} $table {
    lassign $record original master saved spent outcome
    set from [vt_of $original]
    set to [vt_of $master]
    if {$outcome eq "swapped"} {
        set class "${from}VT to ${to}VT"
        dict incr classes $class
        if {$to eq "R" && [lindex [split $original _] 0] in $barred_stems} {
            dict incr classes "$class, formerly barred masters"
        }
        if {[is_register $original]} {
            dict incr classes "$class, registers"
        }
    } else {
        set key "[cell_unit $name]\t${from}VT\t$outcome"
        dict incr units $key
        if {$outcome ni $held_outcomes} {
            lappend held_outcomes $outcome
        }
    }
}

set fd [open $results/6_3_leakage_classes.txt w]
puts $fd "swaps by class"
foreach class [lsort [dict keys $classes]] {
    puts $fd [format "  %-46s %6d" $class [dict get $classes $class]]
}
puts $fd "cells that stay LVT or SLVT, by unit and what holds them"
puts $fd [format "  %-24s %-5s %-24s %6s" unit Vt "held by" cells]
foreach key [lsort [dict keys $units]] {
    lassign [split $key \t] unit flavour outcome
    puts $fd [format "  %-24s %-5s %-24s %6d" $unit $flavour $outcome [dict get $units $key]]
}
close $fd

# each SLVT cell that stays: its worst setup slack at SS and the endpoint of
# that path, by unit
set slvt_units [dict create]
set fd [open $results/6_3_slvt_kept.tsv w]
puts $fd "instance\tunit\tmaster\toutcome\tworst setup slack at SS (ps)\tendpoint"
dict for {name record} $table {
    lassign $record original master saved spent outcome
    if {[vt_of $master] ne "SL"} continue
    set path [worst_setup_path $name]
    if {$path eq ""} {
        set slack "" ; set endpoint "no timed path"
    } else {
        set slack [format %.2f [get_property $path slack]]
        set endpoint [get_full_name [get_property $path endpoint]]
    }
    set unit [cell_unit $name]
    puts $fd [join [list $name $unit $master $outcome $slack $endpoint] \t]
    lassign [expr {[dict exists $slvt_units $unit] ? [dict get $slvt_units $unit] : {0 1e30 -}}] count worst worst_endpoint
    if {$slack ne "" && $slack < $worst} {
        set worst $slack
        set worst_endpoint $endpoint
    }
    dict set slvt_units $unit [list [incr count] $worst $worst_endpoint]
}
close $fd

set fd [open $results/6_3_leakage_classes.txt a]
puts $fd "SLVT cells that stay, by unit, with the worst setup slack at SS through them (ps) and its endpoint"
foreach unit [lsort [dict keys $slvt_units]] {
    lassign [dict get $slvt_units $unit] count worst worst_endpoint
    puts $fd [format "  %-24s %6d %8.2f  %s" $unit $count $worst $worst_endpoint]
}
close $fd

set line [session_line "final"]
write_line $results/6_3_final_ss_func.line $line
puts $line
puts "final: $swapped cells swapped"
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
# the swaps leave the wires as they are, so the parasitics stay; the copy is
# written anew, so that its date follows this stage
set source [open $::env(STAGE_SPEF)]
set target [open $results/6_final.spef w]
fcopy $source $target
close $source
close $target
