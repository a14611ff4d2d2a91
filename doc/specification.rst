attn_engine specification
=========================

``attn_engine`` is the materialized-score attention engine of the Balabac-ATTN transformer
inference chip. It computes one attention head group on a loaded tile of 128 keys by 64 dimensions.
For each query row q of 64 INT8 elements it forms 128 scores s = scale * q.K^T, turns them into
probabilities p = 2^((s - max) * log2 e), and returns o = p.V / sum(p) as 64 INT8 values.
K and V are INT8 and stay loaded for a whole job. The scores are held in four single-port SRAM
banks, and each probability overwrites its score in place.

The engine is hardened flat on ASAP7 for 1.06 GHz and delivered as one hard macro, which the chip
instantiates 32 times, once for each head group. It is planned at about 50,000 standard cells and
eight SRAM macros. The ports, stream formats and registers are specified in *Interface*, and
what the chip must provide is in *Integration notes*.

The parameter LANES sets the number of multiply-accumulate lanes in each array. It is 16, and 8
is also supported (section Lane count).

Arithmetic
----------

The reference model (``model/attn_model.py``) implements the steps below with integer arithmetic,
and the RTL matches it bit for bit. ``python3 model/attn_model.py selftest`` checks the model
against hand-worked cases and the ranges given here.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

rhe(n, 2^k) rounds the exact quotient n / 2^k of a signed integer n half to even. With
q = floor(n / 2^k) and r = n - q * 2^k, the result is q + 1 if r > 2^(k-1), or if r = 2^(k-1)
and q is odd, and q otherwise. rhe(n, d) applies the same rule to division by any positive
integer d. Saturation clamps a value to a range: sat16 to [-32768, 32767], sat8 to [-128, 127]
and satu8 to [0, 255].

Steps
~~~~~

The inputs of one row are q[d], K[k][d] and V[k][d] (INT8, k = 0 to 127, d = 0 to 63) and
SCORE_SCALE (unsigned, 16 bits).

.. list-table::
   :header-rows: 1
   :widths: 6 52 42

   * - step
     - operation
     - range and width
   * - 1
     - raw[k] = sum over d of q[d] * K[k][d]
     - -1,040,384 to 2^20, 22-bit signed accumulator
   * - 2
     - s[k] = sat16(rhe(raw[k] * SCORE_SCALE, 2^16))
     - signed Q8.8
   * - 3
     - m = max over k of s[k]
     - signed Q8.8
   * - 4
     - delta[k] = m - s[k]
     - 0 to 65,535, Q8.8
   * - 5
     - y[k] = rhe(delta[k] * LOG2E, 2^7), with LOG2E = 47,274 (log2 e in UQ1.15)
     - 0 to 24,203,919, 16 fraction bits
   * - 6
     - n = y >> 16, f = y & 0xFFFF, i = f >> 11, r = f & 0x7FF
     - n 0 to 369, i 5 bits, r 11 bits
   * - 7
     - mant = T[i] - rhe((T[i] - T[i+1]) * r, 2^11)
     - 32,768 to 65,536
   * - 8
     - p[k] = satu8(rhe(mant, 2^(8+n)))
     - UQ0.8, 0 to 255
   * - 9
     - sum = sum over k of p[k]
     - 255 to 32,640, 15 bits
   * - 10
     - recip = rhe(2^24, sum)
     - 514 to 65,793, 17 bits
   * - 11
     - acc[d] = sum over k of p[k] * V[k][d]
     - magnitude at most 4,177,920, 24-bit signed accumulator
   * - 12
     - o[d] = sat8(rhe(acc[d] * recip, 2^24))
     - INT8

T is the exponent table, T[i] = 2^16 * 2^(-i/32) rounded to the nearest integer for i = 0 to 31,
and T[32] = 32,768 is used only as the upper neighbour of T[31]:

.. code-block:: text

   65536 64132 62757 61413 60097 58809 57549 56316 55109 53928 52773
   51642 50535 49452 48393 47356 46341 45348 44376 43425 42495 41584
   40693 39821 38968 38133 37316 36516 35734 34968 34219 33486 (32768)

Ranges and accuracy
~~~~~~~~~~~~~~~~~~~

The widths follow from the INT8 inputs. A product is at most 128 * 128 = 2^14, so 64 of them
reach 2^20 only when q and K are all -128, which needs 22 bits. The row maximum has delta 0, so
mant = 65,536 and rhe(65,536, 2^8) = 256, which satu8 clamps to 255. This is the only value that
satu8 changes. Every other key has p from 0 to 255. p is 0 exactly when n is 9 or more, which
is delta of 1,598 or more (6.24 in score units). The sum therefore lies between 255 (one key at
255) and 128 * 255 = 32,640, and the reciprocal between rhe(2^24, 32,640) = 514 and
rhe(2^24, 255) = 65,793. The accumulators reach at most 128 * 255 * 128 = 4,177,920, under 2^23.

Over all 65,536 values of delta, p stays within 0.51 of 256 * e^(-delta/256), capped at 255.
The reciprocal is within 0.5 of 2^24 / sum, so the output differs from acc / sum by at most
0.5 + 128 * 32,640 / 2^25 = 0.62. acc / sum lies in [-128, 127], and with this error the product
never rounds outside the INT8 range, so the sat8 of step 12 never changes a value. It is kept so
that every narrowing saturates.

Units and pipeline
------------------

Every unit runs on core_clk except the registers, which run on cfg_clk.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - unit
     - module
     - function
   * - stream input
     - attn_stream_in
     - one-beat input register, unit and TLAST tracking, K and V tile writes, query buffer writes
   * - query buffer
     - attn_query_buffer
     - two query rows of 64 bytes (the current row and the next), one element a cycle to the score array
   * - score array
     - attn_score_array
     - LANES signed 8x8 multiply-accumulate lanes, one key each, query element broadcast
   * - score scaler and writer
     - attn_score_writer
     - scales each raw score to Q8.8, packs four scores a word, writes the banks, tracks the row max
   * - bank arbiter
     - attn_bank_arbiter
     - grants each score bank to one of four requests a cycle and drives its pins in the same cycle
   * - score banks
     - attn_score_bank
     - wrapper of one 256x64 macro
   * - slot table
     - attn_slot_table
     - row max and row sum of each of the 32 slots
   * - softmax
     - attn_softmax, attn_exp2
     - four exp2 lanes, writes UQ0.8 probabilities back, sums the row
   * - reciprocal
     - attn_reciprocal
     - computes 2^24 / sum when the value array starts the row, one quotient bit a cycle
   * - value array
     - attn_value_array
     - LANES lanes, one output dimension each, probability broadcast
   * - output stage
     - attn_output_stage, attn_out_fifo
     - scales each accumulator by the reciprocal, rounds to INT8, packs 64-bit beats into a 16-beat FIFO
   * - row sequencer
     - attn_row_sequencer
     - row counts of the three stages, slot reuse, clock-gate requests
   * - job control
     - attn_job_ctrl, attn_event_pulse
     - START, refusals, job end, cycle count, event pulses to the cfg side
   * - registers
     - attn_regs
     - AXI4-Lite slave, configuration and status, interrupt
   * - resets and clock gates
     - attn_reset_dist, attn_clock_gate
     - reset port and distribution registers, the kit's integrated clock gate

The score array takes one K word a cycle, which holds 16 keys at one dimension, and the query
element of that dimension is broadcast to every lane. The 8x8 product is registered, and the
22-bit accumulate loop closes in one cycle. A key group of LANES keys takes 64 cycles. At the end
of a group the accumulators are copied into a capture register and the next group starts without
a bubble. At 16 lanes a row is 8 groups, or 512 cycles. At 8 lanes each group uses one half of the
K word, and a row is 16 groups, or 1,024 cycles.

One shared scaler drains the LANES captured scores, one a cycle, so it needs LANES of the 64
cycles of the next group. It writes four scores to a bank word, holds up to two words in its queue, and
stores the row max in the slot table when the slot's last word has been written.

The softmax starts a row when its slot is complete. It reads one bank word (four scores) a cycle,
computes four probabilities, writes them back over their scores and adds them to the row sum,
which it stores in the slot table. A score read to its probability written back takes at most
12 cycles without contention, and a row of 32 words takes about 44 cycles.

The value array starts row n when the softmax has written back the last word of row n. For each
pass g over the output dimensions, and each key k, it broadcasts p[k] and lane d adds
p[k] * V[k][g * LANES + d] into a 24-bit accumulator. A pass takes 128 cycles, so a row takes
4 passes (512 cycles) at 16 lanes and 8 passes (1,024 cycles) at 8. At the end of a pass the
accumulators go to a capture register with the row's reciprocal, and the next pass starts at once.
The reciprocal is computed from the slot's sum at the start of the row and is ready long before
the first pass ends. Because it travels with each capture, a later row's reciprocal can never scale
an earlier row.

The output stage multiplies each captured accumulator by its reciprocal, rounds to INT8 and packs
eight values to a beat. A 16-lane pass gives two beats, and a row gives eight. When the FIFO is
full the output stage holds, and the arrays behind it stop when their capture registers are full,
so back-pressure loses no data.

Memories and word layouts
-------------------------

All eight macros are the kit's fakeram views behind the wrappers ``attn_tile_ram`` and
``attn_score_bank``. Read data appears after the clock edge that follows a read with ce_in high,
and is used only in that cycle. The kit's behavioural model ORs writes into the old word and
returns X when ce_in is low, so the testbench uses the project's own models with the same pins
(``tb/models``), in which a write replaces the word and the read data holds between reads.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - instances
     - macro
     - contents
   * - k_ram0, k_ram1
     - fakeram_256x128
     - K transposed. Word 8d + j holds K[16j + i][d] in byte i (i = 0 to 15, j = 0 to 7).
       k_ram0 holds dimensions 0 to 31 (words 0 to 255), k_ram1 dimensions 32 to 63.
   * - v_ram0, v_ram1
     - fakeram_256x128
     - V by key. Word 4k + j holds V[k][16j + i] in byte i (j = 0 to 3).
       v_ram0 holds keys 0 to 63 (words 0 to 255), v_ram1 keys 64 to 127.
   * - s_bank0 to s_bank3
     - fakeram_256x64
     - 32 row slots of 128 scores. Slot s lives in bank s mod 4 at words 32 * (s div 4) to
       32 * (s div 4) + 31. Word w of a slot holds keys 4w to 4w + 3, 16 bits each, key 4w in bits
       15:0. A probability overwrites the low byte of its score's field, and the high byte is
       written as 0.

Byte i of a 128-bit word is bits 8i + 7 to 8i. Tile word b of the stream is written to address
b mod 256 of the first macro of its pair for b below 256, and of the second one otherwise.
Query row n of a job uses slot n mod 32.

The slot table is a 32-entry register file beside the arbiter, with a row max (16 bits) and a row
sum (15 bits) for each slot. The writer stores the max when the slot completes, and the softmax
stores the sum. Every row therefore keeps its own max and sum, however far the score array runs
ahead of the value array under output back-pressure.

Bank arbiter and row schedule
-----------------------------

Four requests compete for the score banks: the score writer, the softmax read, the softmax
write-back and the value-array read. Each names a bank and an address. The arbiter grants each
bank to one request in the cycle the request arrives, and drives that bank's address, write data,
write enable and chip enable from combinational logic. The requests therefore come from registers
placed beside the bank group. A request that loses is held and asked again in the next cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - priority
     - request
     - reason
   * - 1
     - softmax write-back
     - never refused, so the 12-cycle bound from read to write-back holds
   * - 2
     - value-array read
     - the throughput path
   * - 3
     - score writer
     - four words to write in each 64-cycle group, with a two-word queue
   * - 4
     - softmax read
     - issued only when the write-back pipeline has room

Row n passes three stages. The score array computes it and the writer fills its slot. The
softmax starts when the slot is complete and its max is stored. The value array starts the row
when the softmax has written back its last word. While the value array works on row n, the
score array works on row n + 1 or n + 2, so the three requesters normally use three different
banks and only the softmax read and write-back meet on one bank. The writer starts a slot only
after the value array has finished the row that used it 32 rows earlier. The contention changes
only the timing, never a result.

Throughput
~~~~~~~~~~

The goal of the specification is row_cycles * LANES at most 8,192 * 1.09 = 8,929.28, which is
558 cycles a row at 16 lanes and 1,116 at 8. row_cycles is measured over a job of 64 rows on a
loaded tile, from the first accepted query beat to the last accepted output beat, divided by 64
and rounded up.

Both arrays need 8,192 / LANES cycles a row, 512 at 16 lanes, and the stages overlap across rows,
so the steady interval is 512 cycles. The first row costs about 650 cycles more than the interval.
These are the score row that must finish before the softmax may start (512 cycles), and about
140 cycles for the query load, the scaler's drain of the last group, the softmax, the reciprocal
and the output stage. A 64-row job then takes about 64 * 512 + 650 = 33,418 cycles, or 523 a
row, which leaves 35 cycles (6%) of margin against 558. At 8 lanes the same count gives
(64 * 1,024 + 1,024 + 140) / 64, about 1,043 cycles a row against 1,116.

The testbench's workload run (``test=workload``) measures this with the output always ready and
prints ``FIGURE row_cycles N`` and ``FIGURE lanes N``, the latter read from the CAPABILITY
register.

Lane count
----------

The requirement accepts 8 to 16 lanes. The design takes 8 or 16, and elaboration fails with an
error for any other value. A K word holds 16 keys, and only 8 and 16 divide it, so every other
count splits key groups across K words. The value array also needs ceil(64 / LANES) whole passes
of 128 cycles, which misses the goal at five of the seven other counts.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - LANES
     - value passes
     - value cycles a row
     - allowed a row
     - whole key groups in a K word
   * - 8
     - 8
     - 1,024
     - 1,116
     - yes
   * - 9
     - 8
     - 1,024
     - 992
     - no
   * - 10
     - 7
     - 896
     - 892
     - no
   * - 11
     - 6
     - 768
     - 811
     - no
   * - 12
     - 6
     - 768
     - 744
     - no
   * - 13
     - 5
     - 640
     - 686
     - no
   * - 14
     - 5
     - 640
     - 637
     - no
   * - 15
     - 5
     - 640
     - 595
     - no
   * - 16
     - 4
     - 512
     - 558
     - yes

LANES is 16. The first synthesis gave 42,297 cells at 16 lanes and 35,143 at 8 (run 01, *First
synthesis and the lane count*). 16 lanes are nearer the planned 50,000 cells, and only they meet
the throughput goal with margin.

