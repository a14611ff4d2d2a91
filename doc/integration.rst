attn_engine integration notes
=============================

``attn_engine`` is delivered as one hard macro, which the chip instantiates 32 times, once for each
head group. The hand-off holds the GDS, the abstract LEF, the final netlist, the SPEF, the SDC of
each mode and a Liberty view at SS, TT and FF. The outline is fixed at RTL freeze. The die is
210.384 um wide and 133.11 um tall, with a core of 206.064 by 128.79 um inside a margin of
2.16 um, sized from the first synthesis (run 01, *First synthesis and the lane count*). The ports
and registers are specified in *Interface*.

Stream data and ordering
------------------------

The tile fetch buffer delivers K already transposed. Beat 8d + j of a K tile carries keys 16j to
16j + 15 at dimension d, one key a byte. V arrives by key, four beats a key, and query rows arrive
as four beats of 16 elements. *Interface*, section Input stream, gives the byte order.

All three kinds share one stream, and the engine holds off tile beats while a job runs. The stream
must therefore follow this order:

#. the K tile and the V tile of a job, in either order,
#. the job's ROW_COUNT query rows,
#. only then the tiles of the next job.

A tile beat placed ahead of a job's last query row waits in the engine's input register until the
job ends, and the job never ends because its remaining rows are behind that beat. The stream is
then blocked for good. A core reset is the recovery, and both tiles must then be sent again.

Software must not rely on STATUS.K_VALID and STATUS.V_VALID alone before a START, since a V tile
that has not started yet leaves the previous one valid. It reads TILE_COUNT before the tiles are
sent and sets CTRL.START only after both K_TILES and V_TILES have advanced. A START during a
partly loaded tile is refused with START_NO_TILE.

The engine's core reset does not reset the fetch buffer. After a core reset the rest of an aborted
job drains. Its query beats are dropped while the tiles are invalid, and a tile or row cut by the
reset is dropped at its TLAST. Software clears ERROR after the reset, in which QUERY_DROPPED and
BAD_TLAST are then expected.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - port
     - period
     - requirement on the chip
   * - core_clk
     - 0.943 ns
     - 1.06 GHz
   * - cfg_clk
     - 1.886 ns
     - core_clk divided by 2 from the same source, rising edges aligned with core_clk

The engine times every path between its two domains at one core period and has no synchronizer,
so the two clock ports must stay close in time. The skew between the arrival at the core_clk port
and at the cfg_clk port must be at most 20 ps in either direction, at every corner and at each of
the 32 instances. The engine's SDC adds these 20 ps to the uncertainty of the paths between the
domains. The Liberty view does not contain those paths, so chip timing will not find a violation
by itself, and the chip must check this limit as a skew bound between the two clock pins of every
instance.

In scan shift both clocks run at 10 ns in phase, with scan_en at 1. scan_en must be 0 in
functional mode.

The Liberty view is based on these port budgets, measured from the mean clock arrival at the
block's registers. In sign-off run 06 that mean is 225 ps after the core_clk port and 91 ps after
the cfg_clk port at SS (160 ps and 64 ps at TT). The port registers stand within 6.3 ps of it, and
the core_clk tree has 34.8 ps of skew.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - clock
     - input delay
     - output delay
   * - s_axis, m_axis, core_rst_n
     - core_clk
     - 425 ps
     - 380 ps
   * - s_axil, irq, cfg_rst_n
     - cfg_clk
     - 940 ps
     - 940 ps
   * - every port in scan shift
     - both
     - 4 ns
     - 4 ns

Resets
------

core_rst_n and cfg_rst_n are active low and synchronous to core_clk and cfg_clk. Each must be held
low for at least four cycles of its own clock, and each port has one register load. Either reset
can be asserted alone, and the two can be released in either order. A core reset aborts a job
and clears both tiles. A cfg reset returns the registers to their reset values while a running
job completes. *Interface*, section Resets, gives the full behaviour.

Power
-----

The block's VDD and VSS pins are its M9 straps, 1.6 um wide at a pitch of 21.6 um, and M8 and M9
carry only power.

The static IR drop inside the block is measured from its own M9 pins, at the workload's power at
TT with 2 mW for each 256x64 macro and 3.5 mW for each 256x128. The limit is 3% of each rail, and
the grid is sized for about 2%. Sign-off run 06 measured 0.42% on VDD (2.95 mV) and 0.41% on VSS
(2.84 mV). The drop of the chip's grid down to the M9 pins is not included, and comes on top of
these figures.

The block draws 63.13 mW at TT in the workload, 45.94 mW of it in the SRAM macros (sign-off
run 06). The power and IR figures rest on assumed macro powers and the macros' typical-only
views, and are estimates.

M7 reservation
--------------

One third of the M7 tracks over the block are reserved for the chip's cluster buses, in vertical
stripes spread evenly across the block, ten stripes 7.013 um wide at a pitch of 21.038 um. The
abstract LEF leaves these stripes open and obstructs the rest of M7, which holds the engine's own
M7 wiring and its power vias between M6 and M8. The chip's router may therefore route M7 over
the block only inside the stripes, whose exact positions are the openings in that obstruction.
M1 to M6 are obstructed over the whole block.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - ports
   * - west
     - s_axis_tdata, s_axis_tuser, s_axis_tlast, s_axis_tvalid, s_axis_tready, below the K macros
   * - east
     - m_axis_tdata, m_axis_tlast, m_axis_tvalid, m_axis_tready, below the V macros
   * - south
     - s_axil, irq, scan_en, scan_in, scan_out, core_clk, cfg_clk, core_rst_n, cfg_rst_n
   * - north
     - none

Pin layers and positions are given by the abstract LEF. Every port that switches has its own
buffer inside the block.

Scan
----

The block has eight full-scan chains from scan_in[7:0] to scan_out[7:0], enabled by scan_en. They
hold 7,942 flip-flops, 992 or 993 in each chain (sign-off run 06). A chain that passes from the
core_clk tree to the cfg_clk tree does so through a lockup latch inside the block, so the chip can
shift all chains with both clocks in phase. There are 2 such latches. Each chain ends on an AND
with scan_en, so scan_out reads 0 in functional mode.

The chains are paired with the scan pins in west-to-east order, so scan_in[i] does not always lead
to scan_out[i]. The pattern generator must use the pairs of the table, which the stitch of the
layout of sign-off run 06 gave.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - scan input
     - scan output
     - flip-flops
   * - scan_in[0]
     - scan_out[5]
     - 993
   * - scan_in[1]
     - scan_out[0]
     - 992
   * - scan_in[2]
     - scan_out[1]
     - 993
   * - scan_in[3]
     - scan_out[2]
     - 993
   * - scan_in[4]
     - scan_out[3]
     - 993
   * - scan_in[5]
     - scan_out[4]
     - 992
   * - scan_in[6]
     - scan_out[6]
     - 993
   * - scan_in[7]
     - scan_out[7]
     - 993
