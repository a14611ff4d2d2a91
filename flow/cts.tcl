source flow/settings.tcl
set_thread_count $NUM_CORES
source flow/corners.tcl
read_db $RESULTS_DIR/3_place.odb
read_sdc $SDC_FILE
source $PLATFORM_DIR/setRC.tcl
set_wire_rc -clock -layer $CTS_WIRE_LAYER

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree builder would give the SRAMs a tree of their own, clocked well ahead
# of the registers, so their clock pins leave the clock nets until the register
# tree stands.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend macro_clocks $pin [$pin getNet]
        $pin disconnect
    }
}

# The tree builder moves each register's clock pin to a leaf, which a
# don't-touch spare flip-flop refuses, so the flag is lifted for the tree alone.
set held_sinks {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 0
        lappend held_sinks $inst
    }
}

clock_tree_synthesis -max_slew $CTS_MAX_SLEW

foreach inst $held_sinks {
    $inst setDoNotTouch 1
}

# leaves of a clock's ungated tree: nets of tree buffers that reach register clock pins
proc tree_leaves {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                incr registers
            } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest leaf buffer of the ungated tree, so that it stands at
# the level of the leaves. The pin's 25 fF would slow a leaf net too much.
foreach {pin root} $macro_clocks {
    lassign [pin_centre $pin] x y
    set nearest ""
    set best 0
    foreach leaf [tree_leaves $root] {
        lassign [pin_centre [driver_of $leaf]] u v
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set feed [[[driver_of $nearest] getInst] findITerm A]
    $pin connect [$feed getNet]
    set inst [$pin getInst]
    set name [lindex [split [$inst getName] .] 0]
    set side [expr {[$inst getOrient] in {MY R180} ? 1.0 : -1.0}]
    insert_buffer -buffer_cell $CTS_MACRO_BUFFER -load_pins [list [$inst getName]/clk] \
        -location [list [expr {double($x) / $dbu + $side}] [expr {double($y) / $dbu}]] \
        -buffer_name ${name}_clock -net_name ${name}_clock
    puts [format "%s clock beside its pin, fed from %s, %.1f um from the nearest leaf" $name [[$feed getNet] getName] [expr {double($best) / $dbu}]]
}

# port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_corner_slacks

# electrical limits, then setup at the slow corner and hold at both
repair_design
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement

# clock arrival of the port registers against each tree's mean
set port_cells [concat \
    [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
set port_cells [lsort -unique [lmap cell $port_cells { get_full_name $cell }]]
foreach clock {core_clk cfg_clk} {
    foreach corner $TIMING_CORNERS {
        set mean [mean_clock_arrival $clock $corner]
        set spread 0.0
        set count 0
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [$pin instance]
            if {[get_property $cell is_macro] || [get_full_name $cell] ni $port_cells} continue
            tee -variable arrival -quiet [list report_arrival -scene $corner $pin]
            if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $arrival -> early late]} {
                error "no arrival of $clock at [get_full_name $pin]"
            }
            set spread [expr {max($spread, abs(($early + $late) / 2 - $mean))}]
            incr count
        }
        puts [format "%s %s: mean arrival %.1f, %d port registers within %.1f of it" $clock $corner $mean $count $spread]
    }
}

# scan_en reaches every scan flop and clock gate through a tree of its own, of
# buffers and inverter pairs
set nets [list [[$block findBTerm $SCAN_ENABLE_PORT] getNet]]
set buffers 0
set levels 0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                incr buffers
                lappend next [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $next]} {
        incr levels
    }
    set nets $next
}
puts "scan_en: $buffers buffers and inverters in $levels levels"

report_clock_skew
foreach corner $TIMING_CORNERS {
    if {$corner eq "ss"} {
        report_checks -path_delay max -group_path_count 5 -format end -scenes ss
    }
    report_checks -path_delay min -group_path_count 5 -format end -scenes $corner
}
if {"ss" in $TIMING_CORNERS} {
    report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -scenes ss
}
report_corner_slacks
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -violators
report_design_area

write_db $RESULTS_DIR/4_cts.odb
write_def $RESULTS_DIR/4_cts.def
