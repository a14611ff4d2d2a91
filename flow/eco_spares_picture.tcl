# The south centre of release 1.5's layout: the spares that the ECO took in
# one highlight group, the nets that it routed again in another. Selection
# needs the GUI, so the script runs in it, offscreen, and exits at its end.
source flow/settings.tcl
read_lef $TECH_LEF
foreach vt $ASAP7_USE_VT {
    read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $MACRO_CELLS {
    read_lef $PLATFORM_DIR/lef/$macro.lef
}
read_def $RESULTS_DIR/6_final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc names {path} {
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    lmap line $lines { if {$line eq "" || [string index $line 0] eq "#"} continue else { set line } }
}

# the used spares, and the box around them
set box {}
foreach name [names $::env(USED_SPARES)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_spares_picture: no spare $name"
    }
    select -type Inst -name $name -highlight 2
    set bbox [$inst getBBox]
    if {$box eq ""} {
        set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
            [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
    }
}

set routed 0
foreach name [names $::env(TOUCHED_NETS)] {
    if {[$block findNet $name] eq "NULL"} continue
    select -type Net -name $name -highlight 4
    incr routed
}
puts "eco_spares_picture: [llength [names $::env(USED_SPARES)]] used spares, $routed nets routed again"

# the used clusters with the south edge below them
lassign $box x0 y0 x1 y1
set margin [expr {6 * $dbu}]
set area [list [expr {double($x0 - $margin) / $dbu}] 0 [expr {double($x1 + $margin) / $dbu}] [expr {double($y1 + $margin) / $dbu}]]
save_image -area $area -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Layers/M7 false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    $::env(PICTURE)
exit
