source flow/settings.tcl
set_thread_count $NUM_CORES
source flow/corners.tcl
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $SDC_FILE
source $PLATFORM_DIR/setRC.tcl
set_propagated_clock [all_clocks]
source flow/extraction.tcl
foreach corner {ss ff} {
    read_spef -corner $corner $::env(START_SPEF)
}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set db [ord::get_db]
set block [ord::get_db_block]
set logs $RESULTS_DIR/logs
set prefix eco_irq_error_
set summary [list]

# the new register takes the scan twin of its synthesized flip-flop
proc scan_twin {master} {
    if {![regsub {^DFFHQNx(\d+)_} $master {SDFHx\1_} twin]} {
        error "eco: no scan twin for $master"
    }
    regsub {_ASAP7_75t_(L|SL)$} $twin {_ASAP7_75t_R} twin
    return $twin
}

check_timed_masters
tee -variable line {report_stage_timing "release 1.0"}
set timing_lines [list [string trim $line]]

source $::env(ECO_CONES)

proc is_fill {inst} {
    regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]
}

proc is_sequential {inst} {
    regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram)} [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# cells with master and place, and nets with their pins
proc layout_state {} {
    set cells [dict create]
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst]} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        dict set nets [$net getName] [lsort $pins]
    }
    list $cells $nets
}
lassign [layout_state] start_cells start_nets

# the RVT twin of a master, where the layout may use it
proc rvt_twin {master} {
    global LAYOUT_DONT_USE_CELLS
    if {![regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} twin]} {
        return ""
    }
    foreach pattern $LAYOUT_DONT_USE_CELLS {
        if {[string match $pattern $twin]} {
            return ""
        }
    }
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        return ""
    }
    return $twin
}

# The layout buffers every port, so a cone reads an input behind its port
# buffer.
proc port_input_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads [loads_of $net]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]] && [string match input* [$inst getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists already"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Incremental global routing follows every change from here on.
global_route -start_incremental

# registers that the patch adds, as scan flip-flops
set net_map [dict create]
set added_registers {}
foreach record $eco_registers {
    lassign $record name master pins
    if {[$block findInst $name] ne "NULL"} continue
    set inst [odb::dbInst_create $block [$db findMaster [scan_twin $master]] $name]
    lappend added_registers $inst
    set qn [new_net ${prefix}[string map {$ _ . _ [ _ ] _} $name]_qn]
    [$inst findITerm QN] connect $qn
    dict set net_map [dict get $pins QN] $qn
}

# leaves of the cones: register outputs and input ports
foreach leaf $eco_leaves {
    lassign $leaf net kind name pin
    if {[dict exists $net_map $net]} continue
    if {$kind eq "register"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: register $name of the cones is not in the layout"
        }
        set target [[$inst findITerm $pin] getNet]
    } else {
        set target [port_input_net $name]
    }
    if {$target eq "NULL"} {
        error "eco: leaf $net ($kind $name) has no net in the layout"
    }
    dict set net_map $net $target
}

# cone cells, RVT where the layout may use the twin
set added_cells {}
set created [dict create]
foreach record $eco_cone_cells {
    lassign $record name master pins
    set twin [rvt_twin $master]
    set inst [odb::dbInst_create $block [$db findMaster [expr {$twin ne "" ? $twin : $master}]] $prefix[string trim $name _]]
    lappend added_cells $inst
    dict set created $name $inst
    foreach {pin net} $pins {
        if {[[$inst findITerm $pin] isOutputSignal]} {
            dict set net_map $net [new_net ${prefix}n[string trim $net _]]
        }
    }
}
foreach record $eco_cone_cells {
    lassign $record name master pins
    set inst [dict get $created $name]
    foreach {pin net} $pins {
        if {![dict exists $net_map $net]} {
            error "eco: net $net of $name is neither a cone net nor a leaf"
        }
        [$inst findITerm $pin] connect [dict get $net_map $net]
    }
}

# roots: register inputs and output ports take the new cones
set cut_nets {}
foreach root $eco_roots {
    lassign $root kind name pin net
    if {$kind eq "register"} {
        set iterm [[$block findInst $name] findITerm $pin]
    } else {
        set driver [driver_of [[$block findBTerm $name] getNet]]
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            error "eco: port $name is not driven by a port buffer"
        }
        set iterm [$inst findITerm A]
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend cut_nets $old
    }
    $iterm connect [dict get $net_map $net]
}

