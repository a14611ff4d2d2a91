# release 1.8, release 1.7 with clock gates on the SRAMs and the storage
# registers, read over the 1.2 GHz grade's, release 1.4's and release 1.7's
# settings

# Post-route hold repair aims at the grade's 15 ps on every path. The input
# ports' paths are repaired to 4 ps more, release 1.7's 19 ps, by minimum
# input delays lowered in the repair's own session: sign-off picks the input
# delay's reference register up to 5.8 ps earlier than the flow (run 34).
set ECO_REPAIR_HOLD_MARGIN 15
set ECO_INPUT_HOLD_MARGIN 4

# The floorplan's utilization is release 1.8's own: the macros (8,427 um2)
# and its synthesized cells (5,330 um2) in release 1.7's core of 21,068 um2.
# The clock gates took the hold multiplexers of 3,957 storage flip-flops out
# of the logic, 644 um2 of release 1.7's synthesis.
set CORE_UTILIZATION 65.3

# clock gates by kind: name, instance patterns and the count that the RTL has
set CLOCK_GATE_KINDS {
    {unit {u_score_gate.* u_softmax_gate.* u_value_gate.*} 3}
    {kv_macro {k_ram*.u_clock_gate.* v_ram*.u_clock_gate.*} 4}
    {bank {s_bank*.u_clock_gate.*} 4}
    {query_buffer {u_query_buffer.*} 8}
    {slot_table {u_slot_table.*} 64}
    {fifo {u_out_fifo.*} 16}
    {capture {u_score_array.u_capture_gate.* u_value_array.u_capture_gate.* u_value_array.u_recip_gate.*
        u_reciprocal.u_result_gate.*} 4}
    {beat {u_stream_in.u_beat_gate.*} 1}
}
