# The rows that the stage's FF session sampled, timed in the static timer
# alone, from the final netlist and its parasitics with the FF views alone:
# a session of another program that loads FF alone.
source flow/settings.tcl
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt $ASAP7_USE_VT {
    dict for {group date} $library_dates {
        read_liberty [glob $LIB_DIR/asap7sc7p5t_${group}_${vt}_FF_nldm_${date}.lib*]
    }
}
foreach macro $MACRO_CELLS {
    read_liberty $LIB_DIR/$macro.lib
}
read_verilog $::env(STAGE_NETLIST)
link_design $DESIGN_NAME
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)
source eco/leakage/ff_rows.tcl
write_rows $::env(STAGE_OUT) [time_rows [read_rows $::env(STAGE_ROWS)] {}]
puts "ff_alone: written to $::env(STAGE_OUT)"