Stream use and job flow
-----------------------

Software loads a K tile and a V tile through the input stream, writes ROW_COUNT and SCORE_SCALE,
and sets CTRL.START. The job then accepts exactly ROW_COUNT query rows and ends when its last
output beat has been accepted. The exact rules at the ports and registers are given in
*Interface*. The rules below keep a single stream from blocking.

Every beat first enters a one-beat input register, and s_axis_tready is computed from registered
state only. A beat that may not proceed waits in that register. Tile beats wait while a job runs.
Query beats wait while no job runs and both tiles are valid, and also during a job once all its
rows have been accepted.

A tile's valid bit clears when its first beat is written and sets when the tile completes, and
each completed tile advances its count in TILE_COUNT. START is refused with START_NO_TILE while
either valid bit is clear, which includes a tile that is partly loaded. A valid bit alone cannot
tell an old tile from a new one, because a V tile that has not started yet leaves the previous
V valid. Software therefore waits until both counts in TILE_COUNT have advanced before it sets
START.

After a core reset the stream may still carry the rest of an aborted job. While no job runs and
either tile is invalid, query beats are accepted and dropped, and QUERY_DROPPED is set, so these
rows drain instead of waiting for a START that cannot be given. A tile or query row cut by the
reset is tracked from its next beat as a new unit. Its TLAST then arrives at the wrong beat, so
the unit is dropped with BAD_TLAST and the beat count restarts after that TLAST. The next unit is
tracked correctly.

A tile beat placed in the stream ahead of a job's last query row waits for the job to end, and
the rows behind it never arrive, so the stream is blocked. Only a core reset recovers it, after
which both tiles must be loaded again. *Integration notes* give the ordering rule.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - clock
     - period
     - source
   * - core_clk
     - 0.943 ns
     - 1.06 GHz from the chip's clock tree
   * - cfg_clk
     - 1.886 ns
     - core_clk divided by 2 outside the block, rising edges aligned

The two clocks come from the same source, so they are timed as synchronous, with the same
waveform origin. Every path between them is timed at one core period, which the clock definitions
give without an exception. No crossing needs a synchronizer. The specification's limit for the
cfg_clk period is 1.887 ns, the requirement's 1,887 ps rounded. The SDC uses 1.886 ns, twice the
core period, which is the shorter and therefore stricter of the two.

Uncertainty is 28 ps for setup and 8 ps for hold in both modes. Hold is repaired to a margin of
10 ps after the clock tree and on the global routes, and then to 13 ps at both corners on the
extracted layout by a post-route stage, which routes only the nets it touched again. The block
keeps at least 10 ps at FF, because flat timing of a chip reads hold inside a block a few ps worse
than the block alone, and the 3 ps above that cover the difference between the router's extraction
and sign-off's (run 07, *Hold margin at FF and the fast view's XOR arcs*). The two clocks enter on separate ports, and the divider and both branches of the chip's
tree are outside the block, so the chip must keep the skew between the core_clk and cfg_clk ports
within 20 ps in either direction. Paths between the domains carry that skew on top of the
uncertainty, so the SDC gives them 48 ps for setup and 28 ps for hold. Setup closes at SS
(0.63 V, 100 C), and hold at SS and FF (0.77 V, 0 C), with 5% on-chip variation on cells and nets
and 10% on the SRAM macros, whose timing view is typical only. Release run 09 closes setup at SS
with 12.7 ps of slack and hold at FF with 12.3 ps.

The kit's FF view of the RVT XOR2, XNOR2 and HAxp5 cells has arcs that their SS view lacks, and a
timing session that loads both corners drops them at FF. These cells are kept out of synthesis
and every repair, so that the flow's FF timing equals the one-corner timing of sign-off.

Each SRAM clock pin sits behind its own BUFx12 on the register tree, fed from the parent net of
the nearest ungated leaf. The K macros and the banks are clocked within 30 ps of the register mean
at SS, and the V macros about 45 ps after it (run 04, *SRAM clocks on the register tree*). These
arrivals rest on the typical-only SRAM view and are estimates.

The port budgets follow from the requirement's delays. An input stream signal arrives 425 ps
after the edge, which leaves 943 - 425 - 28 = 490 ps to the input register. An output has 380 ps
outside the block, which leaves 535 ps from the launching register, and s_axis_tready comes from a
register for this reason. The AXI4-Lite ports have 940 ps outside the block in each direction,
which leaves 1,886 - 940 - 28 = 918 ps inside.

Transfers between the domains are levels and pulses, never toggles, because a pair of toggles
falls out of step when one domain alone is reset. START is a cfg-domain pulse one cfg cycle long,
and the core takes its rising edge. Each core event (done and each error cause raised in the core)
becomes a pulse exactly two core cycles long, so that exactly one cfg edge samples it, and the cfg
side ORs it into its sticky bit. Each domain sees the other's reset as a registered level.

Resets
------

core_rst_n and cfg_rst_n are active low and synchronous to their own clocks. Each is taken into
one register at the block's edge, so the port sees one load, and is then distributed from a
second register. A reset forces every clock gate of its domain open, so gated registers see
clock edges while it is asserted.

Each reset must be held low for at least four cycles of its own clock, which is four core cycles
for core_rst_n and four cfg cycles (eight core cycles) for cfg_rst_n. *Interface*, section Resets,
gives the edges at which the logic behind each port is in reset.

One edge inside that window clears every register, gated or not, because the forced enable passes
each gate's latch in the low phase before the edge. The length is therefore set by the handshakes
with the other domain. The cfg side reads the core's port register as STATUS.CORE_RESET and
refuses a START while it is set, so a core reset must span one cfg edge, which takes two core
cycles. A cfg reset holds the core's event pulse registers at 0, and must outlast one pulse of
two core cycles. Four cycles of each clock are twice the first need and four times the second.

A core reset alone aborts the job without a done, returns every core unit to idle, empties the
output FIFO, and clears BUSY, both tile valid bits, TILE_COUNT and CYCLES. A cfg reset alone
returns the registers to their reset values while a running job completes. No port accepts a
transfer while the logic behind it is in reset. *Interface*, section Resets, gives what each
reset does at the ports and registers, alone and together.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 46 30

   * - mode
     - name
     - clocks
     - settings
   * - functional
     - func
     - core_clk 0.943 ns, cfg_clk 1.886 ns
     - scan_en = 0
   * - scan shift
     - shift
     - core_clk and cfg_clk both 10 ns, in phase
     - scan_en = 1

Scan is full, over eight chains from scan_in[7:0] to scan_out[7:0], with chain lengths within 5%
of each other. Flip-flops are swapped to scan flip-flops after the floorplan and stitched by
location after the first global placement, so the RTL ties scan_out to 0. The final layout has
7,942 scan flip-flops in eight chains of 992 or 993. A chain that passes from one clock
tree to the other does so through a lockup latch (DLLx1), and there are 2 of them. Each chain ends
on an AND with scan_en, so scan_out reads 0 in functional mode. The chains take equal slices of
the flops from west to east and are paired with the scan pins in the same order, so scan_in[i]
need not lead to scan_out[i]. *Integration notes*, section Scan, give the pairs of the final
layout. Repair may rebuffer a scan input with an inverter, so a chain can pass through inverters.

Each unit that idles has one clock gate, the kit's integrated clock gate behind
``attn_clock_gate``, with its test enable on scan_en, and its enable forced during reset and at
the start of a job. The shift-mode port budgets are 4 ns in and out.

RTL freeze
----------

The RTL is frozen, together with the outline of section Floorplan. A later change to the RTL
needs a reason from a report, a review or a failing test, and must fit the frozen outline.

A change to a signed-off release is made as an engineering change order (ECO). The released RTL
and the flow scripts stay as they are, so that make rebuilds the released database exactly. The
RTL and testbench changes are patches in ``eco/NAME``, which make applies to a copy. The layout
change is a script that starts from the released final database, after the Vt recovery, and
leaves every unchanged cell where it is. Each ECO has its own sign-off configuration with the
same limits, a frozen table of what must not change, and its own targets, derived below before
its stage runs.

Release 1.1 error interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 raises irq only for the done event, so a driver that sleeps on irq after a refused
START waits for ever. Release 1.1 is revision 2 of *Interface*, section Revisions. IRQ_ENABLE
gains the ERROR bit, irq also rises while any ERROR bit is set and that enable is 1, and ID[7:0]
reads 2 in place of 1. ID[7:0] is the revision, 1 for release 1.0 and 2 for release 1.1. The
error causes and their timing are unchanged. The ECO is ``eco/irq_error``.

