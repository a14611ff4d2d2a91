attn_engine interface
=====================

The engine takes query rows and K and V tiles on one 128-bit AXI4-Stream input, and returns one
output row of 64 INT8 values for each query row on a 64-bit AXI4-Stream output. Both streams run
on core_clk. Software controls the engine through a 32-bit AXI4-Lite slave on cfg_clk, and a level
interrupt signals the end of a job and, from revision 2, an error. The streams follow the AMBA 4 AXI4-Stream Protocol
Specification, and the register slave follows the AXI4-Lite part of the AMBA AXI and ACE Protocol
Specification. This document gives what is seen at the ports and registers. The arithmetic is in
*Specification*, section Arithmetic.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - port
     - dir
     - width
     - clock
     - function
   * - core_clk
     - in
     - 1
     -
     - core clock, 0.943 ns, or 0.833 ns in the 1.2 GHz grade (release 1.3)
   * - cfg_clk
     - in
     - 1
     -
     - register clock, core_clk divided by 2 with rising edges aligned
   * - core_rst_n
     - in
     - 1
     - core_clk
     - core reset, active low, synchronous
   * - cfg_rst_n
     - in
     - 1
     - cfg_clk
     - register reset, active low, synchronous
   * - s_axis_tdata
     - in
     - 128
     - core_clk
     - input beat
   * - s_axis_tuser
     - in
     - 2
     - core_clk
     - kind of beat: 0 query, 1 K tile, 2 V tile, 3 reserved
   * - s_axis_tlast
     - in
     - 1
     - core_clk
     - last beat of a query row or tile
   * - s_axis_tvalid
     - in
     - 1
     - core_clk
     - input beat valid
   * - s_axis_tready
     - out
     - 1
     - core_clk
     - input beat accepted
   * - m_axis_tdata
     - out
     - 64
     - core_clk
     - output beat
   * - m_axis_tlast
     - out
     - 1
     - core_clk
     - last beat of an output row
   * - m_axis_tvalid
     - out
     - 1
     - core_clk
     - output beat valid
   * - m_axis_tready
     - in
     - 1
     - core_clk
     - output beat accepted
   * - s_axil_awaddr
     - in
     - 12
     - cfg_clk
     - write byte address
   * - s_axil_awvalid, s_axil_awready
     - in, out
     - 1
     - cfg_clk
     - write address handshake
   * - s_axil_wdata
     - in
     - 32
     - cfg_clk
     - write data
   * - s_axil_wstrb
     - in
     - 4
     - cfg_clk
     - write byte strobes
   * - s_axil_wvalid, s_axil_wready
     - in, out
     - 1
     - cfg_clk
     - write data handshake
   * - s_axil_bresp
     - out
     - 2
     - cfg_clk
     - write response, always OKAY
   * - s_axil_bvalid, s_axil_bready
     - out, in
     - 1
     - cfg_clk
     - write response handshake
   * - s_axil_araddr
     - in
     - 12
     - cfg_clk
     - read byte address
   * - s_axil_arvalid, s_axil_arready
     - in, out
     - 1
     - cfg_clk
     - read address handshake
   * - s_axil_rdata
     - out
     - 32
     - cfg_clk
     - read data
   * - s_axil_rresp
     - out
     - 2
     - cfg_clk
     - read response, always OKAY
   * - s_axil_rvalid, s_axil_rready
     - out, in
     - 1
     - cfg_clk
     - read data handshake
   * - irq
     - out
     - 1
     - cfg_clk
     - interrupt, level, active high, for the done event and, from revision 2, for errors
   * - scan_en
     - in
     - 1
     - both
     - scan shift enable and clock-gate test enable, 0 in functional mode
   * - scan_in
     - in
     - 8
     - both
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - both
     - scan chain outputs, 0 in the RTL, driven by the chains in the layout and 0 there while
       scan_en is 0. *Integration notes*, section Scan, pair them with scan_in.

Input stream
------------

Beat formats
~~~~~~~~~~~~

Byte i of a beat is s_axis_tdata[8i + 7:8i]. A query row is 64 INT8 elements q[0] to q[63], and a
tile holds 128 keys by 64 dimensions of INT8.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - TUSER
     - kind
     - beats
     - byte i of beat b
   * - 0
     - query row
     - 4
     - q[16b + i]
   * - 1
     - K tile
     - 512
     - K[16j + i][d] for b = 8d + j (d = 0 to 63, j = 0 to 7), so the tile arrives transposed,
       one dimension of 16 keys a beat
   * - 2
     - V tile
     - 512
     - V[k][16j + i] for b = 4k + j (k = 0 to 127, j = 0 to 3), so the tile arrives by key
   * - 3
     - reserved
     - 1
     - ignored

