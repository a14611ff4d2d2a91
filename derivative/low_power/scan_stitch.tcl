source flow/settings.tcl
set_thread_count $NUM_CORES
source flow/liberty.tcl
read_db $RESULTS_DIR/3_1_global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
    while {[set driver [driver_of $net]] ne ""} {
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A spare cell is don't-touch, which refuses every connection, so the flag is
# lifted for the one pin that the chain or the clock takes.
proc connect_pin {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $held
}

# A spare flip-flop takes the clock of most of its nearest registers, so that
# the tree gives it the leaf that serves its region.
if {[info exists SPARE_PREFIX]} {
    set registers {}
    set spare_flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[string match $SPARE_PREFIX* [$inst getName]]} {
            lappend spare_flops $inst
        } else {
            lappend registers [list {*}[centre $inst] [clock_port [[$inst findITerm CLK] getNet]]]
        }
    }
    set moved 0
    foreach inst $spare_flops {
        lassign [centre $inst] x y
        set nearest [lrange [lsort -integer -index 0 [lmap register $registers {
            list [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}] [lindex $register 2]
        }]] 0 [expr {$SPARE_CLOCK_VOTERS - 1}]]
        set votes {}
        foreach entry $nearest {
            dict incr votes [lindex $entry 1]
        }
        set clock [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
        set pin [$inst findITerm CLK]
        if {[[lindex [[$pin getNet] getBTerms] 0] getName] ne $clock} {
            $inst setDoNotTouch 0
            $pin disconnect
            $inst setDoNotTouch 1
            connect_pin $pin [[$block findBTerm $clock] getNet]
            incr moved
        }
    }
    puts "spare flops: [llength $spare_flops], $moved of them on cfg_clk"
}

# Each flop's clock branch is the net at its clock pin: a clock gate's output,
# or the clock itself for a free-running register.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [centre $inst] x y
        set clock_net [[$inst findITerm CLK] getNet]
        lappend flops [list $x $y $inst [clock_port $clock_net] [$clock_net getName]]
    }
}
set count [llength $flops]

# Chains take equal vertical slices of the flops from west to east. Each runs
# up the west half of its slice and back down the east half, so that it
# starts and ends near the scan pins on the south edge; its flops of one
# clock come before those of the other, so it crosses between the trees once.
# Within a clock, the flops of one clock branch follow each other, branches in
# the order in which the run first meets them. Registers of neighbouring clock
# gates stand interleaved (the query buffer's eight beats, the FIFO's entries),
# and a chain that stepped from one gate's register to the next gate's at
# every flop would take a hold buffer at each step, since the branches' clocks
# arrive up to 20 ps apart at FF.
set flops [lsort -integer -index 0 $flops]
set chains {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set slice [lrange $flops [expr {$chain * $count / $SCAN_CHAINS}] [expr {($chain + 1) * $count / $SCAN_CHAINS - 1}]]
    set half [expr {[llength $slice] / 2}]
    set path [concat [lsort -integer -index 1 [lrange $slice 0 $half-1]] \
        [lsort -integer -decreasing -index 1 [lrange $slice $half end]]]
    set ordered {}
    foreach clock [lsort -unique [lmap flop $path { lindex $flop 3 }]] {
        set branches [dict create]
        foreach flop $path {
            if {[lindex $flop 3] eq $clock} {
                dict lappend branches [lindex $flop 4] $flop
            }
        }
        dict for {branch members} $branches {
            lappend ordered {*}$members
        }
    }
    # A chain starts on a working register, since a don't-touch spare at its
    # head would keep the scan input's port buffer off its pin.
    if {[info exists SPARE_PREFIX]} {
        for {set i 0} {$i < [llength $ordered]} {incr i} {
            set flop [lindex $ordered $i]
            if {![string match $SPARE_PREFIX* [[lindex $flop 2] getName]] && [lindex $flop 3] eq [lindex $ordered 0 3]} {
                set ordered [linsert [lreplace $ordered $i $i] 0 $flop]
                break
            }
        }
    }
    lappend chains $ordered
}

proc port_bterms {name} {
    global block
    set found {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^(\w+)\[\d+\]$} [$bterm getName] -> base] && $base eq $name} {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend found [list [$box xMin] $bterm]
        }
    }
    lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

proc net_of_bterm {bterm} {
    global block
    set net [$bterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

# scan pins are paired with the chains in the same west to east order
set scan_in [port_bterms $SCAN_IN_PORT]
set scan_out [port_bterms $SCAN_OUT_PORT]
set lockup_master [$db findMaster $SCAN_LOCKUP_CELL]
set scan_out_gate_master [$db findMaster $SCAN_OUT_GATE_CELL]
set scan_enable_net [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
set lockups 0
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set previous [net_of_bterm [lindex $scan_in $chain]]
    set previous_clock ""
    set previous_inst ""
    foreach flop [lindex $chains $chain] {
        lassign $flop x y inst clock
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block scan_lockup_${chain}_q]
            [$latch findITerm Q] connect $previous
            $latch setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
            incr lockups
        }
        connect_pin [$inst findITerm SI] $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            connect_pin $output [odb::dbNet_create $block scan_[$inst getName]]
        }
        set previous [$output getNet]
        set previous_clock $clock
        set previous_inst $inst
    }

    # Each chain leaves through an AND with scan_en, so that scan_out reads 0 in
    # functional mode as the RTL ties it, rather than the unknown state of a data flop.
    set gate [odb::dbInst_create $block $scan_out_gate_master scan_out_gate_$chain]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable_net
    set previous [odb::dbNet_create $block scan_out_gate_${chain}_y]
    [$gate findITerm Y] connect $previous
    $gate setLocation {*}[$previous_inst getLocation]
    $gate setPlacementStatus PLACED

    # the output was tied low, directly or through a port buffer
    set port [lindex $scan_out $chain]
    set driver [driver_of [$port getNet]]
    set cell [[$driver getInst] getMaster]
    if {[string match TIE* [$cell getName]]} {
        $port disconnect
        $port connect $previous
    } else {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $previous
    }
    puts "chain $chain: [llength [lindex $chains $chain]] flops from [[lindex $scan_in $chain] getName] to [$port getName]"
}
puts "scan flops: $count in $SCAN_CHAINS chains, $lockups lockup latches"

write_db $RESULTS_DIR/3_2_scan_stitch.odb