The patch touches ``attn_pkg`` (the ID constant) and ``attn_regs``. Its logic is one new cfg
register, the error enable, whose next state is write data bit 1 under the IRQ_ENABLE write decode
and s_axil_wstrb[0], with a synchronous reset, the irq output, and bits 0 and 1 of the read data register, which see the
new ID and the new enable. No other register's next state changes, and no core logic is touched.
irq stays a function of cfg registers (IRQ_STATUS.DONE, both enables, the six ERROR bits and the
slave's accept register, which holds it low in a cfg reset), so its output budget of 940 ps against 1,886 ps gains an OR of six
bits and an AND-OR, about 40 ps at SS.

The ECO takes the fan-in cones of the changed registers and of irq from the synthesis of the
patched RTL, down to registers and ports, into the final database, and removes the cells that
are left without a load. The synthesis of the patch gives cones of 86 cells, which read 54
register outputs and ports, and the new register. Each cone is taken whole, so the address and
write decode that release 1.0 shares with other bits is copied rather than reused. In release
1.0's final layout 14 cells drive only the cut inputs of read data bits 0 and 1 and irq's port
buffer, and are removed. Every net with a pin on an added or removed cell is routed again: the 86
cone outputs and the new register's output, the 54 leaf nets, the three cut register inputs and
the port buffer's input, the 52 nets of the removed cells, of which most are also leaf nets, and
the new register's clock, scan enable and scan nets. Hold repair can add buffers on the new nets,
each with two nets. Repair changes no cell of release 1.0, so none is resized or moved. These give
the targets below, which the ECO's sign-off holds as goals.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - target
     - basis
   * - cells added
     - at most 120
     - 87 new cells and up to 33 repair buffers
   * - cells removed
     - at most 20
     - the 14 cells left without a load
   * - cells moved
     - 0
     - every cell of release 1.0 is locked
   * - cells resized
     - 0
     - repair touches only added cells
   * - nets rerouted
     - at most 250
     - about 150 nets of the patch and two for each repair buffer

The new register is a scan flip-flop. The cfg_clk flip-flops lie in a few chains only, so it goes
into the shortest chain that has two cfg_clk flip-flops in a row, between the pair nearest to it,
and no lockup latch is added. That chain grows from 993 to 994, and the spread of the eight chains
becomes two flip-flops, 0.2% of the longest. Its clock comes from the nearest leaf buffer of the
ungated cfg_clk tree, which also clocks the register file. The new cells are RVT wherever the
setup margin of the Vt recovery holds.

Release 1.2 leakage recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 lowers the standard-cell leakage of release 1.1 by Vt swaps alone, on release 1.1's
signed-off layout. A cell may change only to a higher-Vt twin of the same footprint and pins
(SLVT to RVT, SLVT to LVT where RVT does not fit, LVT to RVT), so no cell is added, removed or
moved, no wire or via changes, and the scan chains stay as they are. Cells that drive a clock
net keep their masters. Registers are candidates. The RTL is release 1.1's, and the stage is
``eco/leakage``.

The stage times each corner in a session that loads that corner's views alone, so its FF sessions
time the A to Y arc that the FF views of the RVT XOR2 and XNOR2 cells have and their SS views
lack. The bar on those masters (section Vt mix and leakage) therefore does not apply in this stage.
Release 1.0's flow keeps the bar, so that releases 1.0 and 1.1 rebuild exactly.

Each candidate is first tried with each twin, which gives the leakage it saves at TT and the
setup slack it spends at SS on the worst path through its pins. The swaps then go in order of
leakage saved for each ps spent, and a swap stays only if every path through the cell keeps 10
ps of setup at SS. Sessions at SS and FF, in the functional and the shift mode, then take back
every swap near an endpoint that falls below its floor, together with the swapped loads of the
path's nets and the swapped sinks on the clock nets of its registers. The floors are 10 ps of
setup at SS and 13 ps of hold at SS and FF, or release 1.1's slack at an endpoint that had less
in the stage's timing. The rounds repeat until one round takes nothing back.

The first trial of the stage swapped 3,156 cells and brought the standard-cell leakage at TT from
23.14 to 19.69 uW. The targets below, which the configuration of release 1.2 holds as goals,
follow from it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - target
     - basis
   * - standard-cell leakage at TT
     - at most 21.0 uW
     - release 1.1 has 23.14 uW
   * - cells resized
     - at most 3,500
     - the first trial's 3,156 swaps and about 10% for later changes to the order or floors
   * - cells added, removed, moved
     - 0
     - swaps only
   * - nets rerouted
     - 0
     - a twin has the same pins, so every wire stays
   * - hold at FF at sign-off
     - at least 10 ps
     - the block's margin for flat timing at the top

Release 1.3 speed grade
~~~~~~~~~~~~~~~~~~~~~~~

The chip's faster bin runs every engine at 1.2 GHz. Release 1.3 is a second grade of the same
hard macro at core_clk 0.833 ns (1.2005 GHz) and cfg_clk 1.666 ns, built anew from RTL, with
release 1.2's outline, pins, power pins and M7 reservation, so that the chip places either grade
without change. Its level is ``attn_engine_1200mhz`` and its build is ``grade/1200mhz``.
Releases 1.0, 1.1 and 1.2 keep their scripts, settings and outputs.

Function and latency. The grade's RTL is release 1.1's (``rtl/`` with the error interrupt's
patch), and it is revision 2 of *Interface*: register map, ID, the order and values of every
port's transfers, every result and every latency in cycles are release 1.1's. A row takes 523
cycles on the workload at 16 lanes, as in release 1.1, against the goal of 558, which is 435.7 ns
a row at 0.833 ns, 2.295 rows per microsecond, against 493.2 ns and 2.028 rows per microsecond for
release 1.2 at 0.943 ns. CYCLES reads the same count for the same traffic, and it is still
written at the core edge that takes the job's last output beat.

Budgets. The port delays are wire delays across the cluster, so they keep their picoseconds and
the room inside the block shrinks by the whole change of period.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - clock or budget
     - release 1.2
     - release 1.3
   * - core_clk, cfg_clk
     - 0.943 ns, 1.886 ns
     - 0.833 ns, 1.666 ns
   * - scan shift, both clocks
     - 10 ns
     - 10 ns
   * - uncertainty, setup and hold; between the domains
     - 28 and 8 ps; 48 and 28 ps
     - the same
   * - stream input: delay outside, room inside (period - delay - 28)
     - 425 ps, 490 ps
     - 425 ps, 380 ps
   * - stream output: delay outside, room from the launching register
     - 380 ps, 535 ps
     - 380 ps, 425 ps
   * - AXI4-Lite: delay outside each way, room inside (cfg period - 940 - 28)
     - 940 ps, 918 ps
     - 940 ps, 698 ps
   * - assumed macro power, 256x64 and 256x128 (scaled by 1.2 / 1.06)
     - 2.0 and 3.5 mW
     - 2.27 and 3.97 mW

The grade's functional SDC differs from release 1.0's only in the two clock definitions; every
delay, uncertainty and exception is in picoseconds and stays. The shift mode's SDC is release
1.0's.

The end-of-job path. m_axis_tready arrives 425 ps into the cycle at the east pins, pops the
output FIFO, ends the job in the job control, and busy_next then sets the next value of
s_axis_tready, whose register sits at the west pins. The grade keeps this path in one cycle and
takes no RTL change of its own: the placed path report at SS shows it meeting with margin. On the
placed design with ideal clocks it has +43.0 ps (an input buffer and ten gates, 737 ps of
arrival), and on the final routed layout with the clock tree +47.8 ps, where every one of the 124
endpoints that m_axis_tready reaches has at least +36.0 ps (run 14, run 15). Every unit met
0.833 ns on the placed design with at least 21 ps to spare, so no path was held by logic depth,
and a pipeline register, which this section would otherwise describe, was not added. The path
depends on the SLVT and LVT cells that the recovery leaves on it, and each flow run reports it
again (``make grade-unit-slack``).

Timing closure. Synthesis runs at 0.833 ns with LVT, RVT and SLVT cells. Every stage after the
clock tree that repairs or judges timing loads one corner's views alone in each session: the tree
and its repair at SS, hold repair at FF, setup and hold repair at SS, routing with repair on the
global routes at SS, then post-route repair on the extracted layout at FF, at SS, at FF and at SS
again, and the Vt recovery of release 1.2, one corner and mode a session. The FF sessions
therefore time the arcs that the FF views of the RVT XOR2, XNOR2 and HAxp5 cells have and their
SS views lack, and these cells are allowed from synthesis on. Input-port hold at FF is timed
against the FF clock arrivals, as sign-off times it. The aims are:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - aim
     - basis
   * - hold of 10 ps after the tree and on the global routes
     - release 1.0's, the block's margin at FF
   * - hold of 15 ps at FF and SS after routing
     - 13 ps, release 1.0's post-route aim, and 2 ps because the register that the constraints
       pick at the mean clock arrival, from which port paths count, moves by about 1 ps under
       the recovery's swaps (run 16, trial A)
   * - setup of 15 ps at SS after routing
     - the recovery's 10 ps and 5 ps for the paths it slows. The FF session's hold buffers took
       about 30 ps of setup from the softmax row sum, which an FF session cannot see (run 15)
   * - recovery: setup at least 10 ps at SS, hold at least 13 ps at SS and FF, in the stage's
       own timing
     - release 1.0's margins, so that sign-off keeps 10 ps of hold at FF

A second pair of post-route sessions is needed because the SS session's sizing took hold at FF
at one SRAM input down to 7.2 ps, which only an FF session sees (run 15, trial 3).

Vt mix. The recovery swaps cells to their higher-Vt twins in order of leakage saved at TT for
each ps of setup spent at SS, and must end with at most 35% SLVT and at least 30% RVT cells. In
run 16 the grade went from 5.06% SLVT and 80.83% RVT after timing closure to 1.94% SLVT and
89.16% RVT, and its standard-cell leakage at TT from 36.19 to 18.88 uW, against release 1.2's
19.69 uW. An SLVT cell leaks about 2.4 nW at TT as a NAND2 and 11.3 nW as a flip-flop, against
about 0.11 nW for an RVT cell.

Floorplan. The outline, the macro placement, the logic band, the pins, the power grid with its
M8 and M9 pins and the M7 stripes are all release 1.2's. Every signal pin is placed from a list
written from release 1.2's final DEF, since the pin placer put the grade's pins elsewhere, and the
grade's abstract LEF is byte for byte release 1.2's. Placement met the period at every unit and
global routing ended without overflow on release 1.2's floorplan, so neither the macros nor the
grid below M7 changed. Utilization is 54% at the floorplan and 58.41% at the end. The eight scan
chains hold 992 and 993 flip-flops, a spread of 0.10% against the 5% allowed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - target
     - basis
   * - sign-off setup at SS, hold at SS and FF
     - not negative; hold at FF at least 10 ps
     - the block's margins, as for every release
   * - Vt mix
     - SLVT at most 35%, RVT at least 30%
     - the specification's limits
   * - standard-cell leakage at TT
     - reported beside release 1.2's
     - Vt report of the grade's views
   * - cycles a row at 16 lanes
     - at most 558
     - the throughput goal; 523 measured
   * - abstract LEF: outline, pins, power pins, M7
     - release 1.2's
     - ``make grade-compare-lef``
   * - static IR drop at TT on the workload
     - at most 3%
     - the specification's limit, with the assumed macro power of 1.2 GHz

Release 1.4 spare cells and metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every release so far has changed the base layers, because the layouts hold no spare logic. A fix
found after the base layers of a tape-out are made must change metal only. Release 1.4 is the
engine that the next tape-out takes. It is the 1.2 GHz grade of release 1.3, rebuilt from RTL with
spare cells and a metal-programmable revision, so that a later fix needs only M1 to M7 and the vias
between them. Its level is ``attn_engine_spares``, signed off against release 1.3's limits, and its
build is ``grade/spares``. Releases 1.0 to 1.3 keep their scripts, settings and outputs.

Function. The RTL is release 1.3's (``rtl/`` with the error interrupt's patch) with a patch of
release 1.4's own, which adds the module ``attn_metal_revision`` and reads ID[7:0] from it. The
function, the ports, the register map and every latency in cycles are release 1.3's, so CYCLES
reads the same count for the same traffic, ID reads 0x41544E02, and the locked testbench runs
unchanged. The outline, pins, power grid and M7 stripes are release 1.3's as well, and ``make
spares-compare-lef`` compares the abstract LEF with release 1.3's.

Revision field. ``attn_metal_revision`` instantiates one TIEHIx1 and one TIELOx1 cell for each bit
of ID[7:0] and connects the bit to the cell of its pair that gives revision 2, which is the TIEHI
for bit 1 and the TIELO for every other bit. The read multiplexer therefore sees eight tie signals
and not constants, and a later revision moves a bit's connection to the other cell of its pair in
metal alone. The sixteen tie cells are don't-touch from synthesis on, so that no stage merges,
removes, resizes or swaps them. In the layout the flag is set by the spare cell stage, and the
floorplan stages before it change no cell but the flip-flops that become scan flip-flops. The unloaded cell of each pair has no net that would pull it to its
neighbour, so a layout step before placement, the spare cell stage, fixes the eight pairs side by
side in one row. The row lies about 4 um above the core's south edge, centred on the AXI4-Lite read
address and read data pins, which is beside the register block's read port, and placement then
pulls the read multiplexer to the pairs.

The revision check (``make spares-check-revision``) reads the final layout. It requires each tie
cell to be fixed, don't-touch and of its master, the two cells of a pair to stand in one row at
most 0.2 um apart, every load of a pair to lie within 15 um of it, and the eight pairs to lie
within 15 um of each other. It reads each bit as 1 where only the TIEHI has loads and as 0 where
only the TIELO has, fails where both or neither have, and compares the value with the expected
revision, 2 for release 1.4.

Spare cells. The layout holds 66 clusters of 14 cells, 924 spares in all. They are about 1.9% of
the 47,600 cells of the final layout and take about 118 um2. Every cluster has the mix below, and
each cell is named ``spare_NN_ROLE``, with NN the cluster's number from 00 to 65.

.. list-table::
   :header-rows: 1
   :widths: 24 30 14 32

   * - role
     - master
     - Vt
     - inputs
   * - flop_0, flop_1
     - SDFHx1, scan flip-flop
     - RVT
     - D tied low, SI, SE and CLK on the scan chain and clock tree
   * - inv_0
     - INVx1
     - RVT
     - tied low
   * - inv_lvt
     - INVx1
     - LVT
     - tied low
   * - buf
     - BUFx2
     - RVT
     - tied low
   * - nand2_0
     - NAND2x1
     - RVT
     - tied low
   * - nand2_lvt
     - NAND2x1
     - LVT
     - tied low
   * - nor2_0, nor2_1
     - NOR2x1
     - RVT
     - tied low
   * - aoi22
     - AOI22x1
     - RVT
     - tied low
   * - oai22
     - OAI22x1
     - RVT
     - tied low
   * - xor2
     - XOR2x1
     - RVT
     - tied low
   * - tiehi
     - TIEHIx1
     - RVT
     - none, output unloaded
   * - tielo
     - TIELOx1
     - RVT
     - none, output holds the cluster's tied inputs

The cells are RVT at the smallest drive, BUFx2 being the kit's smallest buffer. The two LVT cells
are there for a fix on a core_clk path, since a change of Vt is not metal-only.

Placement of the clusters. The spare cell stage runs after the scan swap and before global
placement. It finds the rows and the macro columns in the floorplan and places the clusters. The
logic band below the macros takes a grid of 12 columns by 3 rows, about 17.2 by 14.5 um apart. Each
of the five gaps between macro columns, which are the three pin channels and the two gaps between
the groups, takes one column of six clusters 14 um apart. A cluster is two rows of seven cells,
each row starting with a flip-flop, with two free sites between neighbouring cells for the router's
pin access. The step stops unless the grid gives exactly 66 clusters. With this grid the centre of
every logic cell lies within 17 um, Manhattan, of the outline of a cluster.

Ties. In each cluster every spare input is held low by the cluster's TIELO, except the scan input,
scan enable and clock of a spare flip-flop, so the flip-flops' D inputs are tied low as well. The
TIELO drives 23 inputs. Spare outputs are left open, and the TIEHI stays unloaded for a later
change that needs a constant 1. The cluster's tie net is don't-touch like its cells.

Spare flip-flops. The 132 spare flip-flops are scan flip-flops on the eight chains, with their scan
enable on scan_en, so that a change that takes one keeps full scan and needs no clock wiring. Their
QN outputs drive only the chain. The chains are stitched by location after global placement, and at
that point each spare flip-flop takes the clock of most of its nine nearest registers, so that the
clock tree gives it the leaf that serves its region. Two of the 132 are on cfg_clk, over the
register block, and the rest on core_clk. A chain never starts on a spare flip-flop, because a
don't-touch cell at the head of a chain would keep the scan input's port buffer from being placed.
Lockup latches follow the rule of section Modes and scan. The spares add about 16 flip-flops to
each chain, within the 5% balance.

Don't-touch. Every spare and every revision tie cell is fixed and don't-touch from its insertion
on. No repair, buffering, resizing, Vt swap or removal touches it, and the cluster check compares
every master. The database refuses any connection to a don't-touch cell, so the flag is lifted at
two steps of the flow and set again at once. The scan stitch lifts it while it connects a spare
flip-flop's SI and QN and, where the vote gives cfg_clk, its clock, and the tree builder lifts it
while it moves a spare flip-flop's clock pin to a leaf.

The cluster check (``make spares-check-spares``) reads the final layout and fails where a cluster
is missing or incomplete, a cluster beyond the 66 is found, a spare has another master or is not
fixed and don't-touch, a spare input is not on its cluster's tie net (a spare flip-flop's SI, SE
and CLK excepted), or a logic cell lies more than 17 um from every cluster. Fill, decap and tap
cells are not logic cells. The check skips the inputs of every spare named in the committed list of
used spares, ``grade/spares/spares_used.txt``, which is empty in release 1.4.

Metal-only changes. A later fix that keeps the base layers may use the spare cells and the tie
cells only. It is a script on a copy of the final database, which moves pins from one net to
another and lifts the don't-touch flag of a cell only for the pin that it moves. It destroys the
old wires of every net that it touched, because a disconnected pin keeps its wire in the database,
and then routes those nets again within M1 to M7, with the M7 stripes as obstructions. No cell is
added, removed, moved or resized, and the fill stays in place. Every spare that the change takes
into the logic is added to the list of used spares, so that the cluster check no longer expects its
inputs tied. A change of revision moves every load of a bit from one cell of its pair to the other.
Each change has a sign-off configuration of its own, whose RTL is release 1.4's with the new
revision and any logic change. It holds the frozen check on release 1.4's base layers, pins and
outline, the goals in the table below, the equivalence of the changed netlist with that RTL, and
routing, LVS and DRC. The revision check is run at the new revision.

The mechanism is tried by a metal-only trial on a copy of release 1.4's final database, which is
recorded and not released. It sets revision 3 by moving the loads of bit 0 from its TIELO to its
TIEHI. It also puts inv_0 and inv_lvt of the cluster nearest the revision pairs in series between a
cfg_clk register and one of its loads, the load nearest the inverters of those with at least 300 ps
of setup slack at SS, so that both kinds of change are tried. Its RTL is release 1.4's with revision 3. The same script run
with no change must fail the equivalence and the goal of rerouted nets in its sign-off, and the
revision check.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - target
     - basis
   * - spare clusters
     - 66 of 14 cells
     - the grid on release 1.3's floorplan
   * - distance from a logic cell to a cluster
     - at most 17 um, Manhattan
     - the 17 um pitch of the grid
   * - sign-off setup at SS, hold at SS and FF
     - not negative; hold at FF at least 10 ps
     - the block's margins, at release 1.3's clocks
   * - Vt mix
     - SLVT at most 35%, RVT at least 30%
     - the specification's limits, spares counted
   * - metal-only change: cells added, removed, moved, resized
     - 0 each
     - spare and tie cells are already placed
   * - metal-only change: nets rerouted
     - at least 2
     - a change of one revision bit reroutes the nets of both cells of its pair

Costs. The spares are estimated to leak about 0.19 uW at TT, about 2.9 nW a cluster, of which
almost half is in the two LVT cells. The clock of each spare flip-flop is estimated at about 1 uW
at 1.2 GHz in its clock pin and internal load, about 0.13 mW an engine before the leaf buffers. The
spares take about 0.45% of the core's area. The Vt report of release 1.4's views gives the spares'
leakage and the spare flip-flops' internal power, with release 1.3's figures for comparison, and
*Integration notes* give the measured figures. The grade's timing must be met again at 0.833 ns
with the spares in place.

