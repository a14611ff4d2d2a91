# deliberate test bug: obstructs the first reserved M7 stripe in the built abstract LEF
set lef_file [expr {$argc ? [lindex $argv 0] : "build/views/attn_engine.lef"}]
set handle [open $lef_file]
set lines [split [read $handle] \n]
close $handle

# the M7 obstruction, whose gaps are the stripes
set first [lsearch -exact $lines "    LAYER M7 ;"]
if {$first < 0} {
    error "no M7 obstruction in $lef_file"
}
set rects {}
for {set i [expr {$first + 1}]} {[regexp {^\s+RECT (\S+) (\S+) (\S+) (\S+) ;} [lindex $lines $i] -> x0 y0 x1 y1]} {incr i} {
    lappend rects [list $x0 $y0 $x1 $y1]
}
set rects [lsort -real -index 0 $rects]
lassign [lindex $rects 0] x0 y0 left y1
set right [lindex $rects 1 0]
set lines [linsert $lines $i "      RECT $left $y0 $right $y1 ;"]

set handle [open $lef_file w]
puts -nonewline $handle [join $lines \n]
close $handle
puts "obstructed M7 from $left to $right"
