# Picture of an ECO's final layout around its added cells, which are
# selected and so drawn highlighted; a cell is added if the DEF of the layout
# that the ECO started from (BASE_DEF) has no instance of its name. Selection needs the GUI, so the script runs in it, offscreen,
# and exits at its end.
source flow/settings.tcl
read_lef $TECH_LEF
foreach vt $ASAP7_USE_VT {
    read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $MACRO_CELLS {
    read_lef $PLATFORM_DIR/lef/$macro.lef
}
read_def $RESULTS_DIR/6_final.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the instance names of the layout that the ECO started from, read from the
# COMPONENTS section of its DEF
set names [dict create]
set channel [open $::env(BASE_DEF)]
set inside 0
while {[gets $channel line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
        dict set names $name 1
    }
}
close $channel
if {[dict size $names] == 0} {
    error "no component read from $::env(BASE_DEF)"
}

# added cells: instances that the base layout lacks, fill, decap and taps aside
set found {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAP)} $master]} {
        continue
    }
    if {![dict exists $names [$inst getName]]} {
        lappend found $inst
    }
}
if {[llength $found] == 0} {
    error "no cell added against $::env(BASE_DEF)"
}
set xs {}
set ys {}
foreach inst $found {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
# the cells' bounding box with 8 um around it inside the die, in microns
set margin [expr {8 * $dbu}]
set die [$block getDieArea]
set corners [list \
    [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin)}] \
    [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin)}] \
    [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin)}] \
    [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]]
set area [lmap value $corners {expr {double($value) / $dbu}}]
puts [format "eco_picture: %d cells in %.1f %.1f %.1f %.1f um" [llength $found] {*}$area]

foreach inst $found {
    select -type Inst -name [$inst getName] -highlight 0
}
save_image -area $area -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(PICTURE)
exit
