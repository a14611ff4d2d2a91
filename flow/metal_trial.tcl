# A metal-only change on a copy of the final database: ID bit 0 moves from
# its TIELO to its TIEHI (revision 3), and two spare inverters of the cluster
# nearest the register block go in series into one cfg_clk net with room to
# spare. No cell is added, removed, moved or resized. TRIAL_CHANGES=0 runs
# the same script with no change, for the trial that must fail.
source flow/settings.tcl
set_thread_count $NUM_CORES
source flow/corners.tcl
read_db $::env(TRIAL_DB)
set ::clock_tree_built 1
read_sdc $SDC_FILE
source $PLATFORM_DIR/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(TRIAL_SPEF)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(TRIAL_OUT)
set changes [expr {[info exists ::env(TRIAL_CHANGES)] ? $::env(TRIAL_CHANGES) : 1}]
set touched {}

# A spare or a revision tie cell is don't-touch, which refuses every
# connection, so the flag is lifted for each pin that the change moves.
proc move_pin {iterm net} {
    global touched
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
        dict set touched [$old getName] $old
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        dict set touched [$net getName] $net
    }
    $inst setDoNotTouch $held
}

proc centre {inst} {
    set box [$inst getBBox]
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

# the clock port behind a clock pin, through the tree and its gates
proc clock_port {net} {
    while {[set driver [driver_of $net]] ne ""} {
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        set net [$input getNet]
    }
    set bterms [$net getBTerms]
    expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}
}

# the revision: every load of bit 0's TIELO moves to its TIEHI
set low [$block findInst $REVISION_INSTANCE.u_low_0]
set high [$block findInst $REVISION_INSTANCE.u_high_0]
set low_net [[$low findITerm L] getNet]
set high_pin [$high findITerm H]
set high_net [$high_pin getNet]
if {$changes} {
    if {$high_net eq "NULL"} {
        set high_net [odb::dbNet_create $block revision_0_high]
        move_pin $high_pin $high_net
    }
    foreach iterm [$low_net getITerms] {
        if {[$iterm isInputSignal]} {
            move_pin $iterm $high_net
            puts "revision bit 0: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved to [$high getName]"
        }
    }
}

# The cluster nearest the revision pairs lies over the register block, and
# its two inverters go between a cfg_clk register and one of its loads.
lassign [centre $high] x y
set cluster ""
set best 0
foreach inst [$block getInsts] {
    if {![regexp "^${SPARE_PREFIX}(\\d+)_inv_0\$" [$inst getName] -> number]} continue
    lassign [centre $inst] u v
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$cluster eq "" || $distance < $best} {
        set cluster $number
        set best $distance
    }
}
set first [$block findInst ${SPARE_PREFIX}${cluster}_inv_0]
set second [$block findInst ${SPARE_PREFIX}${cluster}_inv_lvt]
lassign [centre $first] x y
puts [format "spare cluster %s, %.1f um from the revision pairs" $cluster [expr {double($best) / $dbu}]]

# The load: a data pin fed by a cfg_clk register, with at least the room
# asked for at SS, and the nearest to the inverters of those.
set load ""
set best 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match $SPARE_PREFIX* [$inst getName]]} continue
    if {[clock_port [[$inst findITerm CLK] getNet]] ne "cfg_clk"} continue
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set setup [get_property $pin slack_max]
        if {$setup eq "" || $setup == "INF" || $setup < $TRIAL_SETUP_ROOM} continue
        lassign [centre [$iterm getInst]] u v
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {$load eq "" || $distance < $best} {
            set load $iterm
            set best $distance
            set load_setup $setup
        }
    }
}
if {$load eq ""} {
    error "no cfg_clk load with $TRIAL_SETUP_ROOM ps of setup room"
}
set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
set net [$load getNet]
puts [format "cfg_clk net %s, load %s, %.1f ps of setup slack, %.1f um from the inverters" [$net getName] $load_name \
    $load_setup [expr {double($best) / $dbu}]]
if {$changes} {
    set middle [odb::dbNet_create $block trial_inverter_1]
    set end [odb::dbNet_create $block trial_inverter_2]
    move_pin [$first findITerm A] $net
    move_pin [$first findITerm Y] $middle
    move_pin [$second findITerm A] $middle
    move_pin [$second findITerm Y] $end
    move_pin $load $end
}

# The touched nets lose their wires, since a disconnected pin keeps its old
# wire, and are routed again; the M7 stripes stay obstructions.
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "trial: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
global_route -end_incremental -congestion_report_file $out/trial_congestion.rpt
detailed_route -output_drc $out/trial_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
check_antennas
check_placement -verbose

# timing at SS on the extracted layout, through the changed net
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules -for_timing
report_checks -through [get_pins $load_name] -path_delay max -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