TLAST is set on the last beat of a query row or tile (beat 3 or beat 511) and on no other beat.

Acceptance
~~~~~~~~~~

Every beat is first taken into a one-beat input register. s_axis_tready is high when that
register is empty, or when the beat it holds leaves in the same cycle, and it is computed from
registered state only, never from the same cycle's s_axis inputs. A beat that may not proceed
stays in the register, and s_axis_tready stays low until it leaves. Such a beat has completed its
handshake at the port and is said to wait.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - kind
     - what happens to the beat in the input register
   * - query
     - During a job it proceeds into the query buffer while the job still needs rows and the
       buffer has room, and waits once the job has accepted ROW_COUNT rows. While no job runs it
       waits if K valid and V valid are both set, and becomes the first beat of the next job. It
       then leaves the input register at the first core edge after the START edge, and
       s_axis_tready rises at the START edge.
       While no job runs and either valid bit is clear it is dropped and sets QUERY_DROPPED.
   * - K or V tile
     - Waits while a job runs. Otherwise it is written to its tile memory.
   * - reserved
     - Always dropped, in or out of a job, and sets RESERVED_TUSER.

Units and TLAST
~~~~~~~~~~~~~~~

Query, K and V beats are counted in units, whether they are used or dropped. A unit is a query
row or a tile. It starts at its first beat and is complete when the beat at its last position
(beat 3 of a query row, beat 511 of a tile) carries TLAST and no earlier beat did. A reserved beat
belongs to no unit, and its TLAST is ignored.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - TLAST on an earlier beat
     - BAD_TLAST is set and the unit is dropped. The next beat starts a new unit.
   * - no TLAST on the last beat
     - BAD_TLAST is set and the unit is dropped. The next beat starts a new unit.
   * - a beat of another kind before the unit is complete
     - BAD_TLAST is set and the unit is dropped. The new beat is the first beat of a new unit.

A dropped query row is not counted and never reaches the score array, so the job still waits for
ROW_COUNT complete rows. A dropped tile leaves its valid bit clear and its count unchanged. These
rules resynchronise a stream that was cut in mid-unit by a core reset. The rest of the cut unit
is counted from 0, ends with TLAST at the wrong position and is dropped, and the unit after it is
tracked correctly.

Tile state
~~~~~~~~~~

K valid (V valid) clears when the first beat of a K (V) tile leaves the input register, and sets
at the core edge at which the tile's last beat leaves it. The same edge increments K_TILES
(V_TILES) in TILE_COUNT, which counts completed tiles since the last core reset and wraps at 16
bits. A read of STATUS or TILE_COUNT accepted at that edge returns the valid bit and the count
from before it, and a read accepted at the next cfg edge returns the new ones. A tile beat that
waits during a job changes neither. A core reset clears both valid bits and both counts.

Output stream
-------------

Each query row of a job gives one output row of eight beats, in the order of the query rows.
Byte i of beat b is o[8b + i], as INT8 in two's complement, with byte i in m_axis_tdata[8i + 7:8i].
TLAST is set on beat 7 of every row. TDATA and TLAST are stable while TVALID is high and TREADY
low. The output has a FIFO of 16 beats, and when it is full the engine stops without losing data.
m_axis_tvalid is low while the core is in reset, and beats still in the FIFO when a core reset
begins are lost.

Registers
---------

Access
~~~~~~

Addresses are 12-bit byte addresses and data is 32 bits. The write address and write data are
accepted independently, in either order or in the same cycle, and each is held until the other
arrives. The write takes effect at the cfg edge after the one that accepts the later of the address
and data or, while a response is pending, at the cfg edge after the one that accepts that response,
and s_axil_bvalid rises at that edge. One write and one read can be outstanding. A read returns the
register's value at the edge at which its address is accepted, and s_axil_rvalid rises at that edge.
Every response is OKAY.

