attn_engine integration notes
=============================

``attn_engine`` is delivered as one hard macro, which the chip instantiates 32 times, once for each
head group. The hand-off holds the GDS, the abstract LEF, the final netlist, the SPEF, the SDC of
each mode and a Liberty view at SS, TT and FF. The outline is a rectangle 1.6 wide by 1 tall and
is fixed at RTL freeze. Its size is to be measured by the first synthesis and will be entered here
with the frozen outline. The ports and registers are specified in *Interface*.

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
block's registers.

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

The block's VDD and VSS pins are its M9 straps, and M8 and M9 carry only power. The strap pitch
is to be filled from the layout.

The static IR drop inside the block is measured from its own M9 pins, at the workload's power at
TT with 2 mW for each 256x64 macro and 3.5 mW for each 256x128. The limit is 3% of each rail, and
the grid is sized for about 2%. The block's figure is to be filled from the sign-off ir check.
The drop of the chip's grid down to the M9 pins is not included, and comes on top of this figure.

M7 reservation
--------------

One third of the M7 tracks over the block are reserved for the chip's cluster buses, in vertical
stripes spread evenly across the block at a pitch of about 21.6 um. The abstract LEF leaves these
stripes open and obstructs the rest of M7, which holds the engine's own M7 wiring and its power
vias between M6 and M8. The chip's router may therefore route M7 over the block only inside the
stripes, whose exact positions are the openings in that obstruction. M1 to M6 are obstructed over
the whole block.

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

Pin layers and positions are given by the abstract LEF.

Scan
----

The block has eight full-scan chains from scan_in[7:0] to scan_out[7:0], enabled by scan_en, with
lengths within 5% of each other. A chain that passes from the core_clk tree to the cfg_clk tree
does so through a lockup latch inside the block, so the chip can shift all chains with both clocks
in phase. The chain lengths are to be measured by the scan insertion run.
