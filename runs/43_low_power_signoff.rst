Run 43: release 1.8's proof against release 1.5 and its sign-off
=================================================================

Stage reached: the proof of release 1.8's RTL against release 1.5's (``make
low-power-equivalence``, ``make low-power-equivalence-faults`` and ``make
low-power-mutant-proofs``, 4 threads), the full sign-off of release 1.8's configuration on the
final layout of run 41 with the record written (``make low-power-signoff-full
SIGNOFF_ARGS=--record``, 4 threads, 23 minutes, out folder build/signoff_full_low_power) and the
power breakdowns of releases 1.7 and 1.8 (``make low-power-breakdowns``), in the working build at
commits eaac96f to 9315cad. No design file changed.

Proof against release 1.5
-------------------------

The team's equivalence tool could not serve this step: it refused release 1.8's RTL as a
candidate, compared the macros' gated clock pins as values on release 1.8's synthesized netlist
(5,640 registers without a partner, NOT-EQUIVALENT), and on a netlist with the macro clocks moved
to their gates' inputs and in its reset mode found no relation between the registers
(INCONCLUSIVE). It also has no way to prove a property of one design. The proof therefore runs on
Yosys, its ABC and SBY (``scripts/gate_equivalence.sh``).

Both RTLs are read flat, with the clock gate and macro cells as boxes. Every register behind a
gate, or behind gates in series, is moved to the root clock with a load enable that is the AND of
the gates' enables (each OR its test enable, with scan_en held low); cfg_clk registers load on a
free tick at core_clk edges. The registers of both designs, release 1.5's memory words included,
are paired one to one by name, 7,948 bits, and the macros are cut at their pins. ABC's
combinational check then proves every next state, every output port and every macro input pin
equal (about 5 s). A second proof, SBY with ABC's ``pdr``, shows that each of the eight macro
gates is open in every cycle in which its macro's ce_in is high, from any power-up state once both
resets have been held for their minimum lengths. Together they show that from equal register
states the two releases give equal outputs in every cycle for any inputs, reset sequence and
alignment of the cfg edges, and that each gated macro sees every edge on which it is enabled;
the project's macro model does nothing on an edge with ce_in low.

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - run
     - verdict
     - time
   * - release 1.8 against release 1.5
     - EQUIVALENT, 7,948 register bits paired; macro gates PROVED
     - 41 s
   * - planted fault: the FIFO's entry 3 gate enabled on ``wr_ptr == 4``
     - NOT EQUIVALENT at ``u_out_fifo.entry[3]``
     - 85 s with the next
   * - planted fault: a K and V macro gate enabled on its read alone
     - macro gates FAILED, a K write in the reset window
     -
   * - mutants ``bank_enable_without_writer_second_word``, ``bank_enable_without_held_request``
     - macro gates FAILED on each
     - 80 s

Assumed: paired registers start equal, which after reset matters only for registers without a
reset; a read past the end of a word is 0 in both; the gate samples its enable just before the
rising edge, whose timing is the clock-gating checks'. Not covered: scan shift, glitches, the
power-up edge itself and 8 lanes. A renamed register fails the run as unpaired, which is
undecided and fails.

Sign-off
--------

SIGNOFF PASS with 29 checks passed and frozen, antenna, rebuilt, levels and record not applicable
(the record written). Against release 1.7's release run 36:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, sign-off
     - release 1.7 (run 36)
     - release 1.8 (this run)
   * - setup slack, func at SS (ps)
     - +6.2, m_axis_tready to the job control
     - +12.5, the exponent lanes to the softmax's row sum
   * - hold slack, func at SS / FF (ps)
     - +37.2 / +15.9
     - +29.7 / +12.6, at FF the writer's data into s_bank2
   * - setup at TT / FF (ps); shift setup at SS
     - +116.6 / +174.1; +4,668
     - +117.2 / +169.9, m_axis_tready to the s_axis_tready register; +4,671
   * - power on the workload at TT (mW)
     - 71.898
     - 48.274, limit 54.0
   * - of it clock; sequential; combinational; macros (mW)
     - 3.772; 10.262; 5.931; 51.932
     - 2.480; 6.401; 5.771; 33.622
   * - static IR drop, VDD / VSS
     - 0.52% / 0.52%
     - 0.46% / 0.56%, at the root buffer of a gated branch beside the V group
   * - clock latency; skew; port skew; clock pin slew at TT (ps)
     - 224; 21.2; 6.1; 42.9
     - 251; 24.6; 11.1; 38.9
   * - cells in sign-off's synthesis count; placed; utilization
     - 42,841; 48,941; 74.47%
     - 35,777; 40,542; 71.19%
   * - cycles a row at 16 lanes, coverage, mutants
     - 523; 98.6%, 98.2%; 90%, 85%
     - 523; 98.62%, 98.21%; 90%, 85%
   * - planted faults caught
     - 16 of 16
     - 18 of 18

Sign-off's gate-level simulation passes its 24 runs on the final netlist with the gates in it,
its rtl check passes with 683 of 24,842 compare points resting on random cycles, DRC ran on 46 of
the die's 228 windows and passed, and the routing check found no violation. The six mutants that
survive sign-off's draw are five of release 1.7's and slot 11's max gate held open, which is the
patch's own ``slot_max_gate_open``. The own checks pass on the final layout, among them the scan
shift through the eight chains and the four-state reset simulation on the final netlist.

Power by group
--------------

The project's breakdown of both sign-off runs on the same workload (28,958.8 ns) reconciles with
each power_mw to the last digit:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - group
     - release 1.7 (mW)
     - release 1.8 (mW)
     - change
   * - macros' clock pins (estimate)
     - 25.834
     - 7.526
     - -18.308
   * - macros' other pins, leakage and assumed power
     - 26.098
     - 26.096
     - -0.002
   * - clock tree (buffers, unit, storage and macro gates, macro buffers)
     - 3.772
     - 2.478
     - -34.3%
   * - flip-flops
     - 10.257
     - 6.397
     - -37.6%
   * - hold multiplexers; other logic
     - 0.399; 5.520
     - 0.401; 5.356
     - +0.5%; -3.0%
   * - standard-cell leakage
     - 0.018
     - 0.021
     - +15.3%
   * - standard cells in all
     - 19.966
     - 14.653
     - -26.6%
   * - total
     - 71.898
     - 48.274
     - -32.9%

The query buffer's flip-flops fall from 1.359 to 0.018 mW, the FIFO's from 1.401 to 0.108 mW and
the slot table's from 0.232 to 0.006 mW; the score and value arrays' fall by 0.43 mW each with
their capture registers. Each K and V macro's clock pin falls from 3.23 to 1.55 mW and each bank's
to 0.34 mW. The hold multiplexer rule counts 3,210 cells in release 1.8 against 7,100, at the same
0.40 mW, so the saving is the clock pins and the leaf tree, as the census found. Against the
census's estimate of 48.1 mW the run gives 48.27 mW.
