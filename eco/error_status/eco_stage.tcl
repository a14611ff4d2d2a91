# Revision 3 as a metal-only change on a copy of release 1.4's final database:
# IRQ_STATUS[1] reads the OR of the six ERROR bits, and ID bit 0 moves from its
# TIELO to its TIEHI. The new term is built from spare cells and ORed into the
# D pin of the s_axil_rdata[1] register. No cell is added, removed, moved or
# resized. ECO_CHANGES=0 finds everything and prints the equation, but changes
# nothing, for the run that sign-off must fail.
source flow/settings.tcl
set_thread_count $NUM_CORES
source flow/corners.tcl
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $SDC_FILE
source $PLATFORM_DIR/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_OUT)
set changes [expr {[info exists ::env(ECO_CHANGES)] ? $::env(ECO_CHANGES) : 1}]
set touched {}

# registers by their RTL name, which synthesis keeps ahead of a '$' suffix
proc register_name {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^([^$]+)\$} $name -> base]} {
        return ""
    }
    return $base
}

set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm CLK] eq "NULL" || [string match $SPARE_PREFIX* [$inst getName]]} continue
    set base [register_name $inst]
    if {$base ne ""} {
        dict set registers $base $inst
    }
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "no register $name"
    }
    dict get $registers $name
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The registers and ports in a net's fan-in, through combinational cells.
proc sources {net} {
    global registers
    set found {}
    set seen {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            dict set found port:[$bterm getName] 1
        }
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
            dict set found [register_name $inst] 1
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend todo [$iterm getNet]
            }
        }
    }
    lsort [dict keys $found]
}

# A spare or a tie cell is don't-touch, which refuses every connection, so the
# flag is lifted for each pin that the change moves and set again.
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
        set new_held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $new_held
        dict set touched [$net getName] $net
    }
    $inst setDoNotTouch $held
}

# the read data register of bit 1, and the cell that drives its D pin
set target [register u_regs.s_axil_rdata\[1\]]
set d_pin [$target findITerm D]
set d_net [$d_pin getNet]
set d_cell [[driver_of $d_net] getInst]
puts "read data register [$target getName], D from [$d_cell getName] ([[$d_cell getMaster] getName])"

# The driver's inputs by product term (A1 A2 A3, B1 B2). The term that holds
# the read multiplexer's output, whose fan-in reaches the address ports, is
# loaded when an address is accepted out of reset: its other inputs carry
# that condition, from the nets that the register already uses.
set terms {}
foreach iterm [$d_cell getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    dict lappend terms [string index $pin 0] $iterm
}
set load_nets {}
dict for {term iterms} $terms {
    set value ""
    set others {}
    foreach iterm $iterms {
        set reached [sources [$iterm getNet]]
        if {[lsearch -glob $reached port:s_axil_araddr*] >= 0} {
            set value $iterm
        } else {
            lappend others $iterm
        }
        puts [format "  %s/%s net %s from %s" [$d_cell getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName] \
            [join $reached { }]]
    }
    if {$value ne ""} {
        set load_nets [lmap iterm $others { $iterm getNet }]
    }
}
if {[llength $load_nets] != 2} {
    error "expected two load condition nets beside the read value, found [llength $load_nets]"
}
foreach net $load_nets {
    set reached [sources $net]
    foreach source $reached {
        if {$source ni {u_cfg_reset.rst u_regs.accept u_regs.r_full port:s_axil_arvalid}} {
            error "load condition net [$net getName] reaches $source"
        }
    }
}

# the six ERROR bits, each from its register's QN
set error_nets {}
foreach bit {0 1 2 3 4 5} {
    set inst [register u_regs.errors\[$bit\]]
    lappend error_nets [[$inst findITerm QN] getNet]
}