Release 1.5 error status, a metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The irq output has had two sources since revision 2, but IRQ_STATUS showed only DONE, so a handler
that read IRQ_STATUS after an error interrupt found no cause there. Revision 3 adds IRQ_STATUS[1]
ERROR, which reads 1 while any bit of ERROR is set, whatever IRQ_ENABLE holds. It is read-only and
clears only when ERROR is cleared. irq keeps its value, which is now (IRQ_STATUS.DONE AND
IRQ_ENABLE.DONE) OR (IRQ_STATUS.ERROR AND IRQ_ENABLE.ERROR). A read of IRQ_STATUS returns ERROR's
state at the edge that accepts the address, as a read of ERROR does. ID reads 0x41544E03. Every
other register, port transfer, latency and CYCLES is release 1.4's. *Interface*, section
Revisions, gives the register and what a revision 1 or 2 driver sees.

Release 1.5 is this change made as a metal-only ECO on release 1.4's signed-off final layout, the
first real use of its spare cells. Its level is ``attn_engine_error_status``, signed off against
the grade's limits with a [frozen] table on release 1.4's base layers, pins and outline, and its
files are in ``eco/error_status``. Release 1.4's RTL, scripts and settings are unchanged, so make
rebuilds its database byte for byte, and releases 1.0 to 1.4 rebuild byte for byte.