Byte strobes apply to every writable byte, so a write with s_axil_wstrb[0] low changes no bit of
byte 0 (START, IRQ_ENABLE, IRQ_STATUS and ERROR included). An address must match an offset below
exactly. Every other address reads 0 and ignores writes, as do the bits marked reserved. Writes
to read-only registers are ignored. All ready and valid outputs of the slave are low while the
cfg logic is in reset.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 15 9 13 54

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x41544E01 (revision 1), 0x41544E02 (revision 2), 0x41544E03 (revision 3)
     - [7:0] revision, metal-programmable from release 1.4 (section Revisions), [31:8] engine
       identifier 0x41544E
   * - 0x004
     - CAPABILITY
     - RO
     - 0x00102010
     - [7:0] LANES (16, or 8 in an 8-lane build, which reads 0x00102008), [15:8] row slots (32),
       [23:16] keys per row divided by 8 (16)
   * - 0x008
     - CTRL
     - WO
     - 0
     - [0] START, writing 1 requests a job. Reads 0.
   * - 0x00C
     - STATUS
     - RO
     - 0
     - [0] BUSY, [1] K_VALID, [2] V_VALID, [3] CORE_RESET
   * - 0x010
     - ROW_COUNT
     - RW
     - 0
     - [15:0] query rows of the next job
   * - 0x014
     - SCORE_SCALE
     - RW
     - 0x0100
     - [15:0] unsigned score scale of the next job
   * - 0x018
     - IRQ_ENABLE
     - RW
     - 0
     - [0] DONE, [1] ERROR (revision 2, reserved in revision 1)
   * - 0x01C
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] DONE, sticky, write 1 to clear. [1] ERROR (revision 3, reads 0 in revisions 1 and
       2), read-only, 1 while any bit of ERROR is set whatever IRQ_ENABLE holds. Writes to it are
       ignored, and it clears only when ERROR is cleared.
   * - 0x020
     - ERROR
     - RW1C
     - 0
     - sticky causes, write 1 to clear: [0] RESERVED_TUSER, [1] BAD_TLAST, [2] START_NO_TILE,
       [3] START_BUSY, [4] ZERO_ROWS, [5] QUERY_DROPPED
   * - 0x024
     - CYCLES
     - RO
     - 0
     - [31:0] core cycles of the last completed job, wraps at 32 bits
   * - 0x028
     - TILE_COUNT
     - RO
     - 0
     - [15:0] K_TILES, [31:16] V_TILES, completed tiles since the last core reset

Revisions
~~~~~~~~~

ID[7:0] gives the revision, so software tells the revisions apart by one read. Release 1.0 is
revision 1, releases 1.1 to 1.4 are revision 2, and release 1.5 is revision 3. Revision 2 differs
from revision 1 only in three places: ID[7:0], the ERROR bit of IRQ_ENABLE, and the irq rule of
section Running and ending a job. Revision 3 differs from revision 2 only in ID[7:0] and
IRQ_STATUS[1]. Everything else in this document applies to all three.

A driver identifies the engine by ID[31:8] and reads the revision from ID[7:0], so a driver that
compares all 32 bits with 0x41544E01 does not bind to a later revision. Software must write 0 to
reserved bits. A revision 1 driver that writes 1 to IRQ_ENABLE[1] enables the error interrupt in
revision 2, and its handler, which reads only IRQ_STATUS, then finds no cause while irq stays high.
In revision 3 that handler finds IRQ_STATUS[1] set. A revision 1 or 2 driver that tests IRQ_STATUS
against 1 or 0 as a whole word, rather than bit 0 alone, reads 2 or 3 in revision 3 while an ERROR
bit is set. A driver that writes back the value it read from IRQ_STATUS to clear DONE is unaffected,
since writes to bit 1 are ignored.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - item
     - revision 1
     - revision 2
     - revision 3
   * - ID
     - 0x41544E01
     - 0x41544E02
     - 0x41544E03
   * - IRQ_ENABLE
     - [0] DONE, bit 1 reads 0 and ignores writes
     - [0] DONE, [1] ERROR, both RW with reset 0
     - as revision 2
   * - IRQ_STATUS
     - [0] DONE, bit 1 reads 0
     - [0] DONE, bit 1 reads 0
     - [0] DONE, [1] ERROR, read-only, the OR of the ERROR bits
   * - irq
     - IRQ_STATUS.DONE AND IRQ_ENABLE.DONE
     - (IRQ_STATUS.DONE AND IRQ_ENABLE.DONE) OR (any ERROR bit set AND IRQ_ENABLE.ERROR)
     - (IRQ_STATUS.DONE AND IRQ_ENABLE.DONE) OR (IRQ_STATUS.ERROR AND IRQ_ENABLE.ERROR), the same
       value as revision 2