# cells left without a load, and their nets
set removed_cells {}
set gone [dict create]
set work $cut_nets
while {[llength $work]} {
    set work [lassign $work net]
    if {[dict exists $gone $net] || [llength [loads_of $net]] || [llength [$net getBTerms]]} continue
    set driver [driver_of $net]
    if {$driver eq ""} {
        dict set gone $net 1
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    if {[is_sequential $inst] || [is_fill $inst]} continue
    set unused 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ([llength [loads_of [$iterm getNet]]] || [llength [[$iterm getNet] getBTerms]])} {
            set unused 0
        }
    }
    if {!$unused} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
    dict set gone $net 1
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        if {[dict exists $gone $input]} continue
        if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
            dict set gone $input 1
            odb::dbNet_destroy $input
        } else {
            lappend work $input
        }
    }
}
puts "eco: [llength $added_cells] cone cells and [llength $added_registers] registers added, [llength $removed_cells] cells removed"

# first places: each new cell at the mean of the placed cells it shares a net with
set placed [dict create]
set pending [concat $added_registers $added_cells]
for {set round 0} {$round < 20 && [llength $pending]} {incr round} {
    set still {}
    foreach inst $pending {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[$neighbour isPlaced] || [dict exists $placed [$neighbour getName]]} {
                    lassign [centre $neighbour] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [$box xMin]
                lappend ys [$box yMin]
            }
        }
        if {[llength $xs]} {
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
            dict set placed [$inst getName] 1
        } else {
            lappend still $inst
        }
    }
    set pending $still
}
if {[llength $pending]} {
    error "eco: [llength $pending] new cells share no net with a placed cell"
}

# scan chains from each scan input, as lists of flip-flops
proc scan_next {net} {
    global SCAN_OUT_PORT
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "${SCAN_OUT_PORT}\\\[*" [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $cell] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* $cell] && $pin eq "D"} {
                lappend found [list lockup $inst]
            } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match AND2* $cell] && $pin eq "A" && [string match scan_out_gate_* [$inst getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc scan_chains {} {
    global SCAN_IN_PORT
    set chains {}
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match "${SCAN_IN_PORT}\\\[*" [$bterm getName]]} {
            lappend ports [$bterm getName]
        }
    }
    foreach port [lsort -dictionary $ports] {
        set net [[[ord::get_db_block] findBTerm $port] getNet]
        set chain {}
        while 1 {
            set next [scan_next $net]
            if {[llength $next] != 1} {
                error "eco: chain from $port breaks after [llength $chain] elements"
            }
            lassign [lindex $next 0] kind object
            if {$kind eq "port"} break
            lappend chain [list $kind $object]
            set net [[$object findITerm [expr {$kind eq "lockup" ? "Q" : "QN"}]] getNet]
        }
        lappend chains $port $chain
    }
    return $chains
}

proc chain_lengths {chains} {
    lmap {port chain} $chains { llength [lmap element $chain { expr {[lindex $element 0] eq "flop" ? 1 : [continue]} }] }
}

proc on_cfg_leaf {inst} {
    regexp {^clknet_leaf_\d+_cfg_clk$} [[[$inst findITerm CLK] getNet] getName]
}

set chains [scan_chains]
set lengths_before [chain_lengths $chains]