# each address bit at the output of its port's input buffer, never the port net
set address_nets {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
    set port_net [[$block findBTerm s_axil_araddr\[$bit\]] getNet]
    set loads [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} {
        error "s_axil_araddr\[$bit\] meets [llength $loads] cell inputs, not one input buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    set output ""
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    lappend address_nets $output
}

# The change as gates, most critical first: name, function, inputs. Inputs
# are a0 to a11 (address bits), q0 to q5 (ERROR bits at QN, low when set),
# l0 and l1 (the load condition), d (the register's present D logic), or an
# earlier gate. araddr == 0x01C has bits 2, 3 and 4 set. Only NAND2, NOR2,
# AOI22 and INV functions are used, so that no spare input needs a constant 1.
set gates {
    next            nand2 {next_d_n next_term_n}
    next_d_n        inv   {d}
    next_term_n     nand2 {zeros term}
    term            nor2  {ones_n load_error_n}
    load_error_n    inv   {load_error}
    load_error      nor2  {load_n no_error}
    load_n          nand2 {l0 l1}
    ones_n          nand2 {ones_23_not_11 a4}
    ones_23_not_11  nor2  {ones_23_n a11}
    ones_23_n       nand2 {a2 a3}
    zeros           nor2  {zeros_low_n zeros_high_n}
    zeros_low_n     nand2 {zero_01 zero_56}
    zeros_high_n    nand2 {zero_78 zero_910}
    zero_01         nor2  {a0 a1}
    zero_56         nor2  {a5 a6}
    zero_78         nor2  {a7 a8}
    zero_910        nor2  {a9 a10}
    no_error        nor2  {error_0123 error_45}
    error_0123      inv   {no_error_0123}
    no_error_0123   nor2  {error_01 error_23}
    error_01        nand2 {q0 q1}
    error_23        nand2 {q2 q3}
    error_45        nand2 {q4 q5}
}
puts "equation: D = D_present | (load & araddr == 0x01C & |errors)"
puts "  D_present = [[[driver_of $d_net] getInst] getName]/[[[driver_of $d_net] getMTerm] getName] (net [$d_net getName])"
puts "  load = [join [lmap net $load_nets { $net getName }] { & }]"
puts "  araddr == 0x01C = ~a0 & ~a1 & a2 & a3 & a4 & ~a5 & ~a6 & ~a7 & ~a8 & ~a9 & ~a10 & ~a11,\
    a0 to a11 = [join [lmap net $address_nets { $net getName }] { }]"
puts "  |errors = ~(q0 & q1 & q2 & q3 & q4 & q5), q0 to q5 = [join [lmap net $error_nets { $net getName }] { }]"
puts "  as gates: next = ~(next_d_n & next_term_n), next_d_n = ~d, next_term_n = ~(zeros & term),\
    term = ~ones_n & ~load_error_n, load_error_n = ~load_error, load_error = ~load_n & ~no_error, load_n = ~(l0 & l1),\
    ones_n = ~(ones_23_not_11 & a4), ones_23_not_11 = ~ones_23_n & ~a11, ones_23_n = ~(a2 & a3),\
    zeros = ~zeros_low_n & ~zeros_high_n, zeros_low_n = ~(zero_01 & zero_56), zeros_high_n = ~(zero_78 & zero_910),\
    zero_01 = ~a0 & ~a1 and so on, no_error = ~error_0123 & ~error_45, error_0123 = ~no_error_0123,\
    no_error_0123 = ~error_01 & ~error_23, error_01 = ~(q0 & q1) and so on"

# Clusters by distance from the read data register, nearest first. A gate
# takes the nearest free spare of its own kind, or an AOI22 as a NAND2. The
# LVT spares stay free for a core_clk fix.
lassign [centre $target] x y
set clusters {}
foreach inst [$block getInsts] {
    if {![regexp "^${SPARE_PREFIX}(\\d+)_tielo\$" [$inst getName] -> number]} continue
    lassign [centre $inst] u v
    lappend clusters [list $number [expr {abs($u - $x) + abs($v - $y)}]]
}
set clusters [lsort -real -index 1 $clusters]
set kinds {nand2 {nand2_0 aoi22} nor2 {nor2_0 nor2_1} inv {inv_0}}
set taken {}
set placed {}
set gate_inputs {}
foreach {gate function inputs} $gates {
    dict set gate_inputs $gate $inputs
    set chosen ""
    foreach cluster $clusters {
        lassign $cluster number distance
        foreach role [dict get $kinds $function] {
            set name [format "%s%s_%s" $SPARE_PREFIX $number $role]
            if {![dict exists $taken $name]} {
                set chosen $name
                break
            }
        }
        if {$chosen ne ""} break
    }
    if {$chosen eq ""} {
        error "no spare left for $gate ($function)"
    }
    dict set taken $chosen $gate
    regexp "^${SPARE_PREFIX}\\d+_(.*)\$" $chosen -> role
    dict set placed $gate [list $chosen $number $function $role]
    puts [format "gate %-15s %-5s spare %-18s cluster %s, %.1f um from the register" $gate $function $chosen $number \
        [expr {double($distance) / $dbu}]]
}

# the nets of the change: inputs by name, and one new net for each gate output
set signals {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
    dict set signals a$bit [lindex $address_nets $bit]
}
foreach bit {0 1 2 3 4 5} {
    dict set signals q$bit [lindex $error_nets $bit]
}
dict set signals l0 [lindex $load_nets 0]
dict set signals l1 [lindex $load_nets 1]
dict set signals d $d_net

# The inputs of each spare by function. An AOI22 used as a NAND2 keeps its
# B term switched off by the cluster's TIELO on B1 and B2.
set pin_order {inv {A} nand2 {A B} nor2 {A B} aoi22 {A1 A2}}

if {$changes} {
    dict for {gate place} $placed {
        lassign $place spare number function role
        set net [odb::dbNet_create $block error_status_$gate]
        dict set signals $gate $net
    }
    set used {}
    dict for {gate place} $placed {
        lassign $place spare number function role
        set inst [$block findInst $spare]
        set inputs [dict get $gate_inputs $gate]
        set pins [dict get $pin_order [expr {$role eq "aoi22" ? "aoi22" : $function}]]
        foreach pin $pins input $inputs {
            move_pin [$inst findITerm $pin] [dict get $signals $input]
        }
        move_pin [$inst findITerm Y] [dict get $signals $gate]
        lappend used $spare
    }

    # D takes the new logic; the present D logic now feeds it
    move_pin $d_pin [dict get $signals next]

    # revision 3: every load of bit 0's TIELO moves to its TIEHI
    set low [$block findInst $REVISION_INSTANCE.u_low_0]
    set high [$block findInst $REVISION_INSTANCE.u_high_0]
    set low_net [[$low findITerm L] getNet]
    set high_pin [$high findITerm H]
    set high_net [$high_pin getNet]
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

    set handle [open $out/spares_used.txt w]
    foreach spare [lsort $used] {
        puts $handle $spare
    }
    close $handle
    puts "spares used: [llength $used] in clusters [lsort -unique [lmap {gate place} $placed { lindex $place 1 }]]"
} else {
    close [open $out/spares_used.txt w]
    puts "no change made"
}

# The touched nets lose their wires, since a disconnected pin keeps its old
# wire, and are routed again on M2 to M7; the M7 stripes stay obstructions.
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set handle [open $out/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $handle $name
}
close $handle
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
detailed_route -output_drc $out/eco_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
check_antennas
check_placement -verbose

# parasitics of the result, for the views and the leakage report
source flow/extraction.tcl
extract_for_corners $out/6_final.spef

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
