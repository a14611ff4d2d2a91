source flow/settings.tcl
set_thread_count $NUM_CORES
source flow/corners.tcl
read_db $RESULTS_DIR/3_place.odb
read_sdc $SDC_FILE
source $PLATFORM_DIR/setRC.tcl
set_wire_rc -clock -layer $CTS_WIRE_LAYER

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc centre_of {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each SRAM is clocked by the clock gate of its wrapper, whose x1 output
# cannot drive the SRAM's 25 fF clock pin within the view's slew limit, so a
# buffer beside the pin drives it from the gate. Both go in ahead of the tree:
# the tree builder then takes each gate as the root of a branch and balances
# the branch, gate and buffer included, against the registers, and drives the
# gate's clock input within the slew aim. Release 1.7's step took the SRAM
# pins off the tree and fed them after it from the net above a leaf; with the
# gate fed from there, the routed SRAM pins arrived 38 to 77 ps after the
# registers' mean and the gates' clock inputs saw 74 to 104 ps of slew at SS.
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set driver [driver_of [$pin getNet]]
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "cts: [$inst getName]/clk is not driven by a clock gate"
    }
    set gate [$driver getInst]
    if {[llength [[$pin getNet] getITerms]] != 2} {
        error "cts: [$gate getName] clocks more than one SRAM"
    }
    set name [lindex [split [$inst getName] .] 0]
    lassign [centre_of $pin] x y
    set side [expr {[$inst getOrient] in {MY R180} ? 1.0 : -1.0}]
    insert_buffer -buffer_cell $CTS_MACRO_BUFFER -load_pins [list [$inst getName]/clk] \
        -location [list [expr {double($x) / $dbu + $side}] [expr {double($y) / $dbu}]] \
        -buffer_name ${name}_clock -net_name ${name}_clock
    lassign [centre_of $gate] u v
    puts [format "%s clock from %s, %.1f um from the SRAM's pin" $name [$gate getName] \
        [expr {double(abs($u - $x) + abs($v - $y)) / $dbu}]]
    lappend macro_gates [$inst getName] [$gate getName]
}
if {[llength $macro_gates] != 2 * [llength $MACRO_TABLE]} {
    error "cts: [expr {[llength $macro_gates] / 2}] SRAMs found, [llength $MACRO_TABLE] expected"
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

# port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_corner_slacks

# clock arrival and slew at each SRAM pin and its gate, against the registers
set registers {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $MACRO_CELLS} continue
    lappend registers [get_property $pin arrival_max_rise]
}
puts [format "core_clk registers: %d, arrival %.1f to %.1f ps" [llength $registers] \
    [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
foreach {macro gate} $macro_gates {
    set clock [get_pins $macro/clk]
    set gate_clock [get_pins $gate/CLK]
    puts [format "%s: clk %.1f ps, its gate's clock %.1f ps with %.1f ps of slew" $macro \
        [get_property $clock arrival_max_rise] [get_property $gate_clock arrival_max_rise] [get_property $gate_clock slew_max]]
}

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
