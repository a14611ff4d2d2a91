source flow/settings.tcl
set_thread_count $NUM_CORES
source flow/corners.tcl
read_db $RESULTS_DIR/[expr {[info exists ::env(STAGE_IN)] ? $::env(STAGE_IN) : "4_cts"}].odb
set ::clock_tree_built 1
read_sdc $SDC_FILE
source $PLATFORM_DIR/setRC.tcl
set_propagated_clock [all_clocks]
set logs $RESULTS_DIR/logs

# Signals stay on M2 to M7 (M1 only to reach pins) and keep clear of the
# reserved M7 stripes, which the floorplan put in as obstructions.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# global route, which must close without overflow
global_route -congestion_report_file $logs/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slacks

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
global_route -end_incremental -congestion_report_file $logs/5_1_congestion.rpt
global_connect
estimate_parasitics -global_routing
report_corner_slacks
report_tns -max
report_tns -min
write_db $RESULTS_DIR/5_1_global_route.odb

# The kit states no antenna rules and has no diode cell, so antennas are
# checked here and after detailed routing, and nothing is repaired.
check_antennas

# fill every row ahead of detailed routing, so the router sees the cells
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $logs/5_2_route_drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
check_antennas

check_placement -verbose
write_db $RESULTS_DIR/5_route.odb
write_def $RESULTS_DIR/5_route.def

# timing on the extracted routes
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules -for_timing
report_corner_slacks
report_tns -max
report_tns -min
foreach corner $TIMING_CORNERS {
    if {$corner eq "ss"} {
        report_checks -path_delay max -group_path_count 5 -format end -scenes ss
    }
    report_checks -path_delay min -group_path_count 5 -format end -scenes $corner
}
if {"ss" in $TIMING_CORNERS} {
    report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -scenes ss
}
report_check_types -max_slew -max_capacitance -violators
report_design_area
