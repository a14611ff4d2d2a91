# deliberate test bug: ID bit 0's loads moved back from its TIEHI to its TIELO, so the ties give revision 2 where 3 is expected
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set low [$block findInst u_regs.u_revision.u_low_0]
set high [$block findInst u_regs.u_revision.u_high_0]
set low_net [[$low findITerm L] getNet]
set high_net [[$high findITerm H] getNet]
set moved 0
foreach iterm [$high_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $low_net
        incr moved
    }
}
if {!$moved} {
    error "fault: bit 0's TIEHI has no load to move"
}
puts "fault: $moved loads of bit 0 moved to [$low getName]"
write_db $::env(CHECK_DB)