RTL and testbench. The RTL patch, applied to a copy after release 1.1's and release 1.4's patches,
reads IRQ_STATUS as ``{30'd0, |errors, irq_done}`` and connects revision bit 0 to its TIEHI. The
testbench patch, applied to a copy of the testbench after release 1.1's patch, expects ID
0x41544E03, compares IRQ_STATUS[1] on every read of IRQ_STATUS in every run, and adds the
irq_status run. That run first runs release 1.1's error interrupt sequence, since sign-off takes
at most twelve runs, and then checks the bit against every ERROR cause, ERROR's clear and its
byte strobes, writes to IRQ_STATUS, IRQ_ENABLE.ERROR set and clear, a cfg reset and a core reset
alone, reads one cfg cycle before, at and after the edge at which an error sets or the last bit
clears, and a read response held with rready low while a read of IRQ_STATUS waits with an ERROR
bit set. The workload run is unchanged and measures 523 cycles a row.

Netlist change. ``eco/error_status/eco_stage.tcl`` works on a copy of release 1.4's final
database. It finds the read data register of bit 1 by its RTL name and the cell on its D pin, and
sorts that cell's inputs by the registers and ports in their fan-in. The input whose fan-in reaches
the address ports carries the read multiplexer, and the other inputs of its product term carry the
condition on which the register loads, an address accepted out of reset, because synthesis folds
the register's enable and synchronous reset into its D logic. The change is made at the D pin::

    D = D_present OR (load AND araddr == 0x01C AND (ERROR[0] OR ... OR ERROR[5]))

A read held for its response therefore keeps its data, and a cfg reset still clears the register.
Each address bit is taken at the output of its port's input buffer, the ERROR bits at their
registers' QN, and the load condition from the two nets that the register already uses. No inner
decode or OR is tapped. The stage prints the equation with the nets it found.

The term takes 23 gates (10 of the NAND kind, 10 NOR2 and 3 INV): five stages from the address
buffers, and NAND2(NOT D_present, NOT term) for the OR at D. Each gate takes the nearest free spare
of its kind, most critical first, by distance from the register, and an AOI22 serves as a NAND2
with its B term held low by the cluster's TIELO. No OAI22, XOR2 or BUF is used, no spare input
needs a constant 1, and the LVT NAND2 and inverter of every cluster stay free for a core_clk fix.

.. list-table:: Spares used by release 1.5
   :header-rows: 1
   :widths: 12 18 70

   * - cluster
     - distance
     - cells used
   * - 03
     - 6.5 um
     - nand2_0, aoi22, nor2_0, nor2_1, inv_0
   * - 04
     - 19.9 um
     - nand2_0, aoi22, nor2_0, nor2_1, inv_0
   * - 15
     - 21.1 um
     - nand2_0, aoi22, nor2_0, nor2_1, inv_0
   * - 02
     - 23.7 um
     - nand2_0, aoi22, nor2_0, nor2_1
   * - 16
     - 34.5 um
     - nand2_0, aoi22, nor2_0, nor2_1

The plan named four clusters. A fifth is needed because each cluster offers two RVT gates of the
NAND kind and two NOR2 once the OAI22 is left out. ``eco/error_status/spares_used.txt`` lists the
23 spares, the ECO stage writes the same list, and ``make status-used`` fails where the two differ.
The cluster check reads the list. Revision bit 0's load moves from its TIELO to its TIEHI. The
stage lifts the don't-touch flag of a cell or net for each pin it moves and sets it again. It
destroys the old wires of the 51 nets it touched and routes them again on M2 to M7 with the M7
stripes as obstructions. No cell is added, removed, moved, resized or swapped, so the Vt mix and
the cell count are release 1.4's. ``ECO_CHANGES=0`` (``STATUS_ECO=eco_unchanged``) runs the same
script with the change switched off, and sign-off must fail that layout.

Timing. The new logic lies on cfg_clk paths only. The stage's timing sessions, one corner and one
mode each on the extracted layout, report setup and hold through every touched net (run 26).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - func mode, extracted
     - release 1.4
     - release 1.5
   * - s_axil_araddr to s_axil_rdata[1], setup at SS
     - +173.1 ps
     - +90.3 ps
   * - the new term, slowest input (the load condition), setup at SS
     -
     - +216.1 ps
   * - irq, setup at SS
     - +336.6 ps
     - +285.1 ps
   * - worst hold through the touched nets, FF
     -
     - +37.96 ps

The old read path loses 82.8 ps to the INV and NAND2 at D. The new term is faster than the plan's
estimate of about 400 ps, since it has five stages and its nearest spares lie 6.5 um from the
register. irq slows because the ERROR registers' QN nets carry the new loads.

Spare budget. After release 1.5, 61 clusters are untouched. In clusters 02, 03, 04, 15 and 16 the
flip-flops, the LVT cells, the OAI22, the XOR2 and the BUFx2 remain, and the INVx1 in 02 and 16.
Of the 792 logic spares 769 remain, all 132 LVT cells and all 132 flip-flops among them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - target
     - basis
   * - cells added, removed, moved, resized
     - 0 each
     - a metal-only change
   * - nets rerouted
     - at least 51
     - the nets that the ECO stage touches
   * - sign-off setup at SS, hold at SS and FF
     - not negative; hold at FF at least 10 ps
     - the block's margins, at release 1.4's clocks
   * - throughput
     - 523 cycles a row expected, at most 558
     - unchanged from release 1.4
   * - LEF outline, pins and M7 obstructions
     - release 1.4's
     - the base layers and pins are frozen

Release 1.6 tall outline
~~~~~~~~~~~~~~~~~~~~~~~~

A chip that places its engines in columns has slots one unit wide by 1.6 tall. Release 1.6 is the
engine for such a slot. It is release 1.5's engine, revision 3 at the 1.2 GHz grade with release
1.4's spare cells and metal revision, laid out anew in release 1.4's outline turned a quarter,
133.11 um wide by 210.384 um tall. Its level is ``attn_engine_tall``, signed off against limits of
its own, which hold the grade's clocks, port budgets, macro powers, cell ceiling, IR drop, layers
and throughput together with the tall outline. Its files are in ``derivative/tall`` and its build
is ``build/derivative/tall``. The top module stays ``attn_engine``, since a chip takes one outline
or the other. Releases 1.0 to 1.5 keep their RTL, scripts, settings and outputs, and rebuild byte
for byte.

Function. The RTL is ``rtl/`` with the patches of releases 1.1, 1.4 and 1.5 applied to a copy in
that order, and the testbench is the locked one with the patches of releases 1.1 and 1.5. Both are
byte for byte release 1.5's patched files, which ``make tall-same-as-status`` compares. ID reads
0x41544E03 with revision bit 0 on its TIEHI, and every register, port transfer, latency and CYCLES
is release 1.5's, so a row of the workload takes 523 cycles at 16 lanes. The clocks and port
budgets are those of section Release 1.3 speed grade. A patch of the derivative's own is allowed
only where a placed path shows that its logic cannot meet the period in this floorplan, and it may
then add pipeline registers only, with the latency stated here. The derivative has no such patch,
since every path of the final layout meets 0.833 ns in sign-off (run 32).

Outline. The die is 133.11 by 210.384 um (28,004.2 um2), release 1.4's die turned a quarter, so
the area is release 1.4's. The core keeps the margin of 2.16 um on every side. Its width of
128.79 um is 2,385 sites of 0.054 um, and the 206.064 um between the south and north margins holds
763 whole rows of 0.27 um, so the core is 128.79 by 206.01 um (26,532 um2) and 54 nm of the
height stays above the top row. The eight macros cover 8,427 um2 as before, which leaves
18,105 um2 for the standard cells, 7 um2 less than in release 1.4 because the height holds whole
rows. The first synthesis of release 1.6 counts 42,849 cells, 7,943 of them registers, in
5,974 um2 (run 30), so the synthesized cells and the macros fill 54.28% of the core at the
floorplan. Utilization is 58% after placement and 59.05% on the final layout of 48,396 cells,
against 58.81% and 47,599 cells in release 1.4 (runs 30 and 32).

Macros. Each macro is 16.72 um wide, a 256x128 84 um tall and a 256x64 42 um. A group of two
macros facing a pin channel of 22 um is 2 * 16.72 + 22 = 55.44 um wide, so the 128.79 um core takes
two groups side by side and not three. The K group takes the north-west corner and the V group the
north-east corner, which leaves 128.79 - 2 * 55.44 = 17.91 um between them. The score banks form
the third group, centred on the core's vertical centre line at x = 66.555 um. Its upper pair is
flipped, so that the address and enable pins of all four banks meet in the middle of the channel
beside the arbiter, and the lower banks stand 72 nm below the upper ones, as in release 1.4, so the
group is 84.072 um tall. Its bottom is set 23.0 um above the core's south edge
(``BANK_GROUP_SOUTH``) and lands 22.99 um above it, because the macro stage moves each macro down
until its M4 pins sit on M4 tracks. The same step leaves the tops of the north row 42 nm below the
core's top edge. The data flow still runs west to east and folds around the bank group.

.. list-table::
   :header-rows: 1
   :widths: 10 16 17 9 12 36

   * - wrapper
     - macro
     - lower-left corner (um)
     - orientation
     - core edges touched
     - its channel holds
   * - k_ram0
     - fakeram_256x128
     - 2.160, 124.128
     - MY
     - west, north
     - K channel (x 18.88 to 40.88 um), with the K read registers and the tile write registers
   * - k_ram1
     - fakeram_256x128
     - 40.880, 124.128
     - R0
     - north
     - K channel
   * - v_ram0
     - fakeram_256x128
     - 75.510, 124.128
     - MY
     - north
     - V channel (x 92.23 to 114.23 um), with the V read registers and the tile write registers
   * - v_ram1
     - fakeram_256x128
     - 114.230, 124.128
     - R0
     - east, north
     - V channel
   * - s_bank0
     - fakeram_256x64
     - 38.835, 67.224
     - R180
     - none
     - bank channel (x 55.555 to 77.555 um), with the bank arbiter, the slot table, the bank read
       registers and the requesters' registers
   * - s_bank1
     - fakeram_256x64
     - 38.835, 25.152
     - MY
     - none
     - bank channel
   * - s_bank2
     - fakeram_256x64
     - 77.555, 67.224
     - MX
     - none
     - bank channel
   * - s_bank3
     - fakeram_256x64
     - 77.555, 25.152
     - R0
     - none
     - bank channel

Logic areas. Across the width the lower part of the core is a west strip of 36.675 um, the bank
group of 55.44 um and an east strip of 36.675 um, and the north row is the K group, the gap of
17.91 um and the V group. Up the height it is a south band of 22.99 um, the bank group of
84.07 um, a horizontal channel of 14.90 um and the north row of 84 um, which with the 42 nm above
the row make the 206.01 um of the core. The strips reach from the south band up to the K and V
groups. The units of the first synthesis fill the areas as below, each area counted inside the
1.08 um halo that rows keep around every macro. The K and V channels hold the read registers, whose
area the synthesis counts with the arrays.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - area
     - units
     - cell area of run 30, of the area's room
   * - west strip
     - stream input, query buffer, score array, score scaler and writer
     - 2,243 of 3,523 um2 (64%)
   * - east strip
     - value array, output stage, output FIFO
     - 2,147 of 3,523 um2 (61%)
   * - south band
     - softmax, reciprocal, row sequencer, registers and job control, the revision pairs
     - 1,119 of 2,822 um2 (40%)
   * - bank channel
     - slot table, bank arbiter
     - 464 of 1,668 um2 (28%)
   * - K and V channels
     - K and V read registers, counted with the arrays
     - about 0 of 1,667 um2 each

The table counts each unit in the area that the plan gives it. Placement puts the stream input's
registers near the tile RAMs instead, as the paths that change length below show.

Placement leaves every unit free but the register block. The register block (``u_regs``, 109
registers and the 16 revision tie cells, 125 cells in all) is held in a placement region of 12 by
8 um centred on the revision pairs, from x = 50.592 to 62.592 um and y = 2.160 to 10.160 um
(``PLACEMENT_REGIONS``). Left free, placement pulls the register block's registers into the west
strip beside the job control, about 110 um from their pins, the ID read gates follow them, and the
revision check fails, since it requires every load of a pair within 15 um of the pair. A region
12 um tall still leaves a read gate 16.6 um away, and the registers gather at the west side of any
box, towards the job control, so the box is low rather than wide (run 31). The job control stays free,
because a region for it beside the register block made both the setup slack at placement and the
read gates' distance worse (run 31).

This floorplan met the period at placement, with +28.83 ps of setup and +20.54 ps of hold at SS on
ideal clocks before the register block had its region, and +19.4 ps of setup with it (runs 30 and
31). On the final layout global routing first leaves 441 tracks over on 319 gcell edges and ends
without overflow. Its tightest area, at (76.4, 205.2) um over v_ram0, asks 108% of what detailed
routing can fill, on 0.1% of the die, and detailed routing ends with no violation (run 31). The
plan's alternative, the bank group beside the K group in the north row with the V group below it,
was therefore not needed, and the derivative's macro stage places only this floorplan.

Pins. The edges keep their roles: the input stream on the west, the output stream on the east, and
AXI4-Lite, irq, scan, clocks and resets on the south, which is now the short edge. Every group keeps
release 1.4's order along its edge, and its pins stand two tracks apart, 0.096 um, on M4 on the
side edges and on M5 on the south edge. Each stream takes the south end of its side edge with its
handshake pins lowest, so that the end-of-job path from m_axis_tready to the s_axis_tready register
stays as short as the floorplan allows. The floorplan check holds each group inside the region that
the last column gives, from the level's settings. The power pins are the M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 7 19 25 19

   * - group
     - pins
     - edge
     - layer
     - placed span (um)
     - order
     - region checked (um)
   * - input stream
     - 133
     - west
     - M4
     - y 2.508 to 15.180
     - TREADY, TVALID, TUSER and TLAST lowest, then TDATA, each in release 1.4's order
     - y 2.16 to 17.0
   * - output stream
     - 67
     - east
     - M4
     - y 2.508 to 8.844
     - TLAST, TREADY and TVALID lowest, then TDATA, each in release 1.4's order
     - y 2.16 to 12.0
   * - clocks and resets
     - 4
     - south
     - M5
     - x 66.444 to 66.732
     - release 1.4's, centred on the core's centre line
     - x 60.0 to 73.0
   * - AXI4-Lite and irq
     - 107
     - south
     - M5
     - x 53.148 to 63.324
     - release 1.4's, ending 3 um west of the clocks
     - x 2.16 to 66.0
   * - scan
     - 17
     - south
     - M5
     - x 69.756 to 71.292
     - release 1.4's, starting 3 um east of the clocks
     - x 67.0 to 130.95

The streams take 12.7 and 6.3 um of their edges. The 128 south pins take 12.0 um, and 18.1 um of
the 128.79 um edge with the gaps between the groups.

Port buffers. At the end of placement a step of the derivative's own
(``derivative/tall/port_cells.tcl``, which the flow runs as its placement hook) moves every buffer
or inverter that stands alone on a port's net beside its pin and fixes it there, 307 port buffers
with the farthest 9.74 um from its pin. It also places a BUFx12f beside each clock pin, from which
the clock tree is built. Both keep the timing models true to the block. The streams' registers lie
far from their pins in this floorplan, so without the step the repair after the clock tree moves the
stream input buffers 20 to 45 um in from their pins, and the buffers of the constant and scan
outputs stay about 120 um from their pins after global placement, which places without the pins. The
Liberty views then show up to 10.5 fF at a stream input, and the model check fails by 2.3 to 2.9 ps
with the chip's drivers in the constraints. Without the clock port buffers the tree's root stands at
the middle of its sinks, 85 um up the die from the core_clk pin, and the models read every core_clk
port 2.5 ps optimistic (run 31). With the step each port's buffer stands beside its pin. The largest
pin capacitance is 2.46 fF (core_clk) and the models agree with the block within 0.2 ps at SS, TT
and FF (run 32).

M7 stripes. M7 is vertical, so the chip's cluster buses run north to south over the block. Exactly
one third of M7, within half a point, belongs to the chip. The floorplan divides the die's width of
133.11 um into six pitches of 22.185 um and centres one stripe 7.395 um wide in each, so the six
stripes take 44.37 um, one third of the width, and lie symmetrically about the centre line. Inside
the block the stripes are routing obstructions on M7, and the block's own M7 wires and power vias
stay out of them. The abstract LEF obstructs M7 everywhere outside the stripes and leaves the
stripes open, as section M7 reservation gives. *Integration notes* give each stripe's x position.
The block's routing uses 10.38% of the M7 tracks, against 6.41% in release 1.4, since M7 now runs
along the block's long side (run 31).

Power grid. The grid keeps release 1.4's layers, widths and pitches over the new core, with the M8
and M9 straps over the new width. Static IR drop must stay at most 3% on each rail, at the
workload's power at TT with the assumed macro powers of 1.2 GHz. On the final layout the workload
draws 72.73 mW at TT and the drop is 0.58% on VDD (4.08 mV) and 0.53% on VSS, worst at (57.2,
66.7) um beside s_bank1's clock buffer, against 72.09 mW and 0.48% in release 1.5 (run 32). Both
rest on the SRAMs' typical-only views and assumed powers and are estimates.

Spare cells. Release 1.4's spare stage takes one band below the lowest macro and a column in each
gap between macro columns. On this floorplan that gives 43 clusters and leaves cells in the outer
halves of both strips about 33 um from a cluster. The derivative's spare stage therefore finds its
own areas from the macros' boxes, each inside the macros' halo, and gives each area the fewest
columns and rows of clusters whose half-pitches add to at most 17 um. Every point of an area then
lies within 17 um, Manhattan, of a cluster's centre. The clusters have release 1.4's fourteen cells,
names and ties.

.. list-table::
   :header-rows: 1
   :widths: 30 30 14 10 16

   * - area
     - lower-left and upper-right corners (um)
     - columns by rows
     - clusters
     - reach (um)
   * - south band
     - 2.160, 2.160, 130.950, 24.072
     - 11 by 1
     - 11
     - 16.81
   * - west strip
     - 2.160, 24.072, 37.755, 123.048
     - 2 by 7
     - 14
     - 15.97
   * - east strip
     - 95.355, 24.072, 130.950, 123.048
     - 2 by 7
     - 14
     - 15.97
   * - horizontal channel
     - 37.755, 110.304, 95.355, 123.048
     - 3 by 1
     - 3
     - 15.97
   * - bank channel
     - 56.635, 25.152, 76.475, 109.224
     - 1 by 6
     - 6
     - 16.93
   * - K channel
     - 19.960, 124.128, 39.800, 208.170
     - 1 by 6
     - 6
     - 16.92
   * - gap between the K and V groups
     - 58.680, 124.128, 74.430, 208.170
     - 1 by 5
     - 5
     - 16.28
   * - V channel
     - 93.310, 124.128, 113.150, 208.170
     - 1 by 6
     - 6
     - 16.92

The areas give 65 clusters and 910 spares, with a worst reach of 16.93 um, where the plan estimated
about 66 clusters. The count is a setting of the derivative (``SPARE_CLUSTER_COUNT`` 65), so the
spare stage stops and the cluster check fails unless exactly 65 clusters are found, and the check
holds every logic cell to 17 um. On the final layout the farthest logic cell lies 14.42 um from a
cluster (run 32). The eight revision pairs stand side by side in one row from (54.486, 5.940) um,
beside the AXI4-Lite read port pins and inside the register block's region, and the list of used
spares, ``derivative/tall/spares_used.txt``, is empty. The eight scan chains are stitched by
placement and hold 1,009 or 1,010 flip-flops each, a spread of 0.10%, with two lockup latches
(run 32).

Paths that change length. The K and V read registers stay in their channels, and the other paths
below grow or shrink with the new floorplan. The bank group's macros block M1 to M4, so the
writer's words from the west and the probability broadcast to the east cross a bank column on M5
and M6 or pass around its ends. These paths were not measured one by one. Every one of them meets
timing in sign-off at SS, TT and FF (run 32).

.. list-table::
   :header-rows: 1
   :widths: 22 22 26 30

   * - path
     - release 1.4
     - release 1.6, plan
     - release 1.6, final layout (run 32)
   * - end-of-job path (design review G1), m_axis_tready through the output FIFO and the job
       control to the s_axis_tready register, with 833 - 425 - 28 = 380 ps less setup and 5%
       derate
     - 182.8 um and +10.35 ps at SS in the flow's extraction
     - about 150 um with both streams at the south ends, against about 340 um with the pins at
       the north ends of their regions
     - 221.7 um over 20 pins, +28.29 ps at SS in the flow's extraction. In sign-off it is the
       worst setup path at TT (+119.4 ps) and at FF (+171.3 ps)
   * - stream inputs, from the pin's buffer to the input register
     - short, the pins below the K group near the input register
     - short, the input register at the south end of the west edge
     - about 170 um. In sign-off the worst setup path at SS is such an input, s_axis_tdata[28] to
       u_stream_in.beat_data[28] (+14.2 ps)
   * - K and V words from the channel read registers to the far lanes
     - about 50 um
     - up to about 100 um
     - not measured
   * - tile writes from the input register to the macros' pins
     - 180 to 290 um to the V macros
     - 120 to 225 um to the K macros, 190 to 300 um to the V macros, where the macros' input setup
       and hold bind
     - not measured
   * - clock tree from the core_clk pin to the macros' clock pins, Manhattan
     - K and V 189.1 to 222.5 um, banks 93.8 to 105.9 um
     - K and V 234 to 256 um
     - K and V 233.2 to 255.4 um, banks 77.7 to 78.6 um

The end-of-job path and the stream inputs are longer than planned because placement puts the
stream input's registers, the s_axis_tready register among them, near the tile RAMs that the input
register's 128 bits write, at (51.4, 181.0) um on average, and not at the west pins. The
s_axis_tready register stands at (43.7, 118.7) um, just below k_ram1. From the east pin the
end-of-job path runs west along the south band to the job control at about (53, 15) um and then
north up the west strip to the register. ``make tall-g1-path`` reports it pin by pin with its
length and slack on the final layouts of releases 1.6 and 1.4.

Clock trees. The clock pins stay at the south centre, and each drives the BUFx12f beside it, from
which its tree is built. ``make tall-clock-report`` measures the late arrival under the
constraints' derates, from the clock port and with the constraints' driver on it, at every
register, macro and port register of both trees on the final layout, one corner a session, beside
release 1.4's (run 32).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - clock arrival (ps), spread in brackets
     - release 1.4, SS
     - release 1.6, SS
     - release 1.4, FF
     - release 1.6, FF
   * - core_clk, registers
     - 249.7 to 301.2 (51.5)
     - 248.4 to 286.8 (38.5)
     - 131.0 to 150.5 (19.5)
     - 141.8 to 158.2 (16.5)
   * - core_clk, macros
     - 272.7 to 302.3 (29.6)
     - 281.0 to 309.5 (28.5)
     - 145.3 to 152.3 (7.0)
     - 159.5 to 170.5 (11.1)
   * - core_clk, port registers
     - 250.9 to 275.9 (25.0)
     - 253.4 to 279.1 (25.7)
     - 131.7 to 148.2 (16.5)
     - 145.3 to 155.5 (10.1)
   * - core_clk, largest slew
     - 136.7
     - 80.6
     - 65.8
     - 57.4
   * - cfg_clk, registers
     - 89.5 to 94.3 (4.7)
     - 79.0 to 86.0 (7.0)
     - 47.0 to 50.4 (3.4)
     - 43.9 to 48.2 (4.3)
   * - cfg_clk, port registers
     - 92.7 to 94.3
     - 83.5 to 86.0
     -
     - 44.9 to 48.2

The earliest macro at both corners is k_ram1 and the latest s_bank1. The SDC sets no slew limit on
clock paths, so clock slew is reported as a figure only.

Timing closure. The derivative runs the grade's flow, one corner's views a session, with the aims
of section Release 1.3 speed grade except those below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - setting
     - reason
   * - setup of 30 ps at SS after routing (``ECO_SETUP_MARGIN``), and the Vt recovery keeping
       25 ps on every path that it slows (``VT_RECOVERY_SETUP_MARGIN``), against the grade's 15
       and 10 ps
     - Sign-off's extraction reads the long wires from the stream pins to the input register
       about 9% heavier than the flow's. With an INVx1 11 ps slower in sign-off's timing and the
       input delay's reference register 6.8 ps later, sign-off read the worst such path 17.6 ps
       below the flow, -7.2 ps against +10.4 ps, on a layout closed with the grade's margins
       (run 32)
   * - hold of 17 ps at FF and SS after routing (``ECO_REPAIR_HOLD_MARGIN``), against the grade's
       15 ps
     - Input port paths count from the register that the constraints pick at the mean clock
       arrival. On this floorplan the recovery's swaps moved that pick by 3.3 ps, where the grade's
       aim allowed for about 1 ps, so the aim is 4 ps above the recovery's floor of 13 ps (run 31)
   * - the Vt recovery takes back swapped registers with indexed names
       (``LEAKAGE_REVERT_INDEXED_NAMES``)
     - The timer names a cell with plain brackets and the stage's table holds the database's
       escaped name, so a swapped register with an indexed name could not go back (run 31). The
       released levels do not set the hook, so their results stay as they are

On the final layout post-route repair ends with +30.07 ps of setup at SS, +33.61 ps of hold at SS
and +17.07 ps at FF. The recovery swaps 4,372 cells, takes 66 back and converges in its first
round, which leaves +25.01 ps of setup at SS, +33.29 ps of hold at SS and +16.96 ps at FF in the
stage's own timing. The final mix is 1.78% SLVT, 8.99% LVT and 89.23% RVT of 48,396 cells, and the
standard-cell leakage at TT falls from 34.94 to 19.07 uW, against 42.30 and 17.73 uW in release
1.4 (run 32). The larger setup margins keep more LVT and SLVT cells. With the grade's margins the
same floorplan reached 17.35 uW but missed setup in sign-off (runs 31 and 32).

Scripts. Release 1.4's macro, pin and spare stages and the floorplan check assume one macro row
along the north edge, with every upper macro's top at the core's top, the groups in the order K,
banks, V, and the stream pins below the lowest macro. The derivative therefore has its own macro,
pin and spare stages in ``derivative/tall``, which the shared flow runs in place of release 1.4's,
and its own port buffer step at the end of placement. The placement region is a setting of the
derivative, which the spare stage writes into the database. The floorplan check reads each level's
macro table (lower-left corner, orientation and the core edges each macro touches) and pin regions
from that level's settings. The tables of releases 1.0 to 1.5 state their present rules, so their
scripts and outputs stay as they are and their checks and planted faults pass and fail as before.
Two new planted faults, a score bank moved by 10 um (``floorplan_macro_moved``) and the input
stream's TVALID moved up its edge (``floorplan_stream_pin``), must make the check fail.

Sign-off and checks. Every check of a release runs, as for release 1.4. The project's own checks of
release 1.4 run on the derivative's layout with its settings: Vt mix, utilization, M7 reservation,
floorplan and scan targets with the new macro places, orientations and pin regions, scan shift
through all eight chains, the four-state reset simulation, the LEF and Liberty checks, the spare
cluster check with an empty list of used spares, and the revision check expecting 3. The 15
planted faults of the derivative's configuration must each make their check fail. ``make
signoff`` also runs the clock tree and end-of-job path reports above. CI runs the derivative's flow
through global placement with its early, equivalence and floorplan checks, and sign-off's design
checks on its description. Its RTL and testbench are release 1.5's, so CI compares them byte for
byte and runs the bench once for both.

Sign-off of the final layout passes 29 checks with setup +14.2 ps at SS, hold +33.0 ps at SS and
+12.3 ps at FF (u_regs.score_scale[11] to u_job_ctrl.score_scale[11], a path from cfg_clk to
core_clk), and shift setup +4.647 ns at SS. The workload takes 523 cycles a row at 16 lanes
(8,368 against 8,929.28), every own check passes and all 15 planted faults are caught (run 32).

Views. GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, resolved SDC and the Vt and leakage
report, in ``build/derivative/tall/views``. The LEF has the tall outline, the pins on their edges,
the M9 power pins and the M7 stripes. The Liberty's arcs are compared with release 1.5's.
*Integration notes* give the pin positions, the power pins, the M7 stripes, the clock insertion and
the Liberty changes for the chip's planners, and say that software sees release 1.5's engine.

.. list-table::
   :header-rows: 1
   :widths: 40 26 34

   * - figure
     - target
     - basis
   * - die
     - 133.10 to 133.12 by 210.38 to 210.39 um, 28,004.0 to 28,004.5 um2
     - release 1.4's outline turned a quarter
   * - sign-off setup at SS, hold at SS and FF
     - not negative; hold at FF at least 10 ps
     - the block's margins, at the grade's clocks
   * - Vt mix
     - SLVT at most 35%, RVT at least 30%
     - the specification's limits, spares counted
   * - spare clusters
     - exactly 65 of 14 cells, none used
     - the derivative's spare areas
   * - distance from a logic cell to a cluster
     - at most 17 um, Manhattan
     - release 1.4's rule
   * - loads of a revision pair
     - within 15 um of the pair
     - release 1.4's revision check, which the register block's region serves
   * - M7 left to the chip
     - one third within half a point, six stripes, the LEF open over them only
     - the chip's cluster buses
   * - ID and throughput
     - 0x41544E03; 523 cycles a row expected, at most 558
     - release 1.5's RTL
   * - static IR drop at TT on the workload
     - at most 3%
     - the specification's limit, with the assumed macro power of 1.2 GHz
   * - RTL and testbench
     - byte for byte release 1.5's patched files
     - ``make tall-same-as-status``

Release 1.7 compact outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip places 32 engines, and release 1.4's outline gives each 28,004 um2, of which the macros
take 8,427 um2 and the final standard cells about 7,240 um2, so about 40% of its core is empty.
Release 1.7 is an area-recovery derivative: release 1.5's engine, revision 3 at the 1.2 GHz grade
with release 1.4's spare cells and metal revision, laid out from RTL in an outline of 79.9% of
release 1.4's area, in release 1.4's shape (a core 1.6 times as wide as tall) and with release
1.4's edge roles and macro row. A chip that plans its rows for release 1.4 takes it in a smaller
slot of the same shape and saves 5,629 um2 an engine, 0.18 mm2 a chip. Its level is
``attn_engine_compact``, signed off against limits of its own, which hold the grade's clocks, port
budgets, macro powers, cell ceiling, IR drop, layers and throughput together with the compact
outline. Its files are in ``derivative/compact`` and its build is ``build/derivative/compact``.
The top module stays ``attn_engine``. Releases 1.0 to 1.6 keep their RTL, scripts, settings and
outputs, and rebuild byte for byte.

Function. Release 1.6's rule holds: the RTL is ``rtl/`` with the patches of releases 1.1, 1.4 and
1.5, and the testbench the locked one with the patches of releases 1.1 and 1.5, both byte for byte
release 1.6's patched files, which ``make compact-same-as-tall`` compares. ID reads 0x41544E03 and
a row of the workload takes 523 cycles at 16 lanes. A patch of the derivative's own is allowed only
where a placed path shows that its logic cannot meet 0.833 ns in this floorplan, and it may then
add pipeline registers only, with the latency stated here. The derivative has no such patch, since
every path of the final layout meets the period in sign-off (run 35).

Outline and utilization. The core keeps release 1.4's ratio of 1.6 and its margin of 2.16 um. It is
183.6 um (3,400 sites of 0.054 um) wide and 114.75 um (425 whole rows of 0.27 um) tall, 21,068 um2,
and the die is 187.92 by 119.07 um, 22,375.6 um2 or 79.9% of release 1.4's 28,004.2 um2. Release
1.4's die is 1.581 times as wide as tall and its core 1.600; the ratio holds for the core, as it
does in section Floorplan (design review C2). The macros (8,427 um2) and release 1.6's synthesized
cells (5,974 um2, the same netlist) fill 68.35% of the core at the floorplan. Utilization is this
derivative's own target, fixed with its outline after its RTL was frozen and before its first
layout: the utilization check at the floorplan holds the compact level to 68.4% with the
specification's tolerance of 2 points, and holds releases 1.0 to 1.6 to 54% as before (design
review C1). A planted fault that cuts the compact floorplan's cells to 54% must make it fail. The
final layout of 48,941 cells fills 74.47% of the core, against 58.81% and 47,599 cells in release
1.4, and its rows outside the macros' halos to 62.8% (run 35).

