# Every buffer or inverter that stands alone on a port's net is moved
# beside its pin and fixed there, so that the chip sees each port's own gate
# load and a short wire. With the streams at the south ends of their edges
# and their registers near the macros, the timing repair of later stages
# moved the stream buffers 20 to 45 um in from their pins, and placement left
# the constant and scan outputs' buffers 120 um away (run 31).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Each clock port gets a buffer of its own beside its pin, from which the
# tree is built. The tree's root otherwise stands at the middle of its sinks,
# 85 um up the die from the core_clk pin, and with the chip's driver on that
# wire the timing models read the stream ports 2.5 ps optimistic (run 31).
foreach port $CLOCK_PORTS {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "port cells: no clock port $port"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    insert_buffer -buffer_cell $CLOCK_PORT_BUFFER -net $port \
        -location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$core yMin]) / $dbu}]] \
        -buffer_name ${port}_port -net_name ${port}_port
}

set port_cells {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[$inst isFixed] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    lappend port_cells $inst $bterm
}
if {![llength $port_cells]} {
    error "port cells: no buffer stands alone on a port's net"
}

detailed_placement
set farthest 0
foreach {inst bterm} $port_cells {
    $inst setPlacementStatus FIRM
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set cell [$inst getBBox]
    set distance [expr {abs(([$pin xMin] + [$pin xMax] - [$cell xMin] - [$cell xMax]) / 2)
        + abs(([$pin yMin] + [$pin yMax] - [$cell yMin] - [$cell yMax]) / 2)}]
    set farthest [expr {max($farthest, $distance)}]
}
puts [format "port cells: %d buffers fixed beside their pins, the farthest %.2f um away" [expr {[llength $port_cells] / 2}] \
    [expr {double($farthest) / $dbu}]]
