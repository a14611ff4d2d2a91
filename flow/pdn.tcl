source flow/settings.tcl
set_thread_count $NUM_CORES
source flow/liberty.tcl
read_db $RESULTS_DIR/2_2_macros.odb

# taps
tapcell -distance $TAPCELL_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
    -halo_width_x $MACRO_ROWS_HALO_X -halo_width_y $MACRO_ROWS_HALO_Y

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the block's supply pins on the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 {*}$PDN_M5_STRAPS
add_pdn_stripe -grid core -layer M6 {*}$PDN_M6_STRAPS
add_pdn_stripe -grid core -layer M8 {*}$PDN_M8_STRAPS
add_pdn_stripe -grid core -layer M9 {*}$PDN_M9_STRAPS
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# M8 lies over M6, so each pair joins through stacked vias that M7 straps
# carry between the reserved stripes; the straps themselves are removed below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend reserved [list [$box xMin] [$box xMax]]
    }
}
set reserved [lsort -integer -index 0 $reserved]
lassign [lindex $reserved 0] first_left first_right
set pitch [expr {double([lindex $reserved 1 0] - $first_left) / $dbu}]
set zone [expr {$pitch - double($first_right - $first_left) / $dbu}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
lassign $PDN_M7_VIA_STRAPS width spacing pairs
for {set pair 0} {$pair < $pairs} {incr pair} {
    set middle [expr {double($first_right) / $dbu + $zone * ($pair + 0.5) / $pairs}]
    set offset [expr {fmod($middle - $core_left - $width - $spacing / 2, $pitch)}]
    add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}

# macros, whose supplies are M4 stripes
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo "$MACRO_ROWS_HALO_X $MACRO_ROWS_HALO_Y"
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m7} {
                odb::dbSBox_destroy $box
            }
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS
write_db $RESULTS_DIR/2_3_pdn.odb