Macros. The floorplan is release 1.4's, narrower and lower, placed by release 1.4's macro stage with
the derivative's core. The three groups stand in one row along the north edge, each 55.44 um wide
and 84 um tall, so the row is 166.32 um wide and a gap of 8.64 um (6.48 um of rows) stands between
neighbouring groups, against 19.87 um in release 1.4. Each macro is moved down onto the M4 track
grid, so the K and V tops end 30 nm and the banks' 6 nm below the core's top edge, and the lower
banks stand 72 nm below the upper ones (design review C7). The band along the south edge is
30.67 um of core below the lowest macro, 29.59 um of rows below the halos, against 44.8 um.

.. list-table::
   :header-rows: 1
   :widths: 10 16 17 9 12 36

   * - wrapper
     - macro
     - lower-left corner (um)
     - orientation
     - core edges touched
     - its channel holds
   * - k_ram0
     - fakeram_256x128
     - 2.160, 32.880
     - MY
     - west, north
     - K channel (x 18.88 to 40.88 um), with the K read registers and the score array's lanes
   * - k_ram1
     - fakeram_256x128
     - 40.880, 32.880
     - R0
     - north
     - K channel
   * - s_bank0
     - fakeram_256x64
     - 66.240, 74.904
     - R180
     - north
     - bank channel (x 82.96 to 104.96 um), with the bank arbiter, the slot table and the bank read
       registers
   * - s_bank1
     - fakeram_256x64
     - 66.240, 32.832
     - MY
     - none
     - bank channel
   * - s_bank2
     - fakeram_256x64
     - 104.960, 74.904
     - MX
     - north
     - bank channel
   * - s_bank3
     - fakeram_256x64
     - 104.960, 32.832
     - R0
     - none
     - bank channel
   * - v_ram0
     - fakeram_256x128
     - 130.320, 32.880
     - MY
     - north
     - V channel (x 147.04 to 169.04 um), with the V read registers and the value array's lanes
   * - v_ram1
     - fakeram_256x128
     - 169.040, 32.880
     - R0
     - east, north
     - V channel

Logic areas. The plan gives each unit a column: the west column (the K channel, the band below
the K group and half of the gap beside it) takes the stream input, the query buffer, the score
array and the score scaler and writer; the centre column (the bank channel, the band below the
banks and half of each gap) the arbiter, the slot table, the softmax, the register block, the job
control and the row sequencer; the east column the value array, the output stage, the reciprocal
and the output FIFO. ``make compact-unit-areas`` sums the first synthesis's cells by column against
the rows each column has inside the halos (run 34).

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - column
     - units
     - cell area of the first synthesis, of the column's room
   * - west
     - stream input, query buffer, score array, score writer
     - 2,243 of 3,708 um2 (60%)
   * - centre
     - softmax, slot table, job control, register block, row sequencer, arbiter
     - 1,501 of 4,109 um2 (37%)
   * - east
     - value array, output FIFO, output stage, reciprocal
     - 2,229 of 3,708 um2 (60%)

Scan flops, port buffers, the tree, repair and the spares add about a fifth, which puts the side
columns at about 73% of their room, and the columns were taken as big enough. Placement puts the
query buffer and the tile write registers in the K channel, the value array in the V channel and
the band below it, and the softmax and the slot table in the bank channel and the band below it.

Placement regions. Two groups of cells are held in boxes by a stage of the derivative's own
(``derivative/compact/regions.tcl``), which runs after release 1.4's spare stage, since that stage
sets no region, and from which placement starts:

.. list-table::
   :header-rows: 1
   :widths: 18 30 20 32

   * - region
     - cells
     - box (um)
     - reason
   * - stream_input
     - the stream input's register, ``u_stream_in.beat_*`` and ``s_axis_tready``, 133 cells
     - 2.160, 16.160 to 12.160, 31.752
     - The register stands beside the west pins, so the long tile write wire lies on the path from
       it to the macros, which has the whole period, and not on the input path, which has the
       period less the 425 ps input budget (design review C6; release 1.6 missed setup by 7.2 ps at
       sign-off on such an input, run 32)
   * - register_block
     - the register block's registers and the revision's tie cells, ``u_regs.*``, 125 cells
     - 45.516, 2.160 to 57.516, 10.160
     - Left free, placement drew the registers 5 to 30 um east of the revision pairs towards the
       job control, and the ID read gates of all eight pairs lay 17.4 to 21.1 um from their pairs,
       over the revision check's reach of 15 um (run 34). The box is 12 by 8 um centred on the pairs,
       as in release 1.6

Floorplan attempts. The first floorplan met timing at placement (+16.25 ps of setup at SS on ideal
clocks) and global routing ended without overflow on any layer, after 502 tracks over on 207 gcell
edges in its first routes. M6 is the only east-west layer over the macros, since M4 lies inside the
macros' obstruction and M5 and M7 run north to south (design review C5). ``make
compact-congestion`` maps M6 from the global routes: it is mostly at 10 to 40% over the macros, 16.4%
on average, and up to 70 to 80% in the band beside the west pins, 22.2% on average over the band
(run 34). With the register block's region the global routes first left 568 tracks over on 446
edges and again ended with none, and detailed routing ended with no violation (run 35). The plan's
second floorplan (the banks against the K group with one gap of 17.28 um on the V side) and a third
were therefore not needed, and release 1.4's macro stage places only the first (design review C8).

Pins. The edges keep release 1.4's roles and order: the input stream on the west edge below the K
group, the output stream on the east edge below the V group, and AXI4-Lite and irq, the clocks and
resets, and scan on the south edge, on M4 on the side edges and M5 on the south edge. Release 1.4's
pin stage places every pin from ``derivative/compact/pins.txt``, which
``derivative/compact/pin_list.py`` writes from the grade's list: each west pin 14.016 um lower (the
height lost rounded down to the M4 track pitch), each east pin at its height on the new east edge,
and each south pin 11.232 um further west (half the width lost, a whole number of M5 tracks). The
floorplan check holds each group to the region in the last column.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 7 27 34

   * - group
     - pins
     - edge
     - layer
     - placed span (um)
     - region checked (um)
   * - input stream
     - 133
     - west
     - M4
     - y 19.980 to 32.748
     - y 16.0 to 32.88, below the K group
   * - output stream
     - 67
     - east
     - M4
     - y 6.348 to 25.356
     - y 2.16 to 32.832, below the V group
   * - AXI4-Lite and irq
     - 107
     - south
     - M5
     - x 28.044 to 87.948
     - x 2.16 to 88.0
   * - clocks and resets
     - 4
     - south
     - M5
     - x 88.044 to 88.620
     - x 88.0 to 89.0, 5.7 um west of the edge's centre as in release 1.4
   * - scan
     - 17
     - south
     - M5
     - x 100.044 to 159.948
     - x 89.0 to 185.76

Release 1.6's port buffer step (``derivative/tall/port_cells.tcl``) runs unchanged as the placement
hook with the derivative's settings. It fixes the 309 buffers and inverters that stand alone on a
port's net beside their pins, the farthest 16.26 um away, and places a BUFx12f beside each clock
pin, from which its tree is built (runs 34 and 35).

M7 stripes. Exactly one third of M7, within half a point, belongs to the chip in vertical stripes.
Release 1.4's rule takes the die width over 21.6 um, rounded to the nearest whole number, as the
count: 187.92 / 21.6 = 8.7 gives nine stripes 6.96 um wide at a pitch of 20.88 um, each centred in
its pitch, so they lie symmetrically about the centre line (design review C3). The block's own M7
wires and power vias stay out of them, and the abstract LEF obstructs M7 outside them.
*Integration notes* give each stripe's x position.

Power grid. The grid keeps release 1.4's layers, widths and pitches over the new core. Static IR
drop must stay at most 3% on each rail at the workload's power at TT with the assumed macro powers
of 1.2 GHz. The power is about 73 mW over 21,068 um2 of core, about 27% denser than release 1.4's,
so the drop was expected at about 0.6% (design review C4). Sign-off gives 71.9 mW and
0.52% on VDD and 0.52% on VSS (run 35). Both rest on the SRAMs' typical-only views and
assumed powers and are estimates.

Spare cells and scan. The logic does not shrink with the outline, so the spare count stays near
release 1.4's 66 clusters of fourteen cells (design review C10). Release 1.4's spare stage serves
with a pitch of its own: it puts a grid at one pitch over the band and one column in each of the
three channels and the two gaps, as many clusters as keep the column within 17 um. The channels and
gaps take 6, 4, 6, 4 and 6 clusters. With one pitch for the band's rows and columns the band takes
15 by 2 clusters at 11.84 um and over (56 in all) and 16 by 3 just under it (74). The derivative's
pitch is 11.8 um and its count 74 (``SPARE_CLUSTER_COUNT``), 1,036 spares, the nearer to release
1.4's count and not fewer spares than it; the stage stops and the cluster check fails unless exactly
74 are found. Every logic cell lies within 14.34 um, Manhattan, of a cluster on the final layout,
against the limit of 17 um (run 35). The eight revision pairs stand side by side from (49.410,
5.940) um, beside the AXI4-Lite read port pins, and the list of used spares,
``derivative/compact/spares_used.txt``, is empty. The eight scan chains hold 1,011 or 1,012
flip-flops each with one lockup latch (run 35).

