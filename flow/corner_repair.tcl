# Timing repair on the placed clock trees in a session that loads one corner's
# views: hold at that corner, and setup as well at the slow one. A grade whose
# stages time each corner alone runs it once for each corner after the tree.
source flow/settings.tcl
set_thread_count $NUM_CORES
source flow/corners.tcl
read_db $RESULTS_DIR/$::env(STAGE_IN).odb
set ::clock_tree_built 1
read_sdc $SDC_FILE
source $PLATFORM_DIR/setRC.tcl
set_wire_rc -clock -layer $CTS_WIRE_LAYER
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing "before repair"

if {"ss" in $TIMING_CORNERS} {
    repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
}
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing "after repair"
foreach corner $TIMING_CORNERS {
    if {$corner eq "ss"} {
        report_checks -path_delay max -group_path_count 5 -format end -scenes ss
    }
    report_checks -path_delay min -group_path_count 5 -format end -scenes $corner
}
report_tns -max
report_tns -min
report_design_area

write_db $RESULTS_DIR/$::env(STAGE_OUT).odb
