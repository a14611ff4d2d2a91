source flow/settings.tcl
set_thread_count $NUM_CORES
set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set sdc $::env(CHECK_SDC)
set work $::env(CHECK_WORK)
set results $work/check_timing_model_${corner}_[file rootname [file tail $sdc]].txt
file mkdir $work

# ports by interface; scan_out is held low while scan_en is 0, so it has no
# path in the functional mode on either side
set ports {
    stream_in  s_axis_tdata[77]
    stream_in  s_axis_tvalid
    stream_in  s_axis_tready
    stream_out m_axis_tdata[37]
    stream_out m_axis_tvalid
    stream_out m_axis_tready
    axi_lite   s_axil_awaddr[5]
    axi_lite   s_axil_wdata[9]
    axi_lite   s_axil_rdata[9]
    axi_lite   s_axil_bvalid
    axi_lite   irq
    reset      core_rst_n
    reset      cfg_rst_n
    scan       scan_in[5]
    scan       scan_out[5]
}
set idle_ports {scan_out[5]}

proc fail {reason} {
    puts "check_timing_model: FAIL ($reason)"
    exit 1
}

proc read_cells {corner groups} {
    global ASAP7_USE_VT LIB_DIR
    set tag [dict get {ss SS tt TT ff FF} $corner]
    set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
    foreach vt $ASAP7_USE_VT {
        foreach group $groups {
            read_liberty [glob $LIB_DIR/asap7sc7p5t_${group}_${vt}_${tag}_nldm_[dict get $library_dates $group].lib*]
        }
    }
}

# worst setup and hold slack of the paths from an input or to an output, each
# with the clock of the port's delay
proc port_slacks {name} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
        fail "no port $name"
    }
    set input [expr {[get_property $port direction] eq "input"}]
    set found {}
    foreach delay {max min} {
        set paths [find_timing_paths [expr {$input ? "-from" : "-to"}] $port -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            lappend found none
            continue
        }
        set worst [lindex [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] 0]
        set clock [get_property [lindex $worst 1] [expr {$input ? "startpoint_clock" : "endpoint_clock"}]]
        lappend found [list [lindex $worst 0] [get_name $clock]]
    }
    return $found
}

if {$side eq "block"} {
    read_cells $corner {AO INVBUF OA SIMPLE SEQ}
    foreach macro $MACRO_CELLS {
        read_liberty $LIB_DIR/$macro.lib
    }
    read_db $::env(CHECK_DB)
    read_spef $::env(CHECK_SPEF)
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # The port delays count from the clock arrival at one register of each
    # tree, which a top sees only as a latency inside the model.
    set lines {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set pin [lindex [at_mean_arrival $name] 3]
        if {$pin eq ""} {
            fail "$corner: $name has no reference register"
        }
        tee -variable arrival -quiet [list report_arrival -digits 3 $pin]
        if {![regexp "\\($name \\^\\) r (\\S+):(\\S+)" $arrival -> early late]} {
            fail "$corner: no arrival of $name at [get_full_name $pin]"
        }
        lappend lines [list reference $name $early $late [get_property $clock period]]
        puts [format "%s reference %s, arrival %.2f early, %.2f late" $name [get_full_name $pin] $early $late]
    }

    foreach {interface name} $ports {
        set slacks [port_slacks $name]
        if {"none" in $slacks && $name ni $idle_ports} {
            fail "$corner: $name has no timed path in the block"
        }
        lappend lines [list signoff $name {*}$slacks]
    }

    # An output path takes credit for the tree that its register shares with
    # the reference register. A top sees no such credit, and neither does the
    # model, so the comparison is made without it.
    set ::sta_crpr_enabled 0
    foreach {interface name} $ports {
        lappend lines [list compared $name {*}[port_slacks $name]]
    }
    set channel [open $results w]
    puts $channel [join $lines \n]
    close $channel
    puts "block slacks at $corner written to $results"
    exit 0
}

# the model in a top of its own, every pin on a port of the same name
set library $::env(CHECK_LIB)
if {![file exists $results]} {
    fail "$corner: no block slacks in $results"
}
set channel [open $library]
set text [read $channel]
close $channel
if {![regexp "library \\(attn_engine_$corner\\)" $text] || ![regexp {cell \("attn_engine"\)} $text]} {
    fail "$corner: $library holds no cell attn_engine in a library attn_engine_$corner"
}
set widths {}
set directions {}
foreach {- pin direction} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction : (\w+);} $text] {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $pin -> base bit
    dict set directions $base $direction
    if {$bit ne ""} {
        set known [expr {[dict exists $widths $base] ? [dict get $widths $base] : 0}]
        dict set widths $base [expr {max($bit + 1, $known)}]
    }
}
if {![dict size $directions]} {
    fail "$corner: no pins in $library"
}
set declarations {}
set connections {}
dict for {base direction} $directions {
    set range [expr {[dict exists $widths $base] ? "\[[expr {[dict get $widths $base] - 1}]:0\] " : ""}]
    lappend declarations "  $direction $range$base;"
    lappend connections "    .$base\($base\)"
}
set netlist $work/model_top_$corner.v
set channel [open $netlist w]
puts $channel "module model_top ([join [dict keys $directions] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  attn_engine block (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel

