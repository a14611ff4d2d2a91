source flow/settings.tcl
read_db $::env(CHECK_DB)

# cells by Vt flavour, without fill, decaps, taps and macros
set counts {LVT 0 RVT 0 SLVT 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        error "check_vt_mix: $name has no Vt flavour"
    }
    dict incr counts ${flavour}VT
    incr cells
}
if {!$cells} {
    error "check_vt_mix: no cells in $::env(CHECK_DB)"
}

set shares [dict map {flavour count} $counts { expr {100.0 * $count / $cells} }]
dict for {flavour count} $counts {
    puts [format "%-4s %6d cells %6.2f%%" $flavour $count [dict get $shares $flavour]]
}

# the product's leakage budget across the 32 engines
set slvt_max 35.0
set rvt_min 30.0
set failures {}
if {[dict get $shares SLVT] > $slvt_max} {
    lappend failures [format "SLVT %.2f%% of %d cells, at most %.0f%%" [dict get $shares SLVT] $cells $slvt_max]
}
if {[dict get $shares RVT] < $rvt_min} {
    lappend failures [format "RVT %.2f%% of %d cells, at least %.0f%%" [dict get $shares RVT] $cells $rvt_min]
}
if {[llength $failures]} {
    error "check_vt_mix: FAIL ([join $failures {; }])"
}
puts [format "check_vt_mix: PASS (SLVT %.2f%%, RVT %.2f%% of %d cells)" [dict get $shares SLVT] [dict get $shares RVT] $cells]