# The new flip-flop goes ahead of the nearest flop whose predecessor is also
# on the cfg_clk tree, so the chain needs no new lockup latch. The cfg flops
# lie in a few chains only, so the shortest of those is taken.
foreach inst $added_registers {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e30
    set best_length 1e9
    foreach {port chain} $chains length $lengths_before {
        set previous ""
        foreach element $chain {
            lassign $element kind flop
            if {$kind eq "flop" && $previous ne "" && [on_cfg_leaf $flop] && [on_cfg_leaf $previous]} {
                lassign [$flop getLocation] fx fy
                set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$length < $best_length || ($length == $best_length && $distance < $best_distance)} {
                    set best_length $length
                    set best_distance $distance
                    set best [list $port $previous $flop]
                }
            }
            set previous [expr {$kind eq "flop" ? $flop : ""}]
        }
    }
    if {$best eq ""} {
        error "eco: no place in a chain for [$inst getName]"
    }
    lassign $best port previous next
    set shift_in [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$inst findITerm SI] connect $shift_in
    [$next findITerm SI] connect [[$inst findITerm QN] getNet]
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    lappend summary "scan: [$inst getName] in the chain from $port, between [$previous getName] and [$next getName]"

    # clock from the nearest leaf of the cfg_clk tree, which no clock gate drives
    set best_leaf ""
    set best_distance 1e30
    foreach net [$block getNets] {
        if {![regexp {^clknet_leaf_\d+_cfg_clk$} [$net getName]]} continue
        lassign [centre [[driver_of $net] getInst]] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best_leaf $net
        }
    }
    [$inst findITerm CLK] connect $best_leaf
    lappend summary [format "clock: [$inst getName] on %s, whose buffer lies %.1f um away" [$best_leaf getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
global_connect

# Fill is taken out only around the new cells, so that they find free sites
# near their first places and the rest of the fill stays.
proc clear_fill_near {insts} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set reach [expr {3 * [$block getDbUnitsPerMicron]}]
    set rows [dict create]
    foreach other [$block getInsts] {
        if {[regexp {^(FILLER|DECAP)} [[$other getMaster] getName]]} {
            dict lappend rows [[$other getBBox] yMin] $other
        }
    }
    set doomed [dict create]
    foreach inst $insts {
        lassign [$inst getLocation] x y
        dict for {row fills} $rows {
            if {$row < $y - $row_height || $row >= $y + 2 * $row_height} continue
            foreach other $fills {
                set box [$other getBBox]
                if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach} {
                    dict set doomed [$other getName] $other
                }
            }
        }
    }
    dict for {name inst} $doomed {
        odb::dbInst_destroy $inst
    }
    return [dict size $doomed]
}

# Every cell of release 1.0 is locked, so legal placement moves only new cells.
proc place_new_cells {new_cells} {
    set block [ord::get_db_block]
    puts "eco: [clear_fill_near $new_cells] fill cells taken out"
    set movable [dict create]
    foreach inst $new_cells {
        dict set movable $inst 1
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable $inst]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    foreach inst $new_cells {
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
place_new_cells [concat $added_registers $added_cells]

# Nets whose pins changed since a snapshot lose their wires, the router takes
# them up again, and the gaps are filled.
set rerouted [dict create]
proc route_changes {before_nets label} {
    global block logs rerouted FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
    lassign [layout_state] cells nets
    set count 0
    dict for {name pins} $nets {
        if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq $pins} continue
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set rerouted $name 1
        incr count
    }
    puts "eco: $count nets to route, $label"
    global_route -end_incremental -congestion_report_file $logs/6_eco_${label}_congestion.rpt
    filler_placement $FILL_CELLS
    global_connect
    detailed_route -output_drc $logs/6_eco_${label}_drc.rpt \
        -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
    check_antennas
    check_placement -verbose
}
route_changes $start_nets patch

extract_for_corners $RESULTS_DIR/6_final.spef
tee -variable line {report_stage_timing "patched and routed"}
lappend timing_lines [string trim $line]
report_checks -path_delay min -group_path_count 5 -format end -scenes ff
report_checks -path_delay max -group_path_count 5 -format end -scenes ss

# Repair on the extracted wires may buffer any net but changes no cell of
# release 1.0. The fill goes, since hold buffers need free sites, and comes
# back in the same places wherever no buffer went.
lassign [layout_state] repair_cells repair_nets
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
repair_design
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN -hold_missed_only
set repaired {}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    if {![is_fill $inst] && ![dict exists $repair_cells [$inst getName]]} {
        lappend repaired $inst
    }
}
lassign [layout_state] cells nets
set changed [expr {[llength $repaired] || $cells ne $repair_cells || $nets ne $repair_nets}]
if {$changed} {
    place_new_cells [lmap inst [$block getInsts] { expr {[is_fill $inst] || [dict exists $start_cells [$inst getName]] ? [continue] : $inst} }]
    route_changes $repair_nets repair
    extract_for_corners $RESULTS_DIR/6_final.spef
} else {
    global_route -end_incremental
    filler_placement $FILL_CELLS
    global_connect
}
tee -variable line {report_stage_timing "repaired"}
lappend timing_lines [string trim $line]
lappend summary "repair: [llength $repaired] cells added"