A read of IRQ_STATUS returns ERROR's state at the edge that accepts the address, as a read of
ERROR does, so an error that sets in that cycle shows in the next read.

Release 1.3, the 1.2 GHz grade, is revision 2 as well, with ID 0x41544E02: its RTL is release
1.1's, so the register map, every port's transfers in order and value, and every latency in
cycles are release 1.1's, and CYCLES reads the same count for the same traffic. Only the clocks
differ: core_clk 0.833 ns and cfg_clk 1.666 ns, against 0.943 and 1.886 ns. A job's time in
nanoseconds is CYCLES times the core period, so software that converts CYCLES to time must know
the grade, which the engine does not report; the chip's configuration gives it. A row of the
workload takes 523 cycles in both grades, 435.7 ns at 1.2 GHz and 493.2 ns at 1.06 GHz.

Release 1.4, the 1.2 GHz grade with spare cells, is revision 2 with ID 0x41544E02 as well, and
its register map, transfers, latencies and CYCLES are release 1.3's. In release 1.4 ID[7:0] is
metal-programmable. Each of its bits is set by a pair of tie cells in the layout rather than by a
constant, so that a later metal-only change can alter the revision without new base layers.
Release 1.5 is such a change. It is release 1.4's layout with new metal, so its clocks, register
map apart from IRQ_STATUS[1], transfers, latencies and CYCLES are release 1.4's. A driver reads the
revision from ID[7:0] in every release.

BUSY, K_VALID, V_VALID, CYCLES and TILE_COUNT are core state. A core reset clears them and a cfg
reset leaves them. CORE_RESET reads 1 from the first core edge at which core_rst_n is sampled low
until the first edge at which it is sampled high. The other registers are cfg state, which a cfg
reset returns to the values above and a core reset leaves.

Jobs
----

Starting a job
~~~~~~~~~~~~~~

Software loads a K tile and a V tile, writes ROW_COUNT and SCORE_SCALE, and writes 1 to
CTRL.START. Before the START it must see both counts in TILE_COUNT advance past their values from
before the load, because a valid bit alone can come from the previous tile of its kind.

The START write takes effect at a cfg edge, and the core takes the request at the next core edge,
one core cycle later. If STATUS.CORE_RESET reads 1 when the write takes effect, the request goes no
further and sets START_BUSY. Otherwise the core checks it at its own edge and
refuses it if any of the following holds, setting the bit of every cause that applies.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - cause
     - condition at the core's START edge
   * - START_BUSY
     - a job runs, including a job whose last output beat is accepted at that same edge
   * - START_NO_TILE
     - K valid or V valid is clear, or a tile beat leaves the input register at that edge
   * - ZERO_ROWS
     - ROW_COUNT is 0

A refused START starts nothing and leaves a running job as it was. An accepted START sets BUSY at
that edge and samples ROW_COUNT and SCORE_SCALE. Writes take effect one at a time, so every write
that took effect before the START write is seen, and later writes apply only to the next job.

Running and ending a job
~~~~~~~~~~~~~~~~~~~~~~~~

A job accepts exactly ROW_COUNT complete query rows. Query beats that waited for the START belong
to the job. The job ends at the core edge at which its last output beat is accepted. At that edge
BUSY clears and CYCLES is written with the number of core cycles from the START edge to that edge,
and the done event sets IRQ_STATUS.DONE.

In revision 1, irq is IRQ_STATUS.DONE AND IRQ_ENABLE.DONE, and stays high until software clears
either bit. In revision 2, irq is (IRQ_STATUS.DONE AND IRQ_ENABLE.DONE) OR (any ERROR bit set AND
IRQ_ENABLE.ERROR), and stays high until software clears the bits or the enables concerned. irq is a
function of cfg registers only. It is low while the cfg logic is in reset, and otherwise changes
only after a cfg edge at which one of its bits changes, one clock-to-output delay later. It can
glitch when one term falls and another rises at the same edge, so the chip samples it with a cfg_clk
register, and synchronizes only that register's output into another clock domain. "irq is high from
an edge" means that it is high when sampled at the next cfg edge. A driver that sleeps on irq after
writing START sets both enables, and reads IRQ_STATUS and ERROR on waking to find the cause. In
revision 3, irq is (IRQ_STATUS.DONE AND IRQ_ENABLE.DONE) OR (IRQ_STATUS.ERROR AND IRQ_ENABLE.ERROR),
the same value as in revision 2, so every source of irq has its bit in IRQ_STATUS and one read of
IRQ_STATUS names the cause.

