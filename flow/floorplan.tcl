source flow/settings.tcl
set_thread_count $NUM_CORES

# libraries and netlist
read_lef $TECH_LEF
foreach vt $ASAP7_USE_VT {
    read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $MACRO_CELLS {
    read_lef $PLATFORM_DIR/lef/$macro.lef
}
source flow/liberty.tcl
read_verilog $RESULTS_DIR/1_synth.v
link_design $DESIGN_NAME
read_sdc $SDC_FILE
source $PLATFORM_DIR/setRC.tcl

# outline
set die_width [expr {$CORE_WIDTH + 2 * $CORE_MARGIN}]
set die_height [expr {$CORE_HEIGHT + 2 * $CORE_MARGIN}]
initialize_floorplan -site $PLACE_SITE \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$CORE_MARGIN + $CORE_WIDTH}] [expr {$CORE_MARGIN + $CORE_HEIGHT}]]
source $PLATFORM_DIR/openRoad/make_tracks.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# M7 stripes reserved for the buses that cross the block
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set stripes [expr {max(1, round($die_width / $M7_STRIPE_PITCH))}]
set pitch [expr {double([$die dx]) / $stripes}]
set width [expr {$pitch * $M7_RESERVED_SHARE}]
for {set i 0} {$i < $stripes} {incr i} {
    set left [expr {[$die xMin] + round($i * $pitch + ($pitch - $width) / 2)}]
    set right [expr {[$die xMin] + round($i * $pitch + ($pitch + $width) / 2)}]
    odb::dbObstruction_create $block $m7 $left [$die yMin] $right [$die yMax]
}
puts "M7 reserved: $stripes stripes of [format %.3f [expr {$width / $dbu}]] um at a pitch of [format %.3f [expr {$pitch / $dbu}]] um"

report_design_area
write_db $RESULTS_DIR/2_1_floorplan.odb
