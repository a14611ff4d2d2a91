foreach vt $ASAP7_USE_VT {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $LIB_DIR/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro $MACRO_CELLS {
    read_liberty $LIB_DIR/$macro.lib
}
set_dont_use $LAYOUT_DONT_USE_CELLS
