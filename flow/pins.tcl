source flow/settings.tcl
set_thread_count $NUM_CORES
source flow/liberty.tcl
read_db $RESULTS_DIR/2_3_pdn.odb
read_sdc $SDC_FILE

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set centre [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]

# the logic band below the macros
set band_top [expr {double([$core yMax]) / $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_top [expr {min($band_top, double([[$inst getBBox] yMin]) / $dbu)}]
    }
}

proc port_names {args} {
    lsort -dictionary [lmap port [get_ports $args] { get_name $port }]
}

# streams on the side edges below the macros
set_io_pin_constraint -pin_names [port_names s_axis_*] -region left:$core_bottom-$band_top
set_io_pin_constraint -pin_names [port_names m_axis_*] -region right:$core_bottom-$band_top

# south edge: clocks and resets in the centre, registers to the west of them, scan to the east
set centre_left [expr {$centre - $PIN_CENTRE_WIDTH / 2}]
set centre_right [expr {$centre + $PIN_CENTRE_WIDTH / 2}]
set_io_pin_constraint -pin_names [port_names core_clk cfg_clk core_rst_n cfg_rst_n] \
    -region bottom:$centre_left-$centre_right
set_io_pin_constraint -pin_names [port_names s_axil_* irq] \
    -region bottom:[expr {$centre_left - $PIN_GROUP_WIDTH}]-$centre_left
set_io_pin_constraint -pin_names [port_names scan_*] \
    -region bottom:$centre_right-[expr {$centre_right + $PIN_GROUP_WIDTH}]

if {$PIN_PLACEMENT_FILE eq ""} {
    place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
} else {
    # each pin where a released layout has it: name, layer, centre, size (um)
    set placed 0
    set handle [open $PIN_PLACEMENT_FILE]
    foreach line [split [read $handle] "\n"] {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        if {[llength $line] != 6} {
            error "pins: unparsed line in $PIN_PLACEMENT_FILE: $line"
        }
        lassign $line name layer x y width height
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
        incr placed
    }
    close $handle
    set signal_ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signal_ports
        }
    }
    if {$placed != $signal_ports} {
        error "pins: $placed pins placed from $PIN_PLACEMENT_FILE, the design has $signal_ports ports"
    }
    puts "pins: $placed pins placed from $PIN_PLACEMENT_FILE"
}

write_db $RESULTS_DIR/2_4_pins.odb
