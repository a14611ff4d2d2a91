source flow/settings.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set expected [expr {$::env(CHECK_REVISION)}]
set failures {}

proc fail {text} {
    global failures
    lappend failures $text
}

proc loads {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend pins $load
            }
        }
    }
    return $pins
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Each bit has a TIEHI and a TIELO side by side in one row, fixed and
# don't-touch. The cell that gives the bit's value drives the read logic, and
# the other drives nothing.
set read_value 0
set places {}
for {set bit 0} {$bit < 8} {incr bit} {
    set high [$block findInst $REVISION_INSTANCE.u_high_$bit]
    set low [$block findInst $REVISION_INSTANCE.u_low_$bit]
    if {$high eq "NULL" || $low eq "NULL"} {
        fail "bit $bit has no pair of tie cells"
        continue
    }
    foreach {inst master} [list $high TIEHIx1_ASAP7_75t_R $low TIELOx1_ASAP7_75t_R] {
        if {[[$inst getMaster] getName] ne $master} {
            fail "[$inst getName] is [[$inst getMaster] getName], not $master"
        }
        if {[$inst getPlacementStatus] ne "FIRM"} {
            fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
        }
        if {![$inst isDoNotTouch]} {
            fail "[$inst getName] is not don't-touch"
        }
    }
    set high_box [$high getBBox]
    set low_box [$low getBBox]
    set gap [expr {max([$low_box xMin] - [$high_box xMax], [$high_box xMin] - [$low_box xMax])}]
    if {[$high_box yMin] != [$low_box yMin] || $gap < 0 || $gap > round($REVISION_PAIR_GAP * $dbu)} {
        fail [format "bit %d: its tie cells are not side by side (%.3f %.3f and %.3f %.3f)" $bit \
            [expr {double([$high_box xMin]) / $dbu}] [expr {double([$high_box yMin]) / $dbu}] \
            [expr {double([$low_box xMin]) / $dbu}] [expr {double([$low_box yMin]) / $dbu}]]
    }
    lappend places [expr {([$high_box xMin] + [$low_box xMax]) / 2}] [$high_box yMin]

    set high_net [output_net $high]
    if {$high_net ne "NULL" && $high_net eq [output_net $low]} {
        fail "bit $bit: both tie cells drive one net"
    }
    set high_loads [llength [loads $high]]
    set low_loads [llength [loads $low]]
    if {$high_loads && !$low_loads} {
        set value 1
    } elseif {$low_loads && !$high_loads} {
        set value 0
    } else {
        fail "bit $bit: TIEHI drives $high_loads pins and TIELO $low_loads, not one of them alone"
        continue
    }
    set read_value [expr {$read_value | ($value << $bit)}]

    # the loads lie within reach of the pair
    foreach load [concat [loads $high] [loads $low]] {
        set inst [$load getInst]
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$high_box xMin] + [$low_box xMax]) / 2) \
            + abs(([$box yMin] + [$box yMax]) / 2 - [$high_box yMin])}]
        if {$distance > round($REVISION_REACH * $dbu)} {
            fail [format "bit %d: its load %s lies %.1f um from the pair" $bit [$inst getName] [expr {double($distance) / $dbu}]]
        }
    }
}

# the eight pairs in one group
if {[llength $places] == 16} {
    set xs [lmap {x y} $places { set x }]
    set ys [lmap {x y} $places { set y }]
    set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {$spread > round($REVISION_REACH * $dbu)} {
        fail [format "the pairs spread over %.1f um" [expr {double($spread) / $dbu}]]
    }
    puts [format "revision pairs at %.3f %.3f, spread %.3f um" [expr {double([lindex $places 0]) / $dbu}] \
        [expr {double([lindex $places 1]) / $dbu}] [expr {double($spread) / $dbu}]]
}

puts [format "revision read from the ties: %d, expected %d" $read_value $expected]
if {$read_value != $expected} {
    fail [format "the ties give revision %d, not %d" $read_value $expected]
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "  $failure"
    }
    error "check_revision: FAIL ([llength $failures] faults, the first: [lindex $failures 0])"
}
puts "check_revision: PASS (revision $read_value from eight pairs)"
