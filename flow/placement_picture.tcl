source flow/settings.tcl
read_lef $TECH_LEF
foreach vt $ASAP7_USE_VT {
    read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $MACRO_CELLS {
    read_lef $PLATFORM_DIR/lef/$macro.lef
}
read_def $RESULTS_DIR/3_place.def

# cells, macros, pins and the reserved M7 stripes; wires hidden
save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    $::env(PICTURE)
