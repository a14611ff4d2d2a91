source flow/settings.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {text} {
    global failures
    lappend failures $text
}

# a cluster's cells by role, with their masters
set roles {
    flop_0 SDFHx1_ASAP7_75t_R flop_1 SDFHx1_ASAP7_75t_R inv_0 INVx1_ASAP7_75t_R inv_lvt INVx1_ASAP7_75t_L
    buf BUFx2_ASAP7_75t_R nand2_0 NAND2x1_ASAP7_75t_R nand2_lvt NAND2x1_ASAP7_75t_L nor2_0 NOR2x1_ASAP7_75t_R
    nor2_1 NOR2x1_ASAP7_75t_R aoi22 AOI22x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R
    tiehi TIEHIx1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R
}

# spares that later changes have used, which are no longer held by their ties
set used {}
set list_file $::env(SPARES_USED)
set handle [open $list_file]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 1} {
        close $handle
        error "check_spares: FAIL (unreadable line in $list_file: $line)"
    }
    dict set used $line 1
}
close $handle

# every cell by cluster; spares outside the naming are faults too
set clusters {}
set logic {}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    incr cells
    set name [$inst getName]
    if {[string match $SPARE_PREFIX* $name]} {
        if {![regexp "^${SPARE_PREFIX}(\\d+)_(\\w+)\$" $name -> cluster role] || ![dict exists $roles $role]} {
            fail "$name is named as a spare but has no cluster and role"
            continue
        }
        dict set clusters [scan $cluster %d] $role $inst
    } else {
        lappend logic $inst
    }
}

# each cluster complete, with its masters, fixed and don't-touch
set spares 0
set boxes {}
set masters {}
for {set cluster 0} {$cluster < $SPARE_CLUSTER_COUNT} {incr cluster} {
    if {![dict exists $clusters $cluster]} {
        fail "cluster $cluster missing"
        continue
    }
    set box ""
    foreach {role master} $roles {
        if {![dict exists $clusters $cluster $role]} {
            fail "cluster $cluster has no $role"
            continue
        }
        set inst [dict get $clusters $cluster $role]
        incr spares
        dict incr masters [[$inst getMaster] getName]
        if {[[$inst getMaster] getName] ne $master} {
            fail "[$inst getName] is [[$inst getMaster] getName], not $master"
        }
        if {[$inst getPlacementStatus] ne "FIRM"} {
            fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
        }
        if {![$inst isDoNotTouch]} {
            fail "[$inst getName] is not don't-touch"
        }
        set cell [$inst getBBox]
        if {$box eq ""} {
            set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
        } else {
            set box [list [expr {min([lindex $box 0], [$cell xMin])}] [expr {min([lindex $box 1], [$cell yMin])}] \
                [expr {max([lindex $box 2], [$cell xMax])}] [expr {max([lindex $box 3], [$cell yMax])}]]
        }
    }
    if {$box ne ""} {
        dict set boxes $cluster $box
    }

    # every input held by one of the cluster's ties, but a flip-flop's scan
    # input, scan enable and clock, and the spares listed as used
    set ties {}
    foreach role {tiehi tielo} {
        if {[dict exists $clusters $cluster $role]} {
            foreach iterm [[dict get $clusters $cluster $role] getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend ties [[$iterm getNet] getName]
                }
            }
        }
    }
    dict for {role inst} [dict get $clusters $cluster] {
        if {[dict exists $used [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {[string match flop_* $role] && $pin in {SI SE CLK}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni $ties} {
                fail "[$inst getName]/$pin is not held by its cluster's tie cell"
            }
        }
    }
}
foreach cluster [dict keys $clusters] {
    if {$cluster >= $SPARE_CLUSTER_COUNT} {
        fail "cluster $cluster beyond the $SPARE_CLUSTER_COUNT expected"
    }
}

# every logic cell within the spare distance, Manhattan, of a cluster
set limit [expr {round($SPARE_DISTANCE * $dbu)}]
set worst 0
set worst_cell ""
set beyond 0
foreach inst $logic {
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    set nearest ""
    dict for {cluster box} $boxes {
        lassign $box left bottom right top
        set distance [expr {max(0, $left - $x, $x - $right) + max(0, $bottom - $y, $y - $top)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest eq ""} break
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
    }
    if {$nearest > $limit} {
        incr beyond
    }
}
if {$beyond} {
    fail [format "%d logic cells lie beyond %.1f um of a cluster, the worst %s at %.2f um" $beyond $SPARE_DISTANCE \
        $worst_cell [expr {double($worst) / $dbu}]]
}

puts [format "spares: %d cells in %d clusters, %.2f%% of %d cells; %d listed as used" $spares [dict size $boxes] \
    [expr {100.0 * $spares / max(1, $cells)}] $cells [dict size $used]]
dict for {master count} $masters {
    puts [format "  %-22s %4d" $master $count]
}
puts [format "worst distance from a logic cell to a cluster: %.2f um (%s)" [expr {double($worst) / $dbu}] $worst_cell]
if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "  $failure"
    }
    error "check_spares: FAIL ([llength $failures] faults, the first: [lindex $failures 0])"
}
puts [format "check_spares: PASS (%d clusters of %d cells, worst distance %.2f um)" [dict size $boxes] \
    [dict size $roles] [expr {double($worst) / $dbu}]]
