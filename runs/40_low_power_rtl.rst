Run 40: release 1.8's RTL patch, its bench runs, mutants and coverage
====================================================================

Stage reached: release 1.8's patch (``derivative/low_power/rtl.patch``) on release 1.5's patched
RTL, elaborated at 16 and 8 lanes, the locked testbench with the patches of releases 1.1 and 1.5
on it in the four-state simulator and in sign-off's simulator, sign-off's function checks on the
level (``make low-power-signoff-ci`` at 4 threads, 6 min 13 s), the patch's own mutant list and its
planted fault (``make low-power-mutants``, ``make low-power-mutants-fault``), in the working build at
commit 1f63c5a. The equivalence run is run 42's.

Gates
-----

The patch adds 101 clock gates to release 1.5's three unit gates: 8 on the macros and 93 on 3,957
storage flip-flops, of which 84 stand behind a unit gate. It removes the hold multiplexers of
3,826 of those flip-flops. The beat register keeps its D multiplexer, since its gate opens on
s_axis_tready and the accepted beat is still chosen in D, and m_axis_tdata stays ungated.

.. list-table::
   :header-rows: 1
   :widths: 34 10 16 12 28

   * - gate
     - count
     - flip-flops each
     - total
     - clock
   * - ``k_ram*``, ``v_ram*`` ``.u_clock_gate`` (the wrapper's ce)
     - 4
     - macro
     -
     - core_clk
   * - ``s_bank*.u_clock_gate`` (``bank_clk_en``)
     - 4
     - macro
     -
     - core_clk
   * - ``u_query_buffer.g_row[r].g_beat[b].u_gate``
     - 8
     - 128
     - 1,024
     - core_clk
   * - ``u_slot_table.g_slot[s].u_max_gate``, ``u_sum_gate``
     - 32 + 32
     - 16, 15
     - 992
     - softmax_clk
   * - ``u_out_fifo.g_entry[e].u_gate``
     - 16
     - 65
     - 1,040
     - value_clk
   * - ``u_score_array.u_capture_gate``
     - 1
     - 352
     - 352
     - score_clk
   * - ``u_value_array.u_capture_gate``, ``u_recip_gate``
     - 2
     - 384, 17
     - 401
     - value_clk
   * - ``u_reciprocal.u_result_gate``
     - 1
     - 17
     - 17
     - softmax_clk
   * - ``u_stream_in.u_beat_gate`` (s_axis_tready or reset)
     - 1
     - 131
     - 131
     - core_clk

Bank enables
------------

Each bank's gate takes a flip-flop on core_clk that loads a superset of the next cycle's requests
to the bank. Each requester gives the banks it may name after the edge: the writer a word pushed
now or its second queued word moving up, the softmax's read its next slot while starting or
reading, its write-back the next slot at the exponent pipeline's second-last stage, and the value
array its slot while fetching with room. The arbiter adds the banks named now by a request that
can hold across the edge, which are the softmax's and a writer request that loses its bank to the
value read. The writer's and the value array's own requests keep their unit's clock running
(``writer_busy`` holds ``q0_valid`` and ``value_busy`` holds ``vr_req``), so no other request of
theirs can hold. The exact next value, the unit gate's enable choosing between D and Q, needs the
grant logic and was not built.

On the workload each bank's enable is high on 3,616 cycles against 3,584 with its ce_in high. The
first version of the patch took the whole of ``bank_ce`` as the held term, which kept each bank's
clock on 6,128 cycles, and was replaced before the layout. In the twelve runs no cycle had a
bank's ce_in high and its enable low.

Synthesis at SS on ideal clocks, before any repair, gives the enable flip-flops' inputs 2 to 10
cells after a register and +120 ps or more of slack; the worst is the softmax's read start, through
the row sequencer's row compare. The bank address pins read +98 ps in the same netlist, since the
softmax's ``slot[0]`` gained three loads.

Checks
------

Verilator with the project's lint rules and read_slang in Yosys elaborate the patched RTL at 16 and
8 lanes and refuse 12, with the two warnings of ``attn_metal_revision.sv`` that release 1.7's RTL
gives. The testbench passes its twelve runs in the four-state simulator and in sign-off's
simulator, and the workload measures 523 cycles a row.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off's function checks
     - release 1.7 (run 38)
     - release 1.8 (this run)
   * - verdict of ``--only lock,design,bench,coverage,mutants``
     - PARTIAL, every check passed
     - PARTIAL, every check passed
   * - coverage, lines and branches
     - 98.6%, 98.2%
     - 98.62%, 98.21%
   * - mutants, all and control
     - 90%, 85%
     - 90%, 85% (27 of 30, 17 of 20)
   * - survivors
     - 6
     - 6

Five of sign-off's survivors are release 1.7's. The sixth, slot 11's ``max_load`` held at 1,
takes the place of the value array's ``s2_valid`` reset, since sign-off's draw of mutants follows
the RTL. It is the mutant ``slot_max_gate_open`` of the patch's own list, whose reason is below.

The patch's own list holds 39 mutants: each gate kind's enable held open, held closed and taken
from the wrong row, beat, slot or entry, each term of the bank enables left out, a K or V gate
without its read or its write, and the beat gate without its reset term. The testbench fails 30.
Nine survive every run and are listed in the list with their reasons, which ``make
low-power-mutants`` reports, and it fails if a listed mutant is ever caught:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - mutant
     - why the ports do not show it
   * - ``tile_gate_open``, ``bank_gate_open``
     - the macro's ce_in still decides every access
   * - ``beat_gate_open``
     - the beat register's D logic still keeps the accepted beat (expected, design review P2)
   * - ``slot_max_gate_open``
     - every slot follows the writer's max register, which holds a row's max for at least 128
       cycles after the row's last write, and the softmax takes it within a few cycles of that
       write
   * - ``reciprocal_gate_open``
     - the result follows the division, which settles in 19 cycles, and the row's first pass is
       captured at least 128 cycles after the division starts
   * - ``beat_gate_without_reset``
     - an empty input register's TUSER and TLAST decide nothing, and the first accepted beat
       loads both
   * - ``bank_enable_without_writer_second_word``, ``bank_enable_without_held_request``
     - show only while the writer or the value array waits for a bank that another request holds,
       which no run of the locked testbench causes; the proof of the macro gates fails on each
       (``make low-power-mutant-proofs``), which is their test
   * - ``recip_capture_gate_every_pass``
     - shows only when a row's division ends before its first pass is captured, which no run of
       the locked testbench causes (its closest margin is 2 cycles, in the random and slots runs);
       the equivalence run leaves it undecided, since the mutant leaves the value array's pass
       flags unused and synthesis of the proof drops their registers, which then have no partner

The equivalence run of run 43 was also run on each of the nine in a scratch copy. It finds
``tile_gate_open``, ``bank_gate_open`` and ``beat_gate_open`` equivalent to release 1.5 at every
port and register, ``reciprocal_gate_open`` and ``beat_gate_without_reset`` different at their
registers (which the ports do not show), and ``slot_max_gate_open`` undecided, since the writer's
slot register is then unused and has no partner.

The planted fault, a mutant that changes only a comment, survives and fails the check, as it must.

Not run here: a bench run at 8 lanes (the testbench has none), the gate-level runs (run 43).
The contention cases of the bank enables are never reached in simulation.