A job aborted by a core reset raises no event, in either revision, so whatever asserts core_rst_n
must also wake a driver that waits on irq.

Errors
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 20 40 34

   * - bit
     - name
     - raised when
     - outcome
   * - 0
     - RESERVED_TUSER
     - a beat with TUSER 3 leaves the input register
     - the beat is dropped, with no effect on units, counts or the job
   * - 1
     - BAD_TLAST
     - a unit is dropped under the TLAST rules
     - the query row is not used, or the tile stays invalid
   * - 2
     - START_NO_TILE
     - a START finds a tile invalid or loading
     - nothing starts
   * - 3
     - START_BUSY
     - a START finds a job running, or the core in reset
     - nothing starts, and a running job continues
   * - 4
     - ZERO_ROWS
     - a START finds ROW_COUNT at 0
     - nothing starts
   * - 5
     - QUERY_DROPPED
     - a query beat leaves the input register while no job runs and a tile is invalid
     - the beat is dropped

RESERVED_TUSER, BAD_TLAST and QUERY_DROPPED are raised at the core edge at which their beat leaves
the input register, a refusal at the core's START edge, and done at the edge of the job's last
output beat. A unit cut by a beat of another kind is dropped when that beat leaves, so not while a
tile beat waits during a job. Each error and the done event is raised in the core and reaches its
sticky bit within two cfg cycles. A bit once set stays set until software writes 1 to it. A read
accepted two cfg cycles or more after the event returns the bit set. START_BUSY from a START written
while CORE_RESET reads 1 is set at the edge at which the write takes effect. In revision 2, irq
rises at the edge at which an ERROR bit sets while IRQ_ENABLE.ERROR is 1, for every cause alike.
Dropped query beats and cut units while the stream drains after a core reset therefore raise irq
when the enable is set.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - requests
     - outcome
   * - a read accepted at the edge at which a write to the same register takes effect
     - the read returns the value from before the write
   * - write address and write data in either order or together
     - the same write, taking effect once both are held and no response is pending
   * - a second write address or write data while the first is held
     - waits, with its ready low, until the held write takes effect
   * - a write 1 to clear and a new event of the same bit at one edge
     - the bit stays set
   * - two events of one kind in consecutive core cycles
     - the bit is set
   * - events of different kinds in one cycle
     - every bit concerned is set
   * - a START with several refusal causes
     - every cause is set and nothing starts
   * - a START at the edge that accepts the job's last output beat
     - START_BUSY, and the job ends normally
   * - a START at an edge at which a tile beat is written
     - START_NO_TILE
   * - a START taken by the core just before a core reset acts
     - the reset aborts whatever it started, and no done is raised
   * - a START whose write takes effect at the core edge at which core_rst_n is first sampled low
     - CORE_RESET still reads 0 at that edge, so the request is passed on. The core checks it at
       its next edge, the last before its logic is reset, and sets every refusal cause that
       applies. A job that it starts is aborted with no done.
   * - score writer, softmax and value array on one score bank
     - a fixed priority decides the order, which changes only the timing, and the output is
       the same bit for bit

The following rows apply to revision 2. Each names cfg edges, at which the sticky bits and
IRQ_ENABLE change.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - requests
     - outcome
   * - an error and the done event setting their bits at one edge
     - both bits are set, and irq is high from that edge if either enable applies
   * - a write 1 to clear of an ERROR bit at the edge at which a new error of the same bit sets it
     - the bit stays set, and irq stays high while IRQ_ENABLE.ERROR is 1
   * - a write 1 to clear of the last set ERROR bit, with IRQ_STATUS.DONE clear or its enable 0
     - irq falls at the edge at which the write takes effect
   * - IRQ_ENABLE written at the edge at which an error sets its bit
     - both take effect at that edge, and irq follows the new enables and the set bit from that
       edge
   * - IRQ_ENABLE.ERROR written 0 with ERROR bits set
     - irq falls at that edge unless IRQ_STATUS.DONE and IRQ_ENABLE.DONE are both 1. The bits
       stay set, and irq rises again when the enable is written 1.
   * - a cfg reset alone with an ERROR bit set
     - irq is low from the second edge at which cfg_rst_n is sampled low. ERROR and IRQ_ENABLE
       read 0 after the reset, unless an event within one cfg cycle of the reset's end sets its
       bit (section Resets), and irq stays low until a set bit meets its enable.
   * - a core reset alone with an ERROR bit set
     - the bit and IRQ_ENABLE are unchanged. During the reset the sticky bits change only
       through events raised before it and through START_BUSY from a START written during it,
       and irq follows them. A done event raised before the reset can thus raise irq during it.
   * - the first access after a cfg reset ends
     - is accepted. ID reads its revision's value (0x41544E02 in revision 2, 0x41544E03 in
       revision 3), IRQ_ENABLE, IRQ_STATUS and ERROR read 0, and a write of IRQ_ENABLE takes
       effect as at any other time.
   * - the first access after a core reset ends
     - is accepted as during the reset. ERROR and IRQ_STATUS read their values from before the
       reset together with any bits set during it as the row above says, and IRQ_ENABLE and ID
       read as before.

