source flow/settings.tcl
set_thread_count $NUM_CORES
source flow/corners.tcl
set stage_in [expr {[info exists ::env(STAGE_IN)] ? $::env(STAGE_IN) : "5_route"}]
set stage_out [expr {[info exists ::env(STAGE_OUT)] ? $::env(STAGE_OUT) : "6_1_eco"}]
read_db $RESULTS_DIR/$stage_in.odb
set ::clock_tree_built 1
read_sdc $SDC_FILE
source $PLATFORM_DIR/setRC.tcl
set_propagated_clock [all_clocks]
source flow/extraction.tcl
set logs $RESULTS_DIR/logs
set block [ord::get_db_block]

check_timed_masters

# worst hold paths at the fast corner and setup paths at the slow one, of the corners loaded
proc report_eco_paths {} {
    global TIMING_CORNERS
    if {"ff" in $TIMING_CORNERS} {
        report_checks -path_delay min -group_path_count 10 -format end -scenes ff
    } else {
        report_checks -path_delay min -group_path_count 10 -format end -scenes ss
    }
    if {"ss" in $TIMING_CORNERS} {
        report_checks -path_delay max -group_path_count 5 -format end -scenes ss
    }
}

# timing of the routed layout, extracted
extract_for_corners $RESULTS_DIR/${stage_out}_before.spef
report_stage_timing "routed"
report_eco_paths

# cells and their places before the repair, to find what it touched
proc is_fill {master} {
    regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]
}
set before [dict create]
foreach inst [$block getInsts] {
    if {[is_fill [$inst getMaster]]} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The input ports' paths are repaired to ECO_INPUT_HOLD_MARGIN more hold
# slack than the rest: their minimum input delays, as the constraints set them
# against their reference registers, are lowered by it for the hold repair
# alone and then set back. Each input has one clock, and the delays are set
# again without -add_delay, which would keep the lower of two.
write_sdc $logs/${stage_out}_constraints.sdc
set fd [open $logs/${stage_out}_constraints.sdc]
set input_min_delays [regexp -all -inline -line {^set_input_delay \S+ .* -min .*$} [read $fd]]
close $fd
if {![llength $input_min_delays]} {
    error "eco: no minimum input delay in the constraints"
}
proc set_input_min_delays {lines shift} {
    foreach line $lines {
        regexp {^set_input_delay (\S+) (.*)$} [string map {" -add_delay" ""} $line] -> value rest
        eval set_input_delay [expr {$value + $shift}] $rest
    }
}

# Hold is repaired on the extracted wires, since the repair at global route
# left some endpoints a few ps short of the margin once the wires were real.
remove_fillers
global_route -start_incremental
set_input_min_delays $input_min_delays [expr {-$ECO_INPUT_HOLD_MARGIN}]
repair_timing -hold -hold_margin $ECO_REPAIR_HOLD_MARGIN -hold_missed_only
set_input_min_delays $input_min_delays 0
puts [format "hold repair: %.1f ps on every path, %.1f ps on %d input ports' paths" $ECO_REPAIR_HOLD_MARGIN \
    [expr {$ECO_REPAIR_HOLD_MARGIN + $ECO_INPUT_HOLD_MARGIN}] [llength $input_min_delays]]
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
detailed_placement

# Nets of new, resized or moved cells lose their wires, and the router
# takes them up again from new guides.
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
    if {[is_fill [$inst getMaster]]} continue
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne $now} {
        incr changed
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "repair: $added cells added, $changed resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $logs/${stage_out}_congestion.rpt

filler_placement $FILL_CELLS
global_connect
detailed_route -output_drc $logs/${stage_out}_drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
check_antennas
check_placement -verbose

# timing after the repair, extracted again
extract_for_corners $RESULTS_DIR/$stage_out.spef
report_stage_timing "repaired"
report_eco_paths
report_check_types -max_slew -max_capacitance -violators
report_design_area

write_db $RESULTS_DIR/$stage_out.odb