# the buffers stand for the drivers of an SDC that sets them
read_liberty $library
read_cells $corner INVBUF
read_verilog $netlist
link_design model_top
read_sdc $sdc
set_propagated_clock [all_clocks]

set channel [open $results]
set block {}
foreach line [split [read $channel] \n] {
    if {[llength $line]} {
        dict set block [lindex $line 0] [lindex $line 1] [lrange $line 2 end]
    }
}
close $channel
foreach key {reference signoff compared} {
    if {![dict exists $block $key]} {
        fail "$corner: no $key lines in $results"
    }
}
set references [dict get $block reference]

# The model's clock pins see the edge at the clock port's time, while the
# block's port delays count from a register inside its tree. The model's slack
# is therefore moved by that register's arrival: the late arrival where the
# port delay launches a setup path or captures a hold path, the early one
# otherwise.
proc model_slacks {name references} {
    set input [expr {[get_property [get_ports $name] direction] eq "input"}]
    set shifted {}
    foreach check {setup hold} found [port_slacks $name] {
        if {$found eq "none"} {
            lappend shifted none
            continue
        }
        lassign $found slack clock
        lassign [dict get $references $clock] early late
        if {$input == ($check eq "setup")} {
            lappend shifted [list [expr {$slack - $late}] $clock]
        } else {
            lappend shifted [list [expr {$slack + $early}] $clock]
        }
    }
    return $shifted
}

# The model may read at most 2 ps better than the block, and at most 1% of
# the port's clock period worse.
set optimism 2.0
set failures {}
set worst {setup {} hold {}}
set columns "%-10s %-17s %-8s %8s %6s %8s %6s %8s %6s %8s %6s %6s"
puts [format "\n%s with %s: worst slack at each port in ps; the block as signed off, its credit for the tree\nshared with the reference register, the model, and the model less the block without that credit" $corner [file tail $sdc]]
puts [format $columns interface port clock setup credit model diff hold credit model diff limit]
foreach {interface name} $ports {
    foreach key {signoff compared} {
        if {![dict exists $block $key $name]} {
            fail "$corner: $name missing from $results"
        }
    }
    set row {}
    set clock -
    set limit -
    foreach check {setup hold} signed [dict get $block signoff $name] flat [dict get $block compared $name] model [model_slacks $name $references] {
        if {$flat eq "none" || $model eq "none"} {
            if {$flat ne $model} {
                lappend failures "$name $check: block [lindex $flat 0], model [lindex $model 0]"
            }
            lappend row [lindex $flat 0] - [lindex $model 0] -
            continue
        }
        lassign $flat flat clock
        lassign $model model model_clock
        if {$model_clock ne $clock} {
            lappend failures "$name $check: block on $clock, model on $model_clock"
        }
        set signed [lindex $signed 0]
        set limit [expr {0.01 * [lindex [dict get $references $clock] 2]}]
        set difference [expr {$model - $flat}]
        if {$difference > $optimism} {
            lappend failures [format "%s %s %.2f ps better in the model" $name $check $difference]
        } elseif {-$difference > $limit} {
            lappend failures [format "%s %s %.2f ps worse in the model" $name $check [expr {-$difference}]]
        }
        lappend row [format %.2f $signed] [format %.2f [expr {$signed - $flat}]] [format %.2f $model] [format %+.2f $difference]
        if {[dict get $worst $check] eq "" || $signed < [lindex [dict get $worst $check] 1]} {
            dict set worst $check [list $name $signed $flat $model]
        }
    }
    lappend row [expr {$limit eq "-" ? "-" : [format %.2f $limit]}]
    puts [format $columns $interface $name $clock {*}$row]
}
dict for {check figures} $worst {
    if {$figures eq ""} {
        fail "$corner: no $check path compared"
    }
    lassign $figures name signed flat model
    puts [format "%s worst %s slack of these ports: %.2f signed off, %.2f without credit, %.2f model (%s)" $corner $check $signed $flat $model $name]
}
if {[llength $failures]} {
    fail "$corner: [join $failures {; }]"
}
puts "check_timing_model: $corner PASS"
