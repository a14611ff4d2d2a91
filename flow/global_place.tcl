source flow/settings.tcl
set_thread_count $NUM_CORES
source flow/liberty.tcl
read_db $RESULTS_DIR/[expr {[info exists ::env(PLACE_START)] ? $::env(PLACE_START) : "2_5_scan_swap"}].odb
read_sdc $SDC_FILE
source $PLATFORM_DIR/setRC.tcl

global_placement -density $PLACE_DENSITY -timing_driven -routability_driven -skip_io

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $RESULTS_DIR/3_1_global_place.odb
