# Extraction reads the cut resistances from the technology; these are the
# platform's via values, which its RC settings give in kilohms.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# one rule set serves every corner
proc extract_for_corners {spef} {
    global PLATFORM_DIR TIMING_CORNERS
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
    write_spef $spef
    foreach corner $TIMING_CORNERS {
        read_spef -corner $corner $spef
    }
}
