# deliberate test bug: ID bit 0's loads moved from its TIELO to its TIEHI, so the ties give revision 3 where 2 is expected
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set low [$block findInst u_regs.u_revision.u_low_0]
set high [$block findInst u_regs.u_revision.u_high_0]
set low_net [[$low findITerm L] getNet]
set high_pin [$high findITerm H]
set high_net [$high_pin getNet]
if {$high_net eq "NULL"} {
    set high_net [odb::dbNet_create $block revision_0_high]
    $high setDoNotTouch 0
    $high_pin connect $high_net
    $high setDoNotTouch 1
}
set moved 0
foreach iterm [$low_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $high_net
        incr moved
    }
}
puts "fault: $moved loads of bit 0 moved to [$high getName]"
write_db $::env(CHECK_DB)
