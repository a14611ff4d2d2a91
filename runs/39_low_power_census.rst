Run 39: release 1.8 census, the power of release 1.7 by group and the load rate of each register group
=====================================================================================================

Stage reached: sign-off's power check alone on release 1.7's final layout (``make
low-power-signoff-power``, ``signoff run signoff/attn_engine_compact.toml --only power`` at 4
threads, 274 s, out folder build/signoff_power_compact), the project's breakdown of its instance
table (``make low-power-breakdown``), a workload run of the testbench with a counting module bound
into release 1.7's patched RTL (``make low-power-census``, 34,764 core_clk edges) and the ranking
of the register groups (``make low-power-ranking``). Nothing in the design changed. The instance
table equals that of the full sign-off run of release 1.7 (build/signoff_full_compact) byte for
byte.

Power of release 1.7 by group
-----------------------------

The breakdown adds the instance table's rows into groups and reconciles them with sign-off's
power_mw of 71.8975 mW to the last digit. The macros' clock pins are priced at the clock pin's
internal energy in the kit's SRAM view (1.345 pJ a transition) times the pin's toggle rate in
sign-off's activity, so these rows rest on the abstract SRAM view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 60 12 18

   * - group, release 1.7 at TT on the workload
     - cells
     - mW
   * - macros' clock pins (estimate)
     - 8
     - 25.834
   * - macros' other pins (estimate)
     - 8
     - 0.106
   * - macros' assumed power, the specification's fixed figure
     - 8
     - 24.960
   * - macros' leakage (estimate)
     -
     - 1.031
   * - clock tree: buffers and inverters; unit gates; macro clock buffers
     - 324; 3; 8
     - 3.551; 0.053; 0.168
   * - flip-flops (value array 2.571, score array 2.313, FIFO 1.401, query buffer 1.359, stream
       input 0.654, writer 0.572, output stage 0.323, softmax 0.267, slot table 0.232, spares
       0.213, others)
     - 8,092
     - 10.257
   * - hold multiplexers (the cell at a flip-flop's D that reads its own output)
     - 7,100
     - 0.399
   * - other logic
     - 33,414
     - 5.520
   * - standard-cell leakage
     -
     - 0.018
   * - standard cells in all (tree, flip-flops, logic and leakage)
     -
     - 19.966
   * - total, equal to sign-off's power_mw
     -
     - 71.898

The hold multiplexers cost little (0.3 uW in the query buffer and 0.7 uW in the FIFO). Nearly all
of a storage group's power is its flip-flops' clock pins and its share of the leaf clock buffers.

Load rates
----------

The counting module counts, for each register group, the edges of the clock it sits on and the
edges on which its load condition holds. The bench printed its PASS line and 523 cycles a row.
The macros' access rates agree with sign-off's activity duties to four digits (ce_in 0.4786 and
0.1031, s_axis_tready 0.0939).

.. list-table::
   :header-rows: 1
   :widths: 28 14 10 10 18 20

   * - group
     - clock
     - flip-flops
     - gates
     - loads, % of its clock's edges
     - % of core_clk edges
   * - query buffer (each row and beat)
     - core_clk
     - 1,024
     - 8
     - 0.092
     - 0.092
   * - slot table, max and sum (each slot)
     - softmax_clk
     - 512 + 480
     - 32 + 32
     - 0.034
     - 0.006
   * - output FIFO (each entry)
     - value_clk
     - 1,040
     - 16
     - 0.098
     - 0.092
   * - score capture
     - score_clk
     - 352
     - 1
     - 1.561
     - 1.473
   * - value capture, its reciprocal
     - value_clk
     - 384, 17
     - 1, 1
     - 0.780, 0.195
     - 0.736, 0.184
   * - reciprocal's result
     - softmax_clk
     - 17
     - 1
     - 1.098
     - 0.184
   * - beat register (gate on s_axis_tready or reset)
     - core_clk
     - 131
     - 1
     - 9.39
     - 9.39
   * - tile write registers, K and V
     - core_clk
     - 136 + 136
     - 1 + 1
     - 1.473
     - 1.473
   * - m_axis_tdata (stays ungated)
     - value_clk
     - 64
     - 1
     - 1.561
     - 1.473
   * - array pipelines (s1 to s3, accumulators)
     - score_clk, value_clk
     - 1,523
     -
     - 99.9
     - 94.3

The unit gates run the score and value units' clocks on 94.3% of core_clk edges and the softmax's
on 16.8%. The K and V macros are accessed on 47.87% of cycles and each bank on 10.31%.

Ranking and choice
------------------

Each group is priced now (its flip-flops, hold multiplexers and share of the leaf buffers) and
gated (the clock pins at the gate's rate, one ICG a gate priced as one flip-flop's clock pin, and
its enable logic). The plan's groups rank first, fourth, third, ninth and tenth, with the beat
register seventh:

.. list-table::
   :header-rows: 1
   :widths: 30 16 14 14 14 12

   * - group
     - flip-flops, gates
     - now mW
     - gated mW
     - saving mW
     - choice
   * - query buffer
     - 1,024, 8
     - 1.834
     - 0.014
     - 1.819
     - gated
   * - output FIFO
     - 1,040, 16
     - 1.753
     - 0.025
     - 1.728
     - gated
   * - value capture
     - 384, 1
     - 0.658
     - 0.008
     - 0.650
     - gated
   * - score capture
     - 352, 1
     - 0.604
     - 0.014
     - 0.590
     - gated
   * - tile write registers V, K
     - 136, 1 each
     - 0.272, 0.262
     - 0.007 each
     - 0.265, 0.255
     - next
   * - beat register
     - 131, 1
     - 0.248
     - 0.030
     - 0.218
     - gated
   * - value array's probability FIFO
     - 128, 4
     - 0.232
     - 0.022
     - 0.209
     - next
   * - slot table max, sum
     - 512, 32; 480, 32
     - 0.175, 0.157
     - 0.010 each
     - 0.165, 0.147
     - gated
   * - writer's queue registers, output stage's operands
     - 75 to 66 each
     - 0.15 to 0.13
     -
     - 0.13 to 0.11
     - next
   * - m_axis_tdata
     - 64, 1
     - 0.109
     - 0.004
     - 0.105
     - ungated (its load holds m_axis_tready)
   * - value capture's reciprocal, reciprocal's result
     - 17, 1 each
     - 0.030, 0.006
     -
     - 0.028, 0.005
     - gated
   * - array pipelines and the exponent lanes
     - 748 to 11, 1 each
     - 0.03 to 0.96
     - 0.03 to 0.89
     - 0 to 0.079
     - left, they load on nearly every edge

Groups of fewer than 8 flip-flops a gate are left as they are. The macros' clock pins with their
buffers fall from 26.00 to 7.58 mW at the measured access rates (estimate). With the plan's groups
the standard cells fall from 19.97 to about 14.51 mW (27%) and the total to about 48.1 mW, against
the specification's 54.0 mW.

Not checked here: the estimate leaves out the data-pin power of stopped flip-flops, the smaller
upper tree and the hold buffers that the lower hold aim saves, and takes each gate to have its own
leaf buffers. The census ran in the four-state simulator only. The softmax's unit gate runs on
16.8% of cycles, so the slot table and the reciprocal already cost little behind it.
