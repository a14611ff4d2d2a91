source flow/settings.tcl
read_lef $TECH_LEF
foreach vt $ASAP7_USE_VT {
    read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $MACRO_CELLS {
    read_lef $PLATFORM_DIR/lef/$macro.lef
}
read_def $RESULTS_DIR/6_final.def

# wires on M4 and above over the macros and cells, with the reserved M7 stripes;
# the grid, fill and the crowded lower layers hidden
save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Layers/M3 false} \
    $::env(PICTURE)
