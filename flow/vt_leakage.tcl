source flow/settings.tcl
set_thread_count $NUM_CORES

# the typical corner alone, where the specification reports leakage
foreach vt $ASAP7_USE_VT {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $LIB_DIR/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]
    }
}
foreach macro $MACRO_CELLS {
    read_liberty $LIB_DIR/$macro.lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# leakage of every instance, in watts
set table_file $::env(REPORT_FILE).instances
report_power -instances [get_cells *] -digits 6 > $table_file
set fd [open $table_file]
set table [read $fd]
close $fd
set classes {LVT RVT SLVT fill SRAM}
set cells [dict create]
set leakage [dict create]
foreach class $classes {
    dict set cells $class 0
    dict set leakage $class 0.0
}
set read 0
set spares {count 0 leakage 0.0 flops 0 clock 0.0}
foreach line [split $table \n] {
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leak total name]} continue
    if {![string is double -strict $leak]} continue
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "vt_leakage: no instance $name"
    }
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set class SRAM
    } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        set class fill
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        set class ${flavour}VT
    } else {
        error "vt_leakage: $master has no Vt flavour"
    }
    dict incr cells $class
    dict set leakage $class [expr {[dict get $leakage $class] + $leak}]
    incr read
    if {[info exists SPARE_PREFIX] && [string match $SPARE_PREFIX* $name]} {
        dict incr spares count
        dict set spares leakage [expr {[dict get $spares leakage] + $leak}]
        if {[[$inst getMaster] isSequential]} {
            dict incr spares flops
            dict set spares clock [expr {[dict get $spares clock] + $internal}]
        }
    }
}
set instances [llength [[ord::get_db_block] getInsts]]
if {$read != $instances} {
    error "vt_leakage: leakage of $read instances read, the layout has $instances"
}

set logic [expr {[dict get $cells LVT] + [dict get $cells RVT] + [dict get $cells SLVT]}]
set fd [open $::env(REPORT_FILE) w]
puts $fd [format "%-34s %8s %8s %14s" class cells share "leakage (uW)"]
foreach class $classes {
    set count [dict get $cells $class]
    set share [expr {$class in {LVT RVT SLVT} ? [format %.2f%% [expr {100.0 * $count / $logic}]] : "-"}]
    set label [dict get {LVT "LVT cells" RVT "RVT cells" SLVT "SLVT cells" fill "fill, decap and tap cells" SRAM "SRAM macros (typical view)"} $class]
    puts $fd [format "%-34s %8d %8s %14.3f" $label $count $share [expr {1e6 * [dict get $leakage $class]}]]
}
set logic_leakage [expr {[dict get $leakage LVT] + [dict get $leakage RVT] + [dict get $leakage SLVT] + [dict get $leakage fill]}]
set total [expr {$logic_leakage + [dict get $leakage SRAM]}]
puts $fd [format "%-34s %8s %8s %14.3f" "standard cells" "" "" [expr {1e6 * $logic_leakage}]]
puts $fd [format "%-34s %8s %8s %14.3f" "total" "" "" [expr {1e6 * $total}]]

# Spares, counted in the classes above. A spare flip-flop's D is tied, so its
# internal power at the clock's rate is what its clock costs, beside the load
# of its clock pin on the tree's leaf net.
if {[dict get $spares count]} {
    puts $fd [format "%-34s %8d %8s %14.3f" "spare cells, of the above" [dict get $spares count] \
        [format %.2f%% [expr {100.0 * [dict get $spares count] / $logic}]] [expr {1e6 * [dict get $spares leakage]}]]
    puts $fd [format "spare flip-flops' internal power at the clock rate: %d flip-flops, %.3f uW" [dict get $spares flops] \
        [expr {1e6 * [dict get $spares clock]}]]
}
close $fd
puts "vt_leakage: $read instances, [format %.3f [expr {1e6 * $total}]] uW at TT"