Paths that change length.

.. list-table::
   :header-rows: 1
   :widths: 24 22 24 30

   * - path
     - release 1.4
     - release 1.7, plan
     - release 1.7, final layout (run 35)
   * - end-of-job path (design review G1), m_axis_tready through the output FIFO and the job
       control to the s_axis_tready register, with 833 - 425 - 28 = 380 ps less setup
     - 182.8 um, +10.35 ps at SS in the flow's extraction
     - about 180 um along the band
     - 187.1 um over 22 pins, +23.18 ps at SS in the flow's extraction
   * - stream inputs, from the pin's buffer to the input register
     - short, the pins below the K group
     - short, the register held beside its pins
     - the register in its box beside the pins; worst stream input path +11.44 ps at SS in the
       flow (s_axis_tvalid to beat_data[94]), +15.9 ps in sign-off; their worst hold at FF +24.1 ps
   * - tile writes from the input register to the macros' pins
     - 180 to 290 um to the V macros
     - 205 to 270 um, on the path from the input register to the macros with the whole period
     - the tile write registers stand in the K channel; the worst setup path into v_ram1 is its
       write enable, 113.0 um, +224.6 ps at SS, and into v_ram0 +230.4 ps (``make
       compact-macro-paths``)
   * - clock tree from the core_clk pin to the macros' clock pins, Manhattan
     - K and V 189.1 to 222.5 um, banks 93.8 to 105.9 um
     - about 75 to 190 um
     - K and V 163.8 to 197.2 um, banks 79.8 to 91.9 um (``make compact-macro-paths``)

Clock trees. ``make compact-clock-report`` measures the late arrival under the constraints'
derates at every register, macro and port register of both trees on the final layout, one corner a
session, beside releases 1.4 and 1.6 (run 35).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - clock arrival (ps), spread in brackets
     - release 1.4, SS
     - release 1.7, SS
     - release 1.4, FF
     - release 1.7, FF
   * - core_clk, registers
     - 249.7 to 301.2 (51.5)
     - 237.5 to 259.3 (21.8)
     - 131.0 to 150.5 (19.5)
     - 129.7 to 151.1 (21.4)
   * - core_clk, macros
     - 272.7 to 302.3 (29.6)
     - 243.7 to 271.2 (27.5)
     - 145.3 to 152.3 (7.0)
     - 140.4 to 152.2 (11.8)
   * - core_clk, port registers
     - 250.9 to 275.9 (25.0)
     - 241.2 to 250.4 (9.2)
     - 131.7 to 148.2 (16.5)
     - 133.3 to 141.6 (8.3)
   * - core_clk, largest slew
     - 136.7
     - 98.7
     - 65.8
     - 74.8
   * - cfg_clk, registers
     - 89.5 to 94.3 (4.7)
     - 82.9 to 88.5 (5.7)
     - 47.0 to 50.4 (3.4)
     - 46.0 to 51.7 (5.8)

Timing closure. The derivative runs the grade's flow, one corner's views a session, with the aims of
section Release 1.3 speed grade and release 1.4's post-route setup margins (15 ps after repair,
10 ps kept by the Vt recovery), except those below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - setting
     - reason
   * - placement density 0.66 (``PLACE_DENSITY``), against 0.62
     - The utilization check holds the final row density to the placement's aim. At 0.62 the rows
       held 60.6% after placement and 62.2% on the final layout, where the plan expected about
       63% (run 34)
   * - hold of 19 ps at FF and SS after routing (``ECO_REPAIR_HOLD_MARGIN``), against the grade's
       15 ps
     - Input port paths count from the register that the constraints pick at the mean clock
       arrival. Sign-off picked one 5.8 ps earlier than the flow's session and read the stream
       inputs, whose register now stands beside the pins, at +9.9 ps of hold at FF where the flow
       read +15.75 ps (run 34)
   * - the Vt recovery takes back swapped registers with indexed names
       (``LEAKAGE_REVERT_INDEXED_NAMES``)
     - as in release 1.6 (run 31)

On the final layout post-route repair ends with +15.18 ps of setup at SS, +39.67 ps of hold at SS
and +18.96 ps at FF, after 1,853 hold buffers at FF. The Vt recovery swaps 4,088 cells, takes 74
back at SS and converges in its first round, which leaves +10.03 ps of setup at SS and +18.05 ps
of hold at FF in the stage's own timing.
The final mix is 1.54% SLVT and 91.05% RVT of 48,941 cells, and the standard-cell leakage at TT
falls from 31.59 to 16.96 uW, against 17.73 uW in release 1.4 (run 35).

Scripts. Release 1.4's macro, pin and spare stages and release 1.6's port buffer step serve with
the derivative's settings, and no file of either release changes (design review C9). The
derivative adds its settings, its pin list with its generator, the region stage and its make
include. The floorplan check reads the compact level's macro table and pin regions from its
settings, and the utilization check its target.

Sign-off, checks and CI. Every check of a release runs, as for release 1.6. The project's own checks
of release 1.4 run on the derivative's layout with its settings, and the 16 planted faults of its
configuration, release 1.6's fifteen and ``floorplan_utilization_54``, must each make their check
fail. ``make signoff`` also runs the clock tree, end-of-job path and macro path reports. CI runs the
derivative's flow through global placement with its early, equivalence and floorplan checks, and
sign-off's design checks on its description. Its RTL, testbench and synthesis inputs equal release
1.6's, so CI runs the bench once, on release 1.5's, and synthesizes once for both derivatives
(design review C11).

Sign-off of the final layout passes 29 checks with setup +6.2 ps at SS (m_axis_tready to
u_job_ctrl.cycles[18], a port path of the end-of-job logic), hold +37.2 ps at SS and +15.9 ps at FF
(the tile write data into v_ram0), and shift setup +4.668 ns at SS. The stream inputs have +15.9 ps
of setup at SS and +24.1 ps of hold at FF. The workload takes 523 cycles a row at 16 lanes, every
own check passes and all 16 planted faults are caught (run 35). The clean checkout's ``make
signoff`` rebuilt the same layout byte for byte, and the release run of the configuration passed
30 checks with the record compared (run 36).

Views. GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, resolved SDC and the Vt and leakage
report, in ``build/derivative/compact/views``. The LEF has the compact outline, the pins on their
edges, the M9 power pins and the nine M7 stripes. The Liberty's arcs are compared with release
1.5's. A view that is a copy of the final layout follows its content, so a changed final layout
rewrites every view made from it.

.. list-table::
   :header-rows: 1
   :widths: 40 26 34

   * - figure
     - target
     - basis
   * - die
     - 187.91 to 187.93 by 119.06 to 119.08 um, 22,375.3 to 22,375.9 um2
     - 79.9% of release 1.4's area, the core 1.6:1
   * - utilization at the floorplan
     - 68.4% within 2 points
     - the derivative's own target
   * - sign-off setup at SS, hold at SS and FF
     - not negative; hold at FF at least 10 ps
     - the block's margins, at the grade's clocks
   * - Vt mix
     - SLVT at most 35%, RVT at least 30%
     - the specification's limits, spares counted
   * - spare clusters
     - exactly 74 of 14 cells, none used
     - release 1.4's spare stage at a pitch of 11.8 um
   * - distance from a logic cell to a cluster
     - at most 17 um, Manhattan
     - release 1.4's rule
   * - M7 left to the chip
     - one third within half a point, nine stripes, the LEF open over them only
     - the chip's cluster buses
   * - ID and throughput
     - 0x41544E03; 523 cycles a row expected, at most 558
     - release 1.5's RTL
   * - static IR drop at TT on the workload
     - at most 3%
     - the specification's limit
   * - RTL and testbench
     - byte for byte release 1.6's patched files
     - ``make compact-same-as-tall``

Release 1.8 dynamic power recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 draws 71.90 mW on the workload at TT. Of this, 24.96 mW is the macros' assumed power,
which the specification adds at a fixed figure, and 25.83 mW is the macros' clock pins, which the
kit's SRAM view charges 1.345 pJ at every transition whatever ce_in holds, while the K and V macros
are accessed on 47.9% of the workload's cycles and each bank on 10.3%. The standard cells take
19.97 mW, and about 4,000 flip-flops that hold data for hundreds of cycles load through hold
multiplexers at every edge of their clock (run 39). Release 1.8 is release 1.7 with clock gates on
the eight macros and on these storage groups, a drop-in for release 1.7 in the same outline. Its
level is ``attn_engine_low_power``, signed off against the limits of its own, which hold release
1.7's bars and outline and the workload's power at most 54.0 mW, a quarter below release 1.7. Its
files are in ``derivative/low_power`` and its build is ``build/derivative/low_power``. The top
module stays ``attn_engine``. Releases 1.0 to 1.7 keep their RTL, scripts, settings and outputs,
and rebuild byte for byte.

Function. Release 1.5's, exactly: the register map, ID 0x41544E03, the order, values and cycles of
every port's transfers, CYCLES, the reset minimum lengths and what each reset does. The RTL is
``rtl/`` with the patches of releases 1.1, 1.4 and 1.5 and a patch of release 1.8's own, which adds
clock gates and removes the hold multiplexers that they replace, and nothing else. The testbench
is the locked one with the patches of releases 1.1 and 1.5, unchanged, and a row of the workload
takes 523 cycles.

Choice of groups. The census of run 39 counts each register group's flip-flops and the fraction of
the workload's edges of its own clock on which it loads. A group is gated where its flip-flops at
that rate cost clearly more than a gate, its latch and its enable logic (an ICG's clock pin costs
about as much as one flip-flop's), and groups of fewer than 8 flip-flops a gate are left. The
query buffer, the output FIFO, the two capture registers, the beat register and the slot table
rank first, second, fourth, third, seventh and ninth, and are gated. The array pipelines and the
exponent lanes load on nearly every edge of their unit's clock and are left. The tile write
registers, the value array's probability FIFO and the writer's queue rank next and stay ungated in
this release.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 10 44

   * - group
     - clock
     - flip-flops
     - gates
     - gate enable
   * - query buffer, each beat of each row
     - core_clk
     - 8 x 128
     - 8
     - a query beat written, to this row and beat
   * - slot table, each slot's max
     - softmax_clk
     - 32 x 16
     - 32
     - the writer's max write, to this slot
   * - slot table, each slot's sum
     - softmax_clk
     - 32 x 15
     - 32
     - the softmax's sum write, to this slot
   * - output FIFO, each entry
     - value_clk
     - 16 x 65
     - 16
     - a push, at this entry's write pointer
   * - score capture
     - score_clk
     - 352
     - 1
     - the accumulators done and the capture register empty
   * - value capture
     - value_clk
     - 384
     - 1
     - the same, in the value array
   * - value capture's reciprocal
     - value_clk
     - 17
     - 1
     - the value capture's load at the row's first pass
   * - reciprocal's result
     - softmax_clk
     - 17
     - 1
     - the division's last step
   * - stream input's beat register
     - core_clk
     - 131
     - 1
     - s_axis_tready, or reset
   * - K and V macros
     - core_clk
     - macro
     - 4
     - the wrapper's read or write request
   * - score banks
     - core_clk
     - macro
     - 4
     - the bank's registered enable

A gated group loads at every edge of its gated clock. Its load condition lives in the gate's
enable alone, so the hold multiplexers of 3,826 flip-flops are removed, and a gate held open
corrupts its group where the ports can show it. The beat register is the exception: s_axis_tvalid
arrives 425 ps into the cycle, too late for a gate's enable, so its gate opens on the registered
s_axis_tready and the accepted beat is still chosen in its D logic (design review P2). For the same
reason m_axis_tdata, whose load holds m_axis_tready, stays ungated. No gate's enable depends on an
input port in the same cycle. The gates of the slot table, the FIFO, the capture registers and the
reciprocal stand in series behind their unit's gate, 84 of the 93 storage gates.

Macro gates. Each macro's clock comes from a gate of its own in its wrapper, at the root of the
macro's clock branch, and release 1.7's BUFx12 stays beside the clock pin, since an ICGx1 into the
pin's 25 fF gives about 357 ps of slew at SS against the view's 227 ps (design review P1). A K or
V macro's gate opens on the wrapper's read or write request, which is its ce_in. A bank's ce_in is
set by any request that names the bank, through a compare and an OR from the requesters'
registers, as deep as the softmax's slot address, so each bank's gate takes a registered enable
(design review P3). The four enable flip-flops in the bank arbiter run on core_clk and load a
superset of the next cycle's requests: the banks that the writer, the softmax's read and
write-back and the value array may name after the edge, from each requester's next-state logic,
and the banks named now by a request that can hold across the edge (the softmax's, and a writer
request that loses its bank to the value read). The writer's and the value array's own requests
keep their unit's clock running, so no other request of theirs can hold. The enable is therefore
high in every cycle in which the bank's ce_in is high, which the equivalence run proves, and on
the workload it is high on 3,616 cycles against 3,584 with ce_in high. Read data is used only in
the cycle after its read, and a macro holds its output while its clock stops, so a macro whose
clock stops keeps no state that the design reads.

Reset and scan. Only the beat register's TUSER and TLAST bits among the gated groups have a reset.
Their gate takes the unit gates' forced-open enable during reset, the core reset's second stage,
so the specification's minimum reset lengths stay. The other groups hold data that is written
before it is read and take their enables as they are. Every gate's test enable is scan_en, so shift
mode clocks every flip-flop and the eight chains stay whole.

The saving on the macros rests on the kit's abstract SRAM view, which charges the clock pin at
every transition. A compiled SRAM gates part of its clock inside, so the macro rows of release
1.8's figures are estimates, and the assumed 24.96 mW stays in every figure.

Hold aim. Release 1.7's post-route hold repair aimed at 19 ps on every path, to cover the 5.8 ps
by which sign-off's choice of the input delay's reference register differs from the flow's on the
stream inputs (run 34), which doubled the hold buffers at FF. Release 1.8 aims at release 1.4's
15 ps and gives the extra margin to the input port paths only, through a stricter minimum input
delay in the flow's own hold repair session. The sign-off SDC is unchanged.

Floorplan and layout. Release 1.7's outline, pins, macro places and orientations, M7 stripes,
grid, 74 spare clusters, revision pairs, placement regions and port buffers, so the abstract LEF's
outline, pins and M7 stripes equal release 1.7's, which ``make low-power-compare-lef`` checks, and
the chip takes release 1.8 in release 1.7's slot without change. The floorplan's utilization is
release 1.8's own, 65.3%: the macros and its synthesized cells (5,330 um2, against release 1.7's
5,974 um2 without the hold multiplexers) in release 1.7's core. The floorplan check holds it to
that figure within 2 points.

