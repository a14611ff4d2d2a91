source flow/settings.tcl
set_thread_count $NUM_CORES
source flow/liberty.tcl
read_db $RESULTS_DIR/3_2_scan_stitch.odb
read_sdc $SDC_FILE
source $PLATFORM_DIR/setRC.tcl

# a buffer at every port that switches, then electrical repair, which also
# gives scan_en its buffer tree, then setup
buffer_ports
estimate_parasitics -placement
repair_design

# timing of the logic as synthesized, for the RTL's long paths
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 30 -format summary

repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN

detailed_placement
optimize_mirroring

# a level's own step on the legal placement, which its settings name
if {[info exists PLACE_HOOK]} {
    source $PLACE_HOOK
}
check_placement -verbose

# supplies of the cells that repair and scan added
global_connect
set open_supplies {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supplies]} {
    error "unconnected supply pins: [lrange $open_supplies 0 9]"
}
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $RESULTS_DIR/3_place.odb
write_def $RESULTS_DIR/3_place.def
write_verilog $RESULTS_DIR/3_place.v
