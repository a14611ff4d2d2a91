source flow/settings.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set failures {}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the port that a pin's net comes from through buffers and inverter pairs,
# and through clock gates where through_gates is set; empty for any other cell
proc source_port {iterm through_gates} {
    set inverted 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [expr {$inverted % 2 ? "" : [[lindex $bterms 0] getName]}]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match INV* $master]} {
            incr inverted
            set net [[$inst findITerm A] getNet]
        } elseif {$through_gates && [string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# every kit clock gate in the layout, by kind
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set counts [dict create]
set unlisted {}
set wired {}
foreach gate $gates {
    set name [$gate getName]
    set kind ""
    foreach entry $CLOCK_GATE_KINDS {
        lassign $entry candidate patterns
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set kind $candidate
                break
            }
        }
        if {$kind ne ""} break
    }
    if {$kind eq ""} {
        lappend unlisted $name
        continue
    }
    dict incr counts $kind

    # test enable from scan_en, clock from core_clk, an enable and loads
    if {[source_port [$gate findITerm SE] 0] ne $SCAN_ENABLE_PORT} {
        lappend wired "$name SE"
    }
    if {[source_port [$gate findITerm CLK] 1] ne "core_clk"} {
        lappend wired "$name CLK"
    }
    set enable [[$gate findITerm ENA] getNet]
    if {$enable eq "NULL" || [driver_of $enable] eq ""} {
        lappend wired "$name ENA"
    }
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] < 2} {
        lappend wired "$name GCLK"
    }
}

foreach entry $CLOCK_GATE_KINDS {
    lassign $entry kind patterns expected
    set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    puts [format "gates %-14s %3d of %3d" $kind $found $expected]
    if {$found != $expected} {
        lappend failures "$kind $found of $expected"
    }
}

# each SRAM clocked by its own gate, directly or through one buffer
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set net [[$inst findITerm clk] getNet]
    set driver [driver_of $net]
    if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    set wrapper [lindex [split [$inst getName] .] 0]
    if {$driver eq "" || [[$driver getInst] getName] ne "$wrapper.u_clock_gate.u_cell"} {
        lappend wired "[$inst getName] clk"
    }
}
puts "gates: [llength $gates] clock gates, $macros SRAMs"

if {[llength $unlisted]} {
    lappend failures "[llength $unlisted] of no kind ([lrange $unlisted 0 4])"
}
if {[llength $wired]} {
    lappend failures "[llength $wired] pins wired wrongly ([lrange $wired 0 4])"
}
if {[llength $failures]} {
    puts "check_gates: FAIL ([join $failures {; }])"
    exit 1
}
puts "check_gates: PASS ([llength $gates] clock gates on scan_en and core_clk, each SRAM on its own)"
