# Prints the value of each named setting, one a line, as the layout and
# synthesis scripts read it: flow/settings.tcl with the files that
# FLOW_SETTINGS names read over it. A setting that is not set fails.
# Usage: FLOW_SETTINGS="..." tclsh scripts/settings_values.tcl NAME ...
if {![llength $argv]} {
    puts stderr "settings_values: no setting named"
    exit 1
}
source flow/settings.tcl
foreach name $argv {
    if {![info exists $name]} {
        puts stderr "settings_values: $name is not set"
        exit 1
    }
    puts "$name [set $name]"
}
