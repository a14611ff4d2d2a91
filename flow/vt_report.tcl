lassign $argv before after recovery swaps output

proc contents {path} {
    set fd [open $path]
    set text [string trimright [read $fd]]
    close $fd
    if {$text eq ""} {
        error "vt_report: $path is empty"
    }
    return $text
}

set cells [split [contents $swaps] \n]
set counts [dict create]
foreach line [lrange $cells 1 end] {
    lassign [split $line \t] name master twin before_slack after_slack outcome
    regexp {_ASAP7_75t_(L|R|SL)$} $master -> from
    regexp {_ASAP7_75t_(L|R|SL)$} $twin -> to
    dict incr counts [expr {$outcome eq "swapped" ? "${from}VT to ${to}VT" : "${from}VT, $outcome"}]
}

set fd [open $output w]
puts $fd "Vt mix and leakage of attn_engine, at TT with the SRAMs' typical views\n"
puts $fd "Before Vt recovery, after the post-route timing stage\n"
puts $fd [contents $before]
puts $fd "\nAfter Vt recovery, the final layout\n"
puts $fd [contents $after]
puts $fd "\nVt recovery, timing at SS and FF in ps\n"
puts $fd [contents $recovery]
puts $fd "\nCandidates by outcome\n"
dict for {outcome count} $counts {
    puts $fd [format "%-32s %6d" $outcome $count]
}
puts $fd "\nEach LVT and SLVT cell that drives no clock, with the worst setup slack at SS at its pins\n"
puts $fd [join $cells \n]
close $fd
puts "vt_report: [expr {[llength $cells] - 1}] cells listed in $output"