Resets
------

The logic of a domain runs normally at the first two edges of its clock at which its reset port is
sampled low, and is reset at every edge from the third such edge to the second edge at which the
port is sampled high. Its ready and valid outputs are low from the second edge sampled low until the
second edge sampled high, so a transfer can still complete at the second edge sampled low, and the
first transfer after the reset completes at the third edge sampled high. Each reset port must be low
for at least four cycles of its own clock. No port accepts a transfer while the logic behind it is
in reset, and every port accepts again from the first cycle after its reset ends.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - seen at
     - core reset alone
     - cfg reset alone
   * - input stream
     - s_axis_tready low. A beat held in the input register is lost.
     - unchanged, and tile loads and query rows go on
   * - output stream
     - m_axis_tvalid low. Beats in the FIFO are lost.
     - unchanged
   * - job
     - aborted, with no done event and no irq. BUSY, K_VALID, V_VALID, CYCLES and TILE_COUNT
       read 0, and CORE_RESET reads 1.
     - a running job completes with the parameters it sampled, and BUSY and CYCLES follow it
   * - register slave
     - unchanged. The cfg registers keep their values, and a START is refused with START_BUSY.
     - every ready and valid output low. A write that takes effect at the second edge at which
       cfg_rst_n is sampled low is kept, but its response is never given, so a START written
       there can start a job. Every other transfer in progress is abandoned, and the cfg
       registers return to their reset values.
   * - irq
     - follows the sticky bits, which change only through events raised before the reset and,
       in revision 2, START_BUSY from a START written during it
     - low
   * - core events
     - an event raised up to the second edge at which core_rst_n is sampled low sets its bit,
       and none is raised after it
     - an event raised while the cfg side is in reset, or within one cfg cycle of its start or
       end, can be lost

When both resets are asserted, each domain behaves as in its own column. After both have ended,
every register holds its reset value, unless a write took effect or an event set a bit after the
cfg reset ended. The two resets may be released in either order, and the
domain still in reset behaves as its column says until it is released.

In revision 2, both resets together with an ERROR bit set and IRQ_ENABLE.ERROR at 1 take irq low
from the second edge at which cfg_rst_n is sampled low, as the cfg reset alone does. IRQ_ENABLE
reads 0 after the cfg reset, so irq stays low until software writes an enable and a set bit meets
it. A job that the core reset finds running, or that a START passed on just before it started, is
aborted with no done event. The first START after the core reset is handled by the rule of section
Starting a job. If CORE_RESET reads 0 when its write takes effect, the core checks it at its next
edge, by which time the core logic is out of reset. The reset has cleared both tiles, so the START
is refused with START_NO_TILE, and with ZERO_ROWS as well while ROW_COUNT holds the 0 that the cfg
reset left in it. Query beats taken after the core reset are dropped with QUERY_DROPPED until both
tiles are loaded again.

After a core reset the stream may still carry the rest of an aborted job. While both tiles are
invalid its query beats are dropped with QUERY_DROPPED, and a unit cut by the reset is dropped
with BAD_TLAST, so the stream drains until the next tiles arrive. Software then clears ERROR,
reloads both tiles, and waits for both counts in TILE_COUNT to advance before the next START.
In revision 2 these drops raise irq while IRQ_ENABLE.ERROR is 1. Software that sleeps on irq
therefore writes IRQ_ENABLE.ERROR to 0, reloads both tiles and waits for both counts to advance,
by which time the stream has drained because it is in order, then clears ERROR and IRQ_STATUS,
sets the enables and writes START.
