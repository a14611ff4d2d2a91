lassign $argv design_json sdc_file netlist_file stages_dir
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $NUM_CORES

# sources from the design description
set fd [open $design_json]
set design [read $fd]
close $fd
regexp {"top"\s*:\s*"([^"]+)"} $design -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list
set root [file dirname [file normalize $design_json]]
set rtl_files [lmap name [regexp -all -inline {[^\s",]+} $file_list] { file join $root $name }]

# slow corner, every Vt flavour, macros last
foreach vt $ASAP7_USE_VT {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $LIB_DIR/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro $MACRO_CELLS {
    read_liberty $LIB_DIR/$macro.lib
}
set_dont_use $DONT_USE_CELLS

# registers stay as written and with their polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# instantiated clock gates stay as placed
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Instantiated tie cells stay, each with its own net, so that a metal-only
# change can move a revision bit from one cell of its pair to the other.
set ties [get_cells -hierarchical -filter "ref_name =~ TIE*"]
if {[llength $ties]} {
    set_dont_touch $ties
}

synthesize -stages $stages_dir
report_results
report_cell_usage
write_netlist $netlist_file