# added cells that are not RVT take their twin where the margins hold
set setup_floor [expr {min([worst_slack_at ss max], $VT_RECOVERY_SETUP_MARGIN)}]
set hold_floor [expr {min([worst_slack_at ss min], [worst_slack_at ff min], $ECO_HOLD_MARGIN)}]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    if {[is_fill $inst] || [dict exists $start_cells [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    set twin [rvt_twin $master]
    if {$twin eq ""} continue
    $inst swapMaster [$db findMaster $twin]
    if {[worst_slack_at ss max] < $setup_floor || [worst_slack_at ss min] < $hold_floor || [worst_slack_at ff min] < $hold_floor} {
        $inst swapMaster [$db findMaster $master]
        incr kept
    } else {
        incr swapped
    }
}
lappend summary "Vt: $swapped added cells swapped to RVT after repair, $kept kept for their margins"

tee -variable line {report_stage_timing "final"}
lappend timing_lines [string trim $line]
report_checks -path_delay max -group_path_count 5 -format end -scenes ss
report_checks -path_delay min -group_path_count 5 -format end -scenes ff
report_checks -through [get_nets -of_objects [get_ports irq]] -path_delay max -scenes ss
report_check_types -max_slew -max_capacitance -violators
report_design_area
check_timed_masters

# what changed against release 1.0
lassign [layout_state] final_cells final_nets
set added 0
set resized 0
set moved 0
set flavours [dict create]
dict for {name record} $final_cells {
    if {![dict exists $start_cells $name]} {
        incr added
        regexp {_ASAP7_75t_(L|R|SL)$} [lindex $record 0] -> flavour
        dict incr flavours ${flavour}VT
        continue
    }
    set start [dict get $start_cells $name]
    if {[lindex $start 0] ne [lindex $record 0]} {
        incr resized
    }
    if {[lrange $start 1 2] ne [lrange $record 1 2]} {
        incr moved
    }
}
set removed [llength [lmap name [dict keys $start_cells] { expr {[dict exists $final_cells $name] ? [continue] : $name} }]]
set chains_after [scan_chains]
set lengths_after [chain_lengths $chains_after]
set rerouted_now 0
dict for {name pins} $final_nets {
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
        incr rerouted_now
    }
}

set fd [open $RESULTS_DIR/6_eco_report.txt w]
puts $fd "ECO summary"
puts $fd "cells added $added, removed $removed, resized $resized, moved $moved"
puts $fd "nets routed again [dict size $rerouted], nets whose pins changed $rerouted_now"
puts $fd "added cells by Vt: $flavours"
puts $fd "scan chain lengths before: $lengths_before"
puts $fd "scan chain lengths after: $lengths_after"
puts $fd [join $summary \n]
puts $fd [join $timing_lines \n]
puts $fd "removed cells: [lsort $removed_cells]"
close $fd

write_db $RESULTS_DIR/6_final.odb
write_def $RESULTS_DIR/6_final.def
write_verilog $RESULTS_DIR/6_final.v
