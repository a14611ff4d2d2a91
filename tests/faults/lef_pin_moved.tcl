# deliberate test bug: moves the first input stream pin of a built abstract LEF by one track
set lef_file [lindex $argv 0]
set handle [open $lef_file]
set text [read $handle]
close $handle

set pin [string first "  PIN s_axis_tdata\[0\]" $text]
if {$pin < 0} {
    error "no pin s_axis_tdata\[0\] in $lef_file"
}
set rect [string first "RECT " $text $pin]
set end [string first " ;" $text $rect]
lassign [lrange [string range $text $rect $end] 1 4] x0 y0 x1 y1
set moved [format "RECT %.3f %.3f %.3f %.3f" $x0 [expr {$y0 + 0.144}] $x1 [expr {$y1 + 0.144}]]
set text [string replace $text $rect [expr {$end - 1}] $moved]

set handle [open $lef_file w]
puts -nonewline $handle $text
close $handle
puts "moved s_axis_tdata\[0\] to $moved"
