# Release 1.4's final layout with its spare clusters in one highlight group
# and the revision's tie pairs in another. Selection needs the GUI, so the
# script runs in it, offscreen, and exits at its end.
source flow/settings.tcl
read_lef $TECH_LEF
foreach vt $ASAP7_USE_VT {
    read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $MACRO_CELLS {
    read_lef $PLATFORM_DIR/lef/$macro.lef
}
read_def $RESULTS_DIR/6_final.def

set spares 0
set ties 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match $SPARE_PREFIX* $name]} {
        select -type Inst -name $name -highlight 2
        incr spares
    } elseif {[string match $REVISION_INSTANCE.* $name]} {
        select -type Inst -name $name -highlight 4
        incr ties
    }
}
if {!$spares || $ties != 16} {
    error "spare_picture: $spares spare cells and $ties revision tie cells read from $RESULTS_DIR/6_final.def"
}
puts "spare_picture: $spares spare cells, $ties revision tie cells"

# the whole die, in microns, with the macros and cells but no wires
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
