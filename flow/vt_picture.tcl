# Picture of a final layout with its cells coloured by Vt: SLVT and LVT cells
# are selected into two highlight groups, and RVT cells keep the plain colour.
# Selection needs the GUI, so the script runs in it, offscreen, and exits at
# its end.
source flow/settings.tcl
read_lef $TECH_LEF
foreach vt $ASAP7_USE_VT {
    read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $MACRO_CELLS {
    read_lef $PLATFORM_DIR/lef/$macro.lef
}
read_def $RESULTS_DIR/6_final.def

# highlight group by Vt
set groups {SL 2 L 1}
set counts {SL 0 L 0 R 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] || [regexp {^(FILLER|DECAP|TAP)} $master]} continue
    dict incr counts $flavour
    if {[dict exists $groups $flavour]} {
        select -type Inst -name [$inst getName] -highlight [dict get $groups $flavour]
    }
}
if {[dict get $counts R] == 0} {
    error "vt_picture: no standard cell read from $RESULTS_DIR/6_final.def"
}
puts [format "vt_picture: %d SLVT, %d LVT, %d RVT cells" [dict get $counts SL] [dict get $counts L] [dict get $counts R]]

# the whole die, in microns
set block [ord::get_db_block]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / [$block getDbUnitsPerMicron]}}]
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