Clock tree. Release 1.8 has a tree step of its own. Before the tree is built, a BUFx12 is put
beside each macro's clock pin, driven by the macro's gate, and the tree builder then takes each
gate as the root of a branch and balances it, gate and buffer included, against the registers.
Release 1.7's step took the macro pins off the tree and fed each buffer after it from the net
above the nearest leaf, which with the gate in between put the routed macro pins 38 to 77 ps after
the registers' mean and gave the gates' clock inputs 74 to 104 ps of slew at SS (run 41). The
storage gates are branch points of the same tree and stand beside their groups, and the gates
behind a unit's gate form branches two gates deep. The scan chains are ordered by clock branch, so
that a chain leaves a gated branch once, since a chain that hopped between neighbouring gated
branches left 1,395 register endpoints under 15 ps of hold and took 1,885 hold buffers at FF
(run 41).

Every gate's enable meets the gate's setup, about 35 ps longer than a flip-flop's, at a clock edge
that reaches the gate ahead of its registers. The enable paths are reported by kind by ``make
low-power-gate-report``, with those of the stream input and m_axis_tready.

Power. Sign-off's power check on the workload at TT gives release 1.8 48.27 mW against release
1.7's 71.90 mW and the limit of 54.0 mW (run 43). The project's breakdown of both final layouts
on the same workload (``make low-power-breakdowns``) gives each group before and after:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - group, on the workload at TT
     - release 1.7 (mW)
     - release 1.8 (mW)
     - change
   * - macros' clock pins (estimate)
     - 25.83
     - 7.53
     - -18.31
   * - macros' other pins and leakage (estimate)
     - 1.14
     - 1.14
     - 0.00
   * - macros' assumed power
     - 24.96
     - 24.96
     - 0.00
   * - clock tree, with the gates and the macros' buffers
     - 3.77
     - 2.48
     - -34.3%
   * - flip-flops
     - 10.26
     - 6.40
     - -37.6%
   * - hold multiplexers and other logic
     - 5.92
     - 5.76
     - -2.7%
   * - standard-cell leakage
     - 0.018
     - 0.021
     - +15%
   * - standard cells in all
     - 19.97
     - 14.65
     - -26.6%
   * - total, equal to sign-off's power_mw
     - 71.90
     - 48.27
     - -32.9%

The standard cells' part falls by 26.6%, above the fifth that the specification asks. The macros'
clock pins fall with their access rates, 47.9% for K and V and 10.4% for each bank's gate. Static IR
drop is 0.46% on VDD and 0.56% on VSS, against 0.52% on each in release 1.7; the worst VSS point
moved to the root buffer of a gated branch beside the V group.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle 1.6 wide by 1 tall, sized so that standard cells and macros fill 54%
of the core. The macros cover 4 * 16.72 * 84 + 4 * 16.72 * 42 = 8,427 um2, and the first
synthesis gave 42,297 cells of 5,919 um2 (run 01, *First synthesis and the lane count*). The
core must therefore hold (8,427 + 5,919) / 0.54 = 26,567 um2. 477 rows of 3,816 sites give a core
of 206.064 by 128.79 um, which is 54.06% full at the floorplan. With a margin of 2.16 um on each
side the die is 210.384 by 133.11 um. The final layout of release run 09 holds 48,012 cells of
6,987 um2, which fill 58.54% of the core with the taps and macros. The 54% holds for releases 1.0
to 1.6. Release 1.7 has an outline of its own with its own utilization target of 68.4%, as section
Release 1.7 compact outline gives, and release 1.8 keeps that outline with a target of its own of
65.3%, as section Release 1.8 dynamic power recovery gives.

Macros
~~~~~~

Each macro is 16.72 um wide, with all its signal pins on M4 along its west edge when placed R0,
read data at the bottom and address and enables at the top. A 256x128 is 84 um tall and a
256x64 42 um, so two 256x128 macros cannot be stacked in a 128.79 um core. All eight sit along the
north edge in three groups, west to east in data-flow order. In each group two macros face each
other across a pin channel of 22 um, which holds the group's registers.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - group
     - west column
     - east column
     - channel holds
   * - K, west
     - k_ram0 MY, against the west core edge
     - k_ram1 R0
     - K read registers and tile write registers
   * - score banks, centre
     - s_bank0 R180 over s_bank1 MY
     - s_bank2 MX over s_bank3 R0
     - bank arbiter and bank pin logic
   * - V, east
     - v_ram0 MY
     - v_ram1 R0, against the east core edge
     - V read registers and tile write registers

The upper banks are flipped vertically, so that the address and enable pins of all four banks meet
in the middle of the channel beside the arbiter. A group is 2 * 16.72 + 22 = 55.44 um wide, so
the row of three is 166.32 um, which leaves 19.87 um between neighbouring groups in the 206.064 um
core. The macro row is 84 um tall, which leaves a logic band of about 45 um below it. Every macro
has its pins on M4 tracks. The lower score banks stand 72 nm below the upper ones, because the
banks' M4 obstructions are wide metal and need that spacing (run 05, *First routes to GDS and
sign-off*, section Route 1). Standard-cell rows keep a halo of 1.08 um around each macro.

Logic band and pins
~~~~~~~~~~~~~~~~~~~

The logic band holds, west to east, the stream input and query buffer, the score array under the
K group, the scaler between the K and bank groups, the softmax under the banks, the value array
under the V group, and the output stage and FIFO by the east pins. The registers and job control
sit at the south centre beside their pins.

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - edge
     - ports
     - pins
     - length available
   * - west
     - input stream, below the K group
     - 133
     - about 45 um
   * - east
     - output stream, below the V group
     - 67
     - about 45 um
   * - south
     - AXI4-Lite, irq, scan, clocks and resets
     - 128
     - about 206 um

The west edge is the densest, at one pin every 0.34 um, which is about seven M4 tracks. Every
port that switches has its own buffer beside its pin.

M7 reservation
~~~~~~~~~~~~~~

Signals route on M2 to M7, and M1 serves only for pin access. M8 and M9 carry power only. M7 is
vertical, and one third of its tracks over the block belong to the chip's cluster buses, which
cross every engine. The reserved tracks form vertical stripes, each one third of its pitch wide,
spread evenly across the die. The floorplan divides the die width into the whole number of
stripe pitches nearest to 21.6 um and centres one stripe in each, which gives ten stripes
7.013 um wide at a pitch of 21.038 um.

Inside the block the stripes are routing obstructions on M7, so the engine's router never uses
them. The abstract LEF must say the opposite to the chip's router. It obstructs M7 everywhere
outside the stripes, which covers the engine's own M7 wiring and its M6 to M8 power vias, and
leaves the stripes open. Obstructing only the stripes would keep the cluster buses out of the
tracks reserved for them and let them short to the engine's wires elsewhere. M1 to M6 are
obstructed over the whole block.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails under the cell rows, M5 and M6 straps over the core and the macros,
whose VDD and VSS are M4 stripes, and M8 and M9 straps. M7 holds only the vias between M6 and M8,
outside the reserved stripes. The block's power pins are its M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - layer
     - direction
     - width (um)
     - pitch (um)
   * - M5
     - vertical
     - 0.12
     - 3.6
   * - M6
     - horizontal
     - 0.288
     - 5.4
   * - M8
     - horizontal
     - 1.2
     - 5.4
   * - M9
     - vertical
     - 1.6
     - 21.6

Static IR drop must be at most 3% on each rail, at the workload's power at TT (0.7 V, so 21 mV),
with 2 mW for each 256x64 macro and 3.5 mW for each 256x128 added, 22 mW in all. It is measured
from the block's own M9 pins, because the engine is the only level of this project and the chip's
grid above it has a budget of its own. The straps are sized for about 2% (14 mV), so that a third
of the limit remains as margin. Sign-off takes the SRAM power that the fakeram Liberty states and
adds the assumed 22 mW to it, and every part of the power feeds the drop. In release run 09 the
workload draws 63.10 mW at TT, of which 23.94 mW is the SRAMs' own Liberty power, 22.00 mW the
assumed power and 17.17 mW the standard cells', and the drop is 0.42% on the worse rail (2.95 mV).
*Integration notes* carry both rails. The figures are estimates, because the macro powers are
assumed and the SRAM views are typical only.

Vt mix and leakage
------------------

Timing closes first with LVT, RVT and SLVT cells. A Vt recovery stage after the post-route
timing stage then swaps cells to their RVT twins of the same footprint, on the routed and
extracted layout, so no wire changes. SLVT cells go first, since each leaks about ten times an
LVT one, then the SLVT cells that stayed try their LVT twins, then the LVT cells, and within each
pass the cells with the most setup slack go first. A cell keeps its twin only if every path
through its pins keeps 10 ps of setup at SS. Swapped cells on a path that then misses that margin,
or the post-route hold aim of 13 ps at FF, go back, with the swapped loads of the path's nets.
Cells that drive clocks stay as they are, and so do the LVT cells whose RVT twins are barred (the
XOR cells above). The mix must end with at least 30% of the cells RVT and at most 35% SLVT, and
with no setup or hold miss at SS or FF in either mode.

Leakage at TT is reported before and after the stage, in the Vt report of the hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - at TT (run 09)
     - before recovery
     - after recovery
   * - RVT cells
     - 79.10%
     - 85.48%
   * - SLVT cells
     - 4.04%
     - 2.15%
   * - standard-cell leakage
     - 33.73 uW
     - 23.14 uW
   * - SRAM leakage
     - 1,031.2 uW
     - 1,031.2 uW

The SRAM figure rests on the macros' typical-only view and is an estimate.

Verification
------------

The testbench is self-checking and written from this specification and *Interface*. It compares
every output beat with its own model, which it ties to the reference model through the committed
vectors in ``tests/cases``. Its runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - run
     - what it shows
   * - workload
     - 64 rows on a loaded tile with distinct row maxima, checked bit for bit, the throughput
       figures and the activity for power
   * - random traffic
     - random gaps on the input stream and random m_axis_tready, including over 5,000 cycles of
       back-pressure in mid-job, and tile beats offered during a job
   * - errors
     - every error cause, each START refusal and their combinations, ROW_COUNT of 0 followed by a
       normal job, two error beats in consecutive core cycles, and sticky bits set and cleared in
       one cycle
   * - resets
     - each reset alone in mid-traffic and in each cycle of a START and of a done transfer, both
       together, and an access in the first cycle after each reset ends
   * - minimum resets
     - each reset at its minimum length, alone and together, from a random start state
   * - extreme data
     - saturated scores, equal scores, one dominant score, SCORE_SCALE 0 and 0xFFFF
   * - stream recovery
     - a core reset in mid-job with the stream left running, a tile cut by a reset, a tile beat
       ahead of the last query row, and a START during a partial tile and before both tile
       counts have advanced
   * - vectors
     - every job of ``tests/cases/vectors`` against the reference model's expected beats
   * - slot reuse
     - a job of 64 rows or more with the output held until all 32 slots are full and the input
       stops, then released a few rows at a time, checked bit for bit; the input must stop only
       with at least 32 rows accepted and not yet returned
   * - irq_error (releases 1.1 to 1.4)
     - every error cause with the error enable clear and set, irq at the edges where writes,
       clears and errors meet, each reset alone with an ERROR bit set, both resets at their
       minimum length with an ERROR bit, both enables and irq high around each cycle of a START
       and of a done transfer, a START in the first cycles after a core reset that a cfg reset
       overlapped, and the drain procedure with every TILE_COUNT poll compared
   * - irq_status (releases 1.5 to 1.7)
     - the irq_error run first, then IRQ_STATUS.ERROR for every cause, reads at the edges where
       an error sets or clears it, and read data held while a read of IRQ_STATUS waits

The project's own scripts add a scan shift simulation through all eight chains, a four-state
reset simulation in which no control output is unknown after reset, and the floorplan check,
which holds the placed design to the utilization, halos, pin sides, macro orientations, scan
chains, routing layers and M7 reservation given here. The M7 check reads the grid's special
wires and vias too. The check of the abstract LEF fails if a reserved stripe is obstructed, any
other part of M7 is open, or a pin, a power strap or the outline differs from the final DEF, and
the check of the Liberty views compares each model with the flat block at ports of every
interface. Each own check has a planted fault in the sign-off configuration, which must make it
fail with its own message.

The bench's model and every new case of the testbench revision follow *Interface*. A read of
STATUS or TILE_COUNT at the core edge that changes them is judged against the state from before
that edge, and a START in the first four core cycles after a core reset leaves START_BUSY,
START_NO_TILE and, while ROW_COUNT is 0, ZERO_ROWS to the RTL, the START sequence of the irq_error
run then checking the exact outcome. The register master's callers wait on two shared events, so
the simulator evaluates no trigger of their own at each time step. Release 1.5's twelve runs take
1.12 s together in sign-off's simulator and release 1.0's eleven 1.01 s, against the bench's 40 s
(run 37). ``make eco-bench-fault`` shows the model's old ZERO_ROWS rule failing release 1.1's RTL.

Six sampled mutants survive on every release and none of them changes a port under stimulus that
*Interface* allows, so they stay listed rather than tested (run 37).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - mutant
     - reason
   * - 8, 107
     - lost resets of the score writer's b_valid and the value array's s2_valid, which take 0 from
       the cleared stage in front before a reset of the minimum four cycles ends
   * - 17
     - the softmax clock gate held open; its registers change only under conditions inside the
       gate's enable
   * - 28
     - a bit of lane 1's exp2 rounding mask; none of the 65,536 score differences reaches a
       mantissa that rounds differently
   * - 93, 104
     - the score array's capture flag and the writer's product register during a stall; the bank
       schedule refuses the score writer at most one cycle in a row, so it never stalls

Risks
-----

- The arbiter's same-cycle path from a request register to a bank's address and enable pins,
  against the macro's setup of about 50 ps with 10% derate for its typical-only view.
- SRAM clock-to-output of about 218 ps (240 ps derated) into the K, V and probability consumers.
  Each read is registered in its group's channel before it fans out.
- The 8x8 multipliers of both arrays at SS, with at least 30% RVT after recovery.
- M5 and M6 congestion from the 128-bit tile buses, the query and probability broadcasts and the
  score-bank channel, once a third of M7 is gone. The RVT swap spends whatever margin the
  reservation leaves.
- About 50 ps of hold at the SRAM inputs at every corner, which costs hold buffers in the
  channels.
- The SRAM figures above come from a typical-only view and are estimates.
