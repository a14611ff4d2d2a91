attn_engine integration notes
=============================

``attn_engine`` is delivered as one hard macro, which the chip instantiates 32 times, once for each
head group. The outline is fixed at RTL freeze. The die is 210.384 um wide and 133.11 um tall,
with a core of 206.064 by 128.79 um inside a margin of 2.16 um, sized from the first synthesis
(run 01, *First synthesis and the lane count*). The ports and registers are specified in
*Interface*. Releases 1.6 and 1.7 have outlines of their own, which sections Release 1.6 and
Release 1.7 give, and release 1.8 takes release 1.7's. Every figure below that rests on the SRAM macros' typical-only views is an
estimate, and section Estimates lists them.

Hand-off views
--------------

``make views`` builds every view into ``build/views`` from the final layout, the database after
the Vt recovery stage.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - file
     - holds
     - made from
   * - attn_engine.gds
     - the layout, with the kit's standard-cell layouts and an empty cell for each fakeram macro
     - the final DEF streamed with the kit's cell GDS (``make gds``)
   * - attn_engine.lef
     - the abstract: outline, pins, power pins and obstructions
     - the final database (``make lef``), compared with the final DEF by ``make check-lef``
   * - attn_engine_ss.lib, attn_engine_tt.lib, attn_engine_ff.lib
     - one timing model of cell attn_engine at each corner
     - ``write_timing_model`` on the final layout and its parasitics (``make liberty``)
   * - attn_engine.v
     - the final netlist, one flat module with the scan chains, clock trees, hold buffers and the
       fill, decap and tap instances, without supply nets
     - a copy of the final netlist
   * - attn_engine_ss.spef, attn_engine_tt.spef, attn_engine_ff.spef
     - the parasitics of every net
     - the extraction in the session of that corner's Liberty view (``make liberty``)
   * - attn_engine_func.sdc, attn_engine_shift.sdc
     - the constraints of the func and shift modes, in ps
     - ``write_sdc`` after the timer read each mode on the slow-corner layout (``make sdc-views``)
   * - attn_engine_vt_leakage.rpt
     - the Vt mix and leakage at TT before and after Vt recovery, the recovery's timing, and each
       LVT and SLVT cell with its slack and outcome
     - the post-route and final databases with their parasitics (``make vt-report``)

Layout views
~~~~~~~~~~~~

The GDS contains the kit's layouts of the standard cells and the routing of the final DEF. The
fakeram macros have no layout in the kit, so their cells in the GDS are empty, and the chip must
merge the SRAM layouts into them by cell name (fakeram_256x64 and fakeram_256x128).

The LEF describes MACRO attn_engine of CLASS BLOCK, 210.384 by 133.11 um, with its origin at the
lower left corner and SYMMETRY X Y. It holds every signal pin with its direction, use, layer and
shape as in the final layout, and VDD and VSS on the M9 straps. M1 to M6, M8 and V1 to V7 are
obstructed over the whole block, with a window of 0.072 um around each signal pin on M4 and M5, so
that a wire from outside reaches the pin along its track. M7 is obstructed everywhere except the
ten reserved stripes, and M9 carries only the power pins. The block may be mirrored in either
axis, because each mirror puts every stripe on a stripe. A rotation would turn the stripes across
the chip's buses.

Timing views
~~~~~~~~~~~~

Each Liberty file holds one cell, attn_engine, written by ``write_timing_model`` from the final
layout and its extracted parasitics, in a session that loads only that corner's cell libraries.
It is written from the functional constraints without their ``set_driving_cell``, so that the
chip's own driver is not counted twice. The models contain:

- setup and hold arcs at the inputs, which include the block's derates,
- early and late clock-to-output arcs at the outputs from the clock pins, which take the top's
  derate,
- the clock insertion of core_clk and cfg_clk as clock-tree-path arcs,
- the internal register paths only as a minimum period on each clock pin,
- no power data.

The models cover the functional mode only. scan_en is held at 0, so scan_en and scan_out have no
arcs, and scan_in keeps the setup and hold arcs to the scan inputs of its first flip-flops.
``make check-timing-model`` times each model in a top of its own against the flat block with its
SPEF at 15 ports and each corner, and passes within 2 ps of optimism or 1% of the period. Hold at
irq reads 6 to 11 ps worse in the model than in the block, which is pessimistic.

Each SPEF is extracted in the session that writes that corner's model. The platform has a single
rule set, so the three files hold the same parasitics to within rounding. The SDC views are the
mode constraints as the timer resolved them on the slow-corner layout. Each port delay therefore
names a reference register (``-reference_pin``), and the files source nothing.

Pins
----

The input stream enters on the west edge below the K macros, the output stream leaves on the east
edge below the V macros, and every other port is on the south edge. The north edge has no pins.
The table gives the span of pin centres along the edge for each port, with x for the south edge
and y for the west and east edges, measured from the lower left corner of the block. Ports
interleave, so the spans of neighbouring ports can overlap, and the LEF gives each pin.

.. include:: integration_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

Every port that switches has its own buffer inside the block.

M7 reservation
--------------

One third of the M7 tracks over the block are reserved for the chip's cluster buses, in ten
vertical stripes 7.013 um wide at a pitch of 21.038 um, each centred in its pitch. The stripes
run over the whole height of the block. The abstract LEF leaves them open and obstructs the rest
of M7, which holds the engine's own M7 wiring and its power vias between M6 and M8. The chip's
router may therefore route M7 over the block only inside the stripes.

.. include:: integration_tables.rst
   :start-after: .. begin stripes
   :end-before: .. end stripes

Power
-----

The block's VDD and VSS pins are its M9 straps, 1.6 um wide, with 21.6 um between the straps of
one net and each VDD strap 10.8 um east of a VSS strap. M8 and M9 carry only power. The straps
are not symmetric about the centre of the block, so an instance that is mirrored about the
vertical axis has them at 210.384 um minus the x of the table.

.. include:: integration_tables.rst
   :start-after: .. begin straps
   :end-before: .. end straps

The static IR drop inside the block is computed at the workload's power at TT and fed from the
block's own M9 pins. The limit is 3% of each rail, and the grid is sized for about 2%. The drop
of the chip's grid down to the M9 pins is not included and comes on top of these figures.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - rail
     - static IR drop, estimate
     - source
   * - VDD
     - 0.42% (2.95 mV)
     - release run 09
   * - VSS
     - 0.41% (2.86 mV)
     - release run 09

Sign-off takes the SRAM power that the fakeram Liberty states and adds 2 mW for each 256x64 macro
and 3.5 mW for each 256x128, 22 mW for the eight. Every part of the power below feeds the IR
drop. The Liberty part is almost all the internal energy of the SRAM clock pins, which switch at
every core edge.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - part of the power at TT on the workload
     - power (mW), estimate
     - source
   * - SRAM macros as their Liberty states
     - 23.94
     - release run 09
   * - SRAM macros, power added by sign-off
     - 22.00
     - specification
   * - standard cells, clock trees included
     - 17.17
     - release run 09
   * - total
     - 63.10
     - release run 09

Leakage at TT after Vt recovery is 1,054.3 uW, of which 1,031.2 uW is the SRAM macros'
(128.9 uW each, from their Liberty) and 23.1 uW the standard cells', as the Vt report of the
views gives it. The SRAM part is an estimate.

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
     - core_clk divided by 2 from the same source, every rising edge of cfg_clk aligned with a
       rising edge of core_clk

The SDC gives cfg_clk a period of 1.886 ns with its rising edge at 0 and its falling edge at
0.943 ns, the same waveform origin as core_clk. The chip must deliver this phase at the cfg_clk
port, and not the inverted one.

The engine times every path between its two domains at one core period and has no synchronizer,
so the two clock ports must stay close in time. The skew between the arrival at the core_clk port
and at the cfg_clk port must be at most 20 ps in either direction, at every corner and at each of
the 32 instances. The engine's SDC adds these 20 ps to the uncertainty of the paths between the
domains. The Liberty view does not contain those paths, so chip timing will not find a violation
by itself, and the chip must check this limit as a skew bound between the two clock pins of every
instance.

In scan shift both clocks run at 10 ns in phase, with scan_en at 1. scan_en must be 0 in
functional mode.

Port budgets
------------

The port budgets are measured from the mean clock arrival at the block's registers. In release
run 09 that mean is 234 ps after the core_clk port and 124 ps after the cfg_clk port at SS (166 ps
and 89 ps at TT). The port registers stand within 13.1 ps of it, and the clock trees have
39.6 ps of skew. The Liberty views carry each clock's insertion from the port to the earliest and
the latest register as clock-tree-path arcs.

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

irq is a combinational function of cfg registers and can glitch after a cfg edge. The chip
therefore samples it with a cfg_clk register, against which its 940 ps output delay is timed, and
synchronizes only that register's output into another clock domain.

Hold margin
-----------

The post-route timing stage repairs hold to +13 ps at FF on the extracted layout, and the block
keeps a floor of +10 ps of its own. Flat timing of the chip reads hold on paths inside a block 4
to 6 ps worse than the block timed alone, so the floor keeps those paths positive in the chip's
timing.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - slack
     - final layout, flow timing
     - release run 09
   * - setup at SS
     - +10.04 ps
     - +12.7 ps
   * - hold at SS
     - +21.80 ps
     - +20.2 ps
   * - hold at FF
     - +13.01 ps
     - +12.3 ps

The flow's figures are those of the Vt recovery stage on the final layout.

Resets
------

core_rst_n and cfg_rst_n are active low and synchronous to core_clk and cfg_clk. Each reset port
has one register load. *Interface*, section Resets, gives the edges at which the logic behind a
port is in reset. Either reset can be asserted alone, and the two can be released in either order.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - reset
     - clock
     - minimum length, asserted low
   * - core_rst_n
     - core_clk
     - 4 core_clk cycles (3.772 ns in functional mode)
   * - cfg_rst_n
     - cfg_clk
     - 4 cfg_clk cycles, which are 8 core_clk cycles (7.544 ns in functional mode)

A core reset aborts a job and clears both tiles. A cfg reset returns the registers to their reset
values while a running job completes. No port accepts a transfer while the logic behind it is in
reset. *Interface*, section Resets, gives the full behaviour.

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

Scan
----

The block has eight full-scan chains from scan_in[7:0] to scan_out[7:0], enabled by scan_en. A
chain that passes from the core_clk tree to the cfg_clk tree does so through a lockup latch inside
the block, so the chip can shift all chains with both clocks in phase. Each chain ends on an AND
with scan_en, so scan_out reads 0 in functional mode.

The chains take the flip-flops in slices from west to east, and the stitch pairs them with the
scan pins, so scan_in[i] need not lead to scan_out[i]. The pattern generator must use the pairs of
the table, traced through the final netlist. A chain with an odd number of flip-flops returns the
shifted data inverted at its scan output, because each scan flip-flop feeds the next from its
inverted output.

.. include:: integration_tables.rst
   :start-after: .. begin scan
   :end-before: .. end scan

Release 1.1
-----------

Release 1.1 is revision 2 of *Interface*: IRQ_ENABLE[1] enables an interrupt on any ERROR bit,
and ID reads 0x41544E02, whose low byte is the revision. It is release 1.0's final layout changed
by an ECO, and ``make views`` builds its views into ``build/eco/irq_error/views`` under the same
file names. Everything above holds for release 1.1 except what this section lists. Driver
changes are in *Interface*, sections Revisions and Resets.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - release 1.1 against release 1.0
   * - abstract LEF
     - Byte for byte the same: outline, pins, power pins, obstructions and the M7 stripes. A chip
       floorplan made with release 1.0 takes release 1.1 unchanged, and so do the pin, stripe and
       strap tables.
   * - Liberty models
     - Changed at irq, cfg_clk and every AXI4-Lite port, by up to 1.5 ps at scan_in, and by no
       more than 0.5 ps at the stream ports and core_rst_n. irq's arcs now start at the error bits and the error enable as well. At
       SS the largest change is 83 ps, in the tables of s_axil_araddr, since the read decode was
       taken whole into the ECO's cones. irq's later arc from cfg_clk reads 390 ps rising and 457 ps
       falling at the first index of its tables, against 350 ps and 335 ps in release 1.0. Chip
       timing must use release 1.1's models for the cfg_clk paths and irq.
   * - netlist, SPEF, GDS
     - The ECO's layout: 94 cells added (86 of the read decode and irq, the error enable flip-flop
       and 7 hold buffers) and 14 removed, with no cell of release 1.0 moved or resized, and 189
       nets routed again. The figure below shows the added cells.
   * - SDC views
     - The same constraints, resolved on the ECO's layout.
   * - timing
     - Sign-off gives setup +12.7 ps at SS, and hold +20.2 ps at SS and +12.6 ps at FF (release
       run 11). The ECO stage's own timing is +10.04, +21.80 and +13.06 ps, so the block keeps
       its hold floor of 10 ps at FF. The mean cfg_clk arrival at the registers is 124.7 ps at SS,
       0.6 ps later than in release 1.0, and the core_clk arrival is unchanged.
   * - Vt mix and leakage report
     - Gives both layouts and the ECO's summary. Standard-cell leakage at TT is 23.143 uW, against
       23.139 uW.
   * - scan
     - The error enable flip-flop is in the chain from scan_in[2], between two register-file
       flip-flops on cfg_clk. That chain has 994 flip-flops, and its scan_out is no longer
       inverted. The table below replaces release 1.0's scan table.

.. figure:: figures/eco_irq_error.png
   :width: 60%

   The ECO's final layout around the added cells, which are drawn highlighted, at the south
   edge next to the AXI4-Lite pins. Drawn by ``make eco-picture`` from the layout of release run
   11.

.. include:: integration_tables_irq_error.rst
   :start-after: .. begin scan
   :end-before: .. end scan

Release 1.2
-----------

Release 1.2 is release 1.1's final layout with cells swapped to higher-Vt twins of the same
footprint and pins, to lower leakage. Its function, registers and ID are release 1.1's, and ``make
views`` builds its views into ``build/eco/leakage/views`` under the same file names. Everything
above, with the Release 1.1 section, holds for release 1.2 except what this section lists.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - release 1.2 against release 1.1
   * - abstract LEF
     - Byte for byte the same.
   * - Liberty models
     - Changed only at core_clk, by up to 1.3 ps at TT and 1.5 ps at FF, and not at SS beyond
       0.5 ps. The block's views carry no leakage figure, so leakage comes from the Vt report.
   * - netlist, SPEF, GDS
     - 3,156 cells change master (3,132 LVT to RVT, 23 SLVT to LVT, 1 SLVT to RVT). No cell is
       added, removed or moved and no wire changes, so the SPEF differs only in the cell names of
       its pin entries. The GDS differs in the cells' implant layers.
   * - SDC views
     - The same.
   * - timing
     - Sign-off gives setup +15.0 ps at SS, and hold +20.2 ps at SS and +12.6 ps at FF (release
       run 13), against +12.7, +20.2 and +12.6 ps for release 1.1. The stage's own timing, one
       corner's views a session, is +10.02, +21.80 and +11.09 ps, the last being release 1.1's
       own worst endpoint at FF, which the swaps left as it was.
   * - Vt mix and leakage report
     - Gives both layouts and the stage's summary. Standard-cell leakage at TT is 19.688 uW,
       against 23.143 uW, with SLVT 2.09% and RVT 92.02% of the cells.
   * - scan
     - The chains are release 1.1's.

.. figure:: figures/vt_leakage.png
   :width: 80%

   Release 1.2's final layout with SLVT cells in cyan, LVT cells in yellow and RVT cells in the
   plain colour. The SLVT and LVT cells that stay hold the product stages of both MAC arrays,
   the softmax sums and the output stage's rounding. Drawn by ``make leakage-picture`` from the
   layout of run 12, which the release run rebuilt byte for byte.

Release 1.3
-----------

Release 1.3 is the 1.2 GHz grade of the same hard macro: core_clk 0.833 ns and cfg_clk 1.666 ns,
built anew from release 1.1's RTL with release 1.2's outline, pins, power pins and M7 stripes, so
that the chip places either grade in the same site. It is revision 2 of *Interface*, with
release 1.1's registers, ID, transfers and cycle counts. ``make views`` builds its views into
``build/grade/1200mhz/views`` under the same file names. Everything above, with the sections of
releases 1.1 and 1.2, holds for release 1.3 except what this section lists. The sign-off figures
come from release run 18, which gave the figures of run 17 on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - release 1.3 against release 1.2
   * - clocks
     - core_clk 0.833 ns (1.2005 GHz) and cfg_clk 1.666 ns, core_clk divided by 2 with rising
       edges aligned, as before. The 20 ps bound on the skew between the two clock ports, the
       scan shift at 10 ns and the port delays in picoseconds are unchanged. The mean clock
       arrival at the port registers at SS is 210.3 ps after the core_clk port and 88.5 ps after
       the cfg_clk port, with every port register within 15.9 ps of it.
   * - abstract LEF
     - Byte for byte release 1.2's: outline, pins, power pins, obstructions and the M7 stripes.
       ``make grade-compare-lef`` compares outline, pins and the M7 to M9 obstructions, and fails
       on a pin moved by one track. A chip floorplan made with release 1.2 takes release 1.3
       unchanged.
   * - Liberty models
     - New models at the grade's clocks, written one corner a session as for the other releases.
       Every port's tables differ from release 1.2's, by up to 153 ps at SS (s_axis_tvalid), so
       chip timing of a 1.2 GHz engine must use release 1.3's models, and the 1.06 GHz ones must
       not stand in for them. ``make grade-views`` lists the changes pin by pin.
   * - netlist, SPEF, GDS
     - A new layout: 47,235 standard cells after recovery against release 1.2's 48,092, with
       the same macro placement, power grid and pins, placed and routed anew.
   * - SDC views
     - The functional SDC differs from release 1.0's in the two clock periods only; the shift
       mode's is release 1.0's.
   * - timing
     - Sign-off gives setup +14.7 ps at SS, hold +32.9 ps at SS and +13.3 ps at FF (at an SRAM
       input, k_ram1 wd_in[7]), and shift setup +4,686 ps at SS (runs 17 and 18). The block
       keeps its 10 ps of hold at FF. The recovery stage's own timing is +10.11, +33.49 and +14.62 ps.
   * - power and IR drop at TT on the workload
     - 71.70 mW against 63.04 mW, with the assumed macro power scaled to 2.27 and 3.97 mW for
       each 256x64 and 256x128 macro; 51.93 mW of it is the macros'. Static IR drop is 0.48% on
       VDD and 0.47% on VSS, against 0.42%. Both are estimates, as in section Estimates.
   * - leakage
     - Sign-off's leakage at TT, SRAMs included, is 1.0513 mW. The Vt report gives 18.881 uW for
       the standard cells after recovery (36.189 uW before), against release 1.2's 19.688 uW, with
       SLVT 1.94% and RVT 89.16% of the cells.
   * - scan
     - Eight chains of 992 and 993 flip-flops, as built by release 1.0's flow on the grade's
       netlist; release 1.1's table does not apply.

.. figure:: figures/vt_1200mhz.png
   :width: 80%

   Release 1.3's final layout coloured by Vt as in release 1.2's figure. Drawn by ``make
   grade-pictures`` from the layout of run 16.

Release 1.4
-----------

Release 1.4 is the 1.2 GHz grade rebuilt from RTL with spare cells and a metal-programmable
revision, for the next tape-out. Its clocks, ports, registers, ID (0x41544E02), transfers and
cycle counts are release 1.3's, and so are its outline, pins, power pins and M7 stripes, so the
chip places it in release 1.3's site without change. ``make views`` builds its views into
``build/grade/spares/views`` under the same file names. Everything above, with the sections of
releases 1.1 to 1.3, holds for release 1.4 except what this section lists. The figures come from
runs 21 and 22 on the working build; release run 24 gives them from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - release 1.4 against release 1.3
   * - abstract LEF
     - Byte for byte release 1.3's, and so release 1.2's: outline, pins, power pins, obstructions
       and the M7 stripes. ``make spares-compare-lef`` compares outline, pins and the M7 to M9
       obstructions with release 1.3's.
   * - Liberty models
     - New models at the grade's clocks, written one corner a session. Every port's tables
       differ from release 1.3's, by up to 137 ps at SS on s_axis_tdata, 64.4 ps on m_axis_tdata
       (-34 to +63 ps a bit on the late arc) and 103.8 ps on m_axis_tvalid, and scan_in[1]'s setup
       and hold arcs refer to cfg_clk, since chain 1 now starts on a cfg_clk register. The
       comparison as first released read 676 ps on m_axis_tdata, an artefact of pairing tables
       of other sizes value by value (run 25); the models themselves agree with the layout.
       Chip timing of release 1.4 must use its own models. ``make spares-views`` lists the
       changes pin by pin.
   * - netlist, SPEF, GDS
     - A new layout: 47,599 standard cells after recovery, 924 of them spares, against release
       1.3's 47,235, with the same macro placement, power grid and pins. The netlist holds the
       spare cells and the revision's tie cells as instances (``spare_NN_ROLE``,
       ``u_regs.u_revision.u_high_N`` and ``u_low_N``).
   * - timing
     - Sign-off gives setup +10.5 ps at SS (s_axis_tvalid to the input register), hold +31.9 ps at
       SS and +13.2 ps at FF, and shift setup +4,668 ps at SS (run 22). The block keeps its 10 ps
       of hold at FF. The mean clock arrival at the port registers at SS is 239.8 ps after the
       core_clk port and 85.5 ps after the cfg_clk port, with every port register within 14.1 ps
       of it.
   * - power and IR drop at TT on the workload
     - 72.09 mW against 71.70 mW: 0.10 mW more in the clock tree, 0.18 mW more in the sequential
       cells, where the spare flip-flops sit, and 0.10 mW more in combinational cells. The Vt
       report gives the 132 spare flip-flops 263 uW of internal power at the clock's rate with
       the timer's default activity, about 2.0 uW each. Static IR drop is 0.48% on VDD and 0.46%
       on VSS. All are estimates, as in section Estimates.
   * - leakage
     - The Vt report gives 17.729 uW for the standard cells after recovery (42.299 uW before),
       against release 1.3's 18.881 uW, with SLVT 1.74% and RVT 89.78% of the cells. The 924
       spares leak 0.153 uW of it. Sign-off's leakage at TT, SRAMs included, is 1.0496 mW.
   * - scan
     - Eight chains of 1,009 and 1,010 flip-flops with the 132 spare flip-flops on them, three
       lockup latches; no chain starts on a spare.
   * - revision
     - ID[7:0] comes from eight pairs of a TIEHIx1 and a TIELOx1, fixed side by side in one row at
       about (60.9, 5.9) um beside the register block's read port. Revision 2 connects bit 1 to
       its TIEHI and every other bit to its TIELO. A later metal-only change can set another
       revision by moving a bit's loads to the other cell of its pair, as the trial of run 23
       did for revision 3.
   * - spare cells
     - 66 clusters of 14 cells, 924 in all (1.94% of the cells): two SDFHx1 scan flip-flops,
       INVx1, BUFx2, NAND2x1, two NOR2x1, AOI22x1, OAI22x1, XOR2x1, TIEHIx1 and TIELOx1 in RVT,
       and an INVx1 and a NAND2x1 in LVT. Every logic cell lies within 14.3 um, Manhattan, of a
       cluster. Each spare input is on its cluster's TIELO except a spare flip-flop's SI, SE and
       CLK. Two spare flip-flops (cluster 03) are on cfg_clk and the rest on core_clk. The spare
       map below gives every cluster's place and clock leaf, written from the final layout by
       ``make spares-map``, and ``grade/spares/spares_used.txt`` lists the spares that later changes
       have taken, none in release 1.4.

The spare map below lists every cluster, from the final layout of run 21, which release run 24
rebuilt byte for byte.

.. include:: spare_map.rst

.. figure:: figures/layout_spares.png
   :width: 80%

   Release 1.4's final layout with the spare clusters (green) and the revision's tie pairs
   (orange, at the south edge below the gap between the K and score groups). Drawn by ``make
   spares-pictures`` from the layout of run 21.

Release 1.5
-----------

Release 1.5 is revision 3 of *Interface*: IRQ_STATUS[1] ERROR reads the OR of the ERROR bits, and
ID reads 0x41544E03. It is release 1.4's layout with new metal only, made by a metal-only ECO
that takes 23 spare cells into the logic and moves revision bit 0 to its TIEHI. Its clocks, ports,
pins, power pins, M7 stripes, cells and their places are release 1.4's, so the chip places it in
release 1.4's site without change and the two share their base layers. ``make views``
builds its views into ``build/eco/error_status/views``. Everything above, with the sections of
releases 1.1 to 1.4, holds for release 1.5 except what this section lists. The figures come from
runs 26 and 28 on the working build; release run 29 gives them from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - release 1.5 against release 1.4
   * - abstract LEF
     - Byte for byte release 1.4's. ``make status-compare-lef`` compares outline, pins and the M7
       to M9 obstructions with release 1.4's.
   * - Liberty models
     - Only the AXI4-Lite read side and irq change, as the table below gives arc by arc with
       ``make status-views``. The port pins keep their gate loads, since each s_axil_araddr bit is
       taken after its input buffer, and no port net's wire changed. Coupling to the rerouted
       wires beside them moves the extracted pin capacitance of 19 ports (nine s_axil_araddr, five
       s_axil_rdata and five s_axil_wdata bits) by -0.020 to +0.040 fF, -1.7% to +3.1%, at SS.
   * - netlist, SPEF, GDS
     - The same 47,599 standard cells in the same places, with 23 spares connected into the
       logic, 51 nets rerouted and a short M2 patch on one more (net277). The netlist's instance
       names are release 1.4's.
   * - timing
     - Sign-off gives setup +10.1 ps at SS on the end-of-job path (m_axis_tready to the cycle
       count, +10.6 ps in release 1.4), hold +31.9 ps at SS and +13.2 ps at FF, and shift setup
       +4,668 ps at SS. The read path from s_axil_araddr to s_axil_rdata[1] keeps 90.3 ps at SS,
       irq 285.1 ps (run 26).
   * - power and IR drop at TT on the workload
     - 72.09 mW, as release 1.4 (72.0937 against 72.0934 mW), IR drop 0.48% on VDD and 0.46% on
       VSS. Estimates, as in section Estimates.
   * - leakage
     - 17.728 uW for the standard cells, against 17.729 uW; the Vt mix is release 1.4's (SLVT
       1.74%, RVT 89.78%).
   * - scan
     - Release 1.4's chains. The new logic is combinational and the spare flip-flops are unused.
   * - spare cells
     - 23 of the 924 spares are used, in clusters 03, 04, 15, 02 and 16, as the map below marks
       and ``eco/error_status/spares_used.txt`` lists; 769 logic spares remain, with every LVT
       spare and every spare flip-flop.

.. list-table:: Liberty arcs of release 1.5 that differ from release 1.4 by more than 0.5 ps at SS, largest change over the tables, TT and FF in parentheses
   :header-rows: 1
   :widths: 22 22 14 42

   * - pins
     - arc
     - change
     - reason
   * - cfg_clk
     - minimum_period
     - 141.6 ps (91.0, 64.0)
     - the longest cfg_clk path, s_axil_araddr to s_axil_rdata[1], now passes an INV and a NAND2
       at D; 1.666 ns is still met
   * - s_axil_araddr[11:0]
     - setup_rising on cfg_clk
     - up to 78.2 ps (47.2, 30.5)
     - the same read path, and the address buffers' outputs carry the new term's gates
   * - s_axil_araddr[11:0]
     - hold_rising on cfg_clk
     - up to 52.1 ps (34.4, 25.5)
     - the new term's shortest path (four gates from araddr[4] to D) is shorter than the read
       multiplexer's; every hold constraint stays negative
   * - s_axil_arvalid
     - setup_rising on cfg_clk
     - 147.3 ps (93.1, 64.4)
     - the load condition now also feeds the new term, and its read path passes the gates at D
   * - irq
     - rising_edge on cfg_clk, late
     - 49.4 ps (31.0, 19.8)
     - the ERROR registers' QN nets, which feed irq, now also drive the new term's gates (design
       review E5)
   * - s_axil_rdata, five bits
     - rising_edge on cfg_clk
     - at most 0.8 ps
     - coupling to the rerouted wires near their output nets

The spare map below marks the cells that release 1.5 uses, written from its final layout by
``make status-map``.

.. include:: spare_map_error_status.rst

.. figure:: figures/eco_error_status.png
   :width: 80%

   The south centre of release 1.5's layout, with the 23 used spares and the 51 rerouted nets
   highlighted, drawn by ``make status-picture`` from the layout of run 26. The register block
   and the AXI4-Lite pins lie along the south edge at the bottom.

Release 1.6
-----------

Release 1.6 is release 1.5's engine laid out anew for the chip's tall slot. Its outline is 133.11 um
wide by 210.384 um tall, release 1.4's outline turned a quarter, with the same area. The top module
stays ``attn_engine``, so a chip takes one outline or the other, and release 1.6 goes only in a tall
slot. Software sees release 1.5's engine: revision 3 of *Interface*, ID 0x41544E03, and every
register, transfer, latency and CYCLES as release 1.5. The clocks, the 20 ps bound on the skew
between the two clock ports, the scan shift at 10 ns and the port delays are the grade's, as in
section Release 1.3. ``make tall-views`` builds the views into ``build/derivative/tall/views`` under
the same file names. The sections above hold for release 1.6 where they concern the function, the
clocks, the resets, the stream order and the views' method. The outline, pins, M7 stripes, power
pins, clock insertion, Liberty models and scan chains are the ones this section gives. The figures
come from run 32 on the working build, which the release run from a clean checkout (run 33) gave again.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - release 1.6 against release 1.5
   * - abstract LEF
     - MACRO attn_engine of CLASS BLOCK, 133.11 by 210.384 um, with its origin at the lower left
       corner and SYMMETRY X Y. M1 to M6, M8 and V1 to V7 are obstructed over the whole block,
       with a window around each signal pin, M7 everywhere except the six stripes below, and M9
       carries only the power pins. The stripes lie symmetrically about the block's vertical centre
       line, so either mirror puts every stripe on a stripe. A rotation would turn them across the
       chip's buses. ``make tall-check-lef`` compares the LEF with the final DEF.
   * - Liberty models
     - New models at the grade's clocks, written one corner a session. Every port changes, as the
       table below gives by class with ``make tall-views``. Chip timing of release 1.6 must use its
       own models.
   * - netlist, SPEF, GDS
     - A new layout of 48,396 standard cells against release 1.5's 47,599, with the macros in
       three groups: K in the north-west corner, V in the north-east corner and the score banks
       centred below them. The netlist holds 910 spare cells in 65 clusters (``spare_NN_ROLE``),
       none used, and the revision's tie cells.
   * - SDC views
     - The grade's constraints, resolved on this layout.
   * - timing
     - Sign-off gives setup +14.2 ps at SS (s_axis_tdata[28] to the input register), +119.4 ps at
       TT and +171.3 ps at FF, hold +33.0 ps at SS, +23.1 ps at TT and +12.3 ps at FF, and shift
       setup +4,647 ps at SS (run 32). The block keeps its 10 ps of hold at FF.
   * - power and IR drop at TT on the workload
     - 72.73 mW against 72.09 mW, of which 51.92 mW is the macros' with their assumed power, the
       clock network's 3.95 mW and leakage 1.05 mW. Static IR drop is 0.58% on VDD and 0.53% on
       VSS, as the table below gives. All are estimates, as in section Estimates.
   * - leakage
     - The Vt report gives 19.07 uW for the standard cells after recovery (34.94 uW before),
       against release 1.5's 17.73 uW, with SLVT 1.78% and RVT 89.23% of the cells. The
       derivative keeps a larger setup margin after routing, which leaves more LVT and SLVT cells.
   * - scan
     - Eight chains of 1,009 and 1,010 flip-flops with two lockup latches, stitched anew, so the
       table at the end of this section replaces release 1.4's. scan_in[1]'s chain now starts on
       core_clk registers.
   * - spare cells and revision
     - 65 clusters of 14 cells, every logic cell within 14.42 um, Manhattan, of a cluster.
       ``derivative/tall/spares_used.txt`` lists the spares that later changes take, none in
       release 1.6. ID[7:0] comes from the eight tie pairs in one row from (54.486, 5.940) um,
       beside the AXI4-Lite read port pins, with bit 0 on its TIEHI as in release 1.5.

The input stream enters on the west edge and the output stream leaves on the east edge, each at the
south end of its edge with its handshake pins lowest. The AXI4-Lite ports and irq, the clocks and
resets, and the scan ports are on the south edge, which is now the short edge, in three groups
around the centre. The north edge has no pins. Pins are on M4 on the side edges and on M5 on the
south edge, as before, and the table gives the span of pin centres along the edge for each port, x
for the south edge and y for the west and east edges, from the lower left corner of the block.
The 307 buffers and inverters that stand alone on a port's net are fixed beside their pins, the
farthest 9.74 um away, and each clock pin drives one BUFx12f beside it.

.. include:: integration_tables_tall.rst
   :start-after: .. begin pins
   :end-before: .. end pins

One third of the M7 tracks over the block are reserved for the chip's cluster buses, in six
vertical stripes 7.395 um wide at a pitch of 22.185 um, each centred in its pitch. They run over
the whole height of the block, and M7 runs along the block's long side. The abstract LEF leaves the
stripes open and obstructs the rest of M7, which holds the engine's own M7 wiring and its power vias
between M6 and M8, so the chip's router may route M7 over the block only inside the stripes.

.. include:: integration_tables_tall.rst
   :start-after: .. begin stripes
   :end-before: .. end stripes

The power pins are twelve M9 straps, 1.6 um wide, with 21.6 um between the straps of one net and
each VDD strap 10.8 um east of a VSS strap, as in release 1.5, over the block's height. The straps
are not symmetric about the centre line, so an instance mirrored about the vertical axis has them
at 133.11 um minus the x of the table.

.. include:: integration_tables_tall.rst
   :start-after: .. begin straps
   :end-before: .. end straps

The static IR drop inside the block is computed at the workload's power at TT and fed from the
block's own M9 pins. The limit is 3% of each rail. The drop of the chip's grid down to the M9 pins
is not included and comes on top of these figures.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - rail
     - static IR drop, estimate
     - source
   * - VDD
     - 0.58% (4.08 mV), worst at (57.2, 66.7) um beside s_bank1's clock buffer
     - run 32
   * - VSS
     - 0.53%
     - run 32

Each clock pin drives only a BUFx12f placed beside it, from which its tree is built, so the pin
capacitance is 2.46 fF on core_clk and 2.41 fF on cfg_clk, against 8.61 and 6.37 fF in release
1.5. The table gives the clock insertion on the final layout, measured by ``make
tall-clock-report`` as the late arrival from the clock port under the constraints' derates, with
the constraints' driver on the port. The K and V macros' clock pins lie 233.2 to 255.4 um,
Manhattan, from the core_clk pin, and the score banks' 77.7 to 78.6 um. The Liberty views carry
each clock's insertion as clock-tree-path arcs.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - clock, corner
     - registers (ps)
     - macros (ps)
     - port registers (ps)
   * - core_clk, SS
     - 248.4 to 286.8, mean 264.2
     - 281.0 to 309.5
     - 253.4 to 279.1
   * - core_clk, FF
     - 141.8 to 158.2
     - 159.5 to 170.5
     - 145.3 to 155.5
   * - cfg_clk, SS
     - 79.0 to 86.0
     -
     - 83.5 to 86.0
   * - cfg_clk, FF
     - 43.9 to 48.2
     -
     - 44.9 to 48.2

.. list-table:: Liberty changes of release 1.6 against release 1.5 by class, largest change over the tables at SS, TT and FF in parentheses
   :header-rows: 1
   :widths: 22 22 22 34

   * - pins
     - arcs
     - change
     - reason
   * - s_axis_tdata, s_axis_tlast, s_axis_tuser, s_axis_tvalid, s_axis_tready
     - setup and hold on core_clk, and s_axis_tready's clock-to-output
     - up to 140.4 ps on tdata (96.0, 71.1), 143.1 ps on tlast, 63.8 ps on tuser, 77.8 ps on
       tvalid, 148.5 ps on tready (99.6, 71.6)
     - The pins are at the south end of the west edge, where in release 1.5 they lay below the K
       group near the input register. The input register now lies near the tile RAMs, about
       170 um from the pins, and each input is buffered at its pin.
   * - m_axis_tdata, m_axis_tready, m_axis_tvalid, m_axis_tlast
     - clock-to-output on core_clk, and m_axis_tready's setup and hold
     - up to 103.0 ps on tdata (70.2, 54.3), 66.8 ps on tready (45.8, 35.7), 15.1 ps on tvalid,
       11.4 ps on tlast
     - The pins are at the south end of the east edge, and the output FIFO lies in the east strip.
   * - s_axil_araddr, s_axil_arvalid, s_axil_rdata, the other AXI4-Lite ports, irq
     - setup and hold and clock-to-output on cfg_clk
     - up to 102.7 ps on araddr (69.1, 49.1), 99.4 ps on arvalid (62.9, 40.4), 47.8 ps on rdata,
       15 to 50 ps on the others, 33.4 ps on irq (21.2, 15.2)
     - The register block is placed anew beside its pins and the revision pairs. Release 1.5's
       spares on the read path from araddr to rdata[1], which cost that path 82.8 ps, are
       synthesized logic here.
   * - cfg_clk
     - minimum period
     - 611.2 ps against 759.8 ps at SS, 148.6 ps (100.8, 75.9)
     - Release 1.5's path through its ECO spares set cfg_clk's minimum period in its model, and
       the derivative has no such path.
   * - core_clk, cfg_clk
     - pin capacitance, clock-tree-path arcs, core_clk's minimum period
     - Capacitance as above. cfg_clk's clock-tree-path arcs move by up to 5.8 ps. core_clk's are
       up to 38.8 ps later (27.4 at FF), 282.7 ps against 258.6 ps for the latest register at SS,
       and its minimum period is 808.0 ps against 823.2 ps
     - Each clock pin drives its own port buffer, and the trees are built anew from them over the
       tall floorplan. The minimum period follows the new layout's longest internal path.
   * - core_rst_n, cfg_rst_n
     - setup and hold on their clock
     - up to 17.4 ps on core_rst_n (19.7, 22.4), 15.7 ps on cfg_rst_n (10.1, 7.5)
     - The path from each reset pin to its first register is placed anew.
   * - every input but the clocks
     - pin capacitance
     - at most 2.1 fF (s_axil_wdata[15]), and scan_en 12.6 fF against 22.2 fF
     - Each port meets its own buffer beside its pin. scan_en drives the root of its buffer tree.
   * - scan_in[7:0]
     - setup and hold
     - up to 31.2 ps (21.6, 22.7), and scan_in[1]'s arcs refer to core_clk instead of cfg_clk
     - The chain heads are placed anew, so scan_in[1]'s chain begins on core_clk registers, where
       in release 1.5 it began on u_regs.start on cfg_clk.

The comparison reads 328 pins, and 1,006 of their pin capacitances and limits change at SS.

.. include:: integration_tables_tall.rst
   :start-after: .. begin scan
   :end-before: .. end scan

.. figure:: figures/layout_tall.png
   :width: 50%

   Release 1.6's final layout, with the 65 spare clusters in green and the register block's
   placement region with the revision's tie pairs (orange) at the south centre. Drawn by ``make
   tall-pictures`` from the layout of run 32.

Release 1.7
-----------

Release 1.7 is release 1.5's engine laid out anew in a compact outline for a chip that wants its
engines smaller. Its outline is 187.92 um wide by 119.07 um tall, 22,375.6 um2 against release
1.4's 210.384 by 133.11 um (28,004.2 um2), so each engine takes 79.9% of release 1.4's area and a
chip of 32 engines saves 0.18 mm2. The core keeps release 1.4's shape, 1.6 times as wide as tall,
and the block keeps release 1.4's edge roles and pin order and its row of macros along the north
edge, so a chip that plans its rows for release 1.4 takes release 1.7 in a smaller slot of the same
shape. The top module stays ``attn_engine``, so a chip takes one outline or another. Software sees
release 1.5's engine: revision 3 of *Interface*, ID 0x41544E03, and every register, transfer,
latency and CYCLES as release 1.5. The clocks, the 20 ps bound on the skew between the two clock
ports, the scan shift at 10 ns and the port delays are the grade's, as in section Release 1.3.
``make compact-views`` builds the views into ``build/derivative/compact/views`` under the same file
names. The sections above hold for release 1.7 where they concern the function, the clocks, the
resets, the stream order and the views' method. The outline, pins, M7 stripes, power pins, clock
insertion, Liberty models and scan chains are the ones this section gives. The figures come from
run 35 on the working build, which the release run from a clean checkout (run 36) gave again.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - release 1.7 against release 1.5
   * - abstract LEF
     - MACRO attn_engine of CLASS BLOCK, 187.92 by 119.07 um, with its origin at the lower left
       corner and SYMMETRY X Y. M1 to M6, M8 and V1 to V7 are obstructed over the whole block,
       with a window around each signal pin, M7 everywhere except the nine stripes below, and M9
       carries only the power pins. The stripes lie symmetrically about the block's vertical centre
       line, so either mirror puts every stripe on a stripe. ``make compact-check-lef`` compares
       the LEF with the final DEF.
   * - Liberty models
     - New models at the grade's clocks, written one corner a session. Every port changes, as the
       table below gives by class with ``make compact-views``. Chip timing of release 1.7 must use
       its own models.
   * - netlist, SPEF, GDS
     - A new layout of 48,941 standard cells against release 1.5's 47,599, with the macros in
       release 1.4's north row. The netlist holds 1,036 spare cells in 74 clusters
       (``spare_NN_ROLE``), none used, and the revision's tie cells.
   * - SDC views
     - The grade's constraints, resolved on this layout.
   * - timing
     - Sign-off gives setup +6.2 ps at SS (m_axis_tready to the job control), +116.6 ps at TT and
       +174.1 ps at FF, hold +37.2 ps at SS, +25.3 ps at TT and +15.9 ps at FF, and shift setup
       +4,668 ps at SS (run 35). The block keeps its 10 ps of hold at FF.
   * - power and IR drop at TT on the workload
     - 71.9 mW against 72.09 mW. Static IR drop is 0.52% on each rail, as the table below
       gives. All are estimates, as in section Estimates.
   * - leakage
     - The Vt report gives 16.96 uW for the standard cells after recovery (31.59 uW before),
       against release 1.5's 17.73 uW, with SLVT 1.54% and RVT 91.05% of the cells.
   * - scan
     - Eight chains of 1,011 and 1,012 flip-flops with one lockup latch, stitched anew, so the
       table at the end of this section replaces release 1.4's.
   * - spare cells and revision
     - 74 clusters of 14 cells, every logic cell within 14.34 um, Manhattan, of a cluster.
       ``derivative/compact/spares_used.txt`` lists the spares that later changes take, none in
       release 1.7. ID[7:0] comes from the eight tie pairs in one row from (49.410, 5.940) um,
       beside the AXI4-Lite read port pins, with bit 0 on its TIEHI as in release 1.5.

The pins keep release 1.4's edges and order. The input stream enters on the west edge below the K
group and the output stream leaves on the east edge below the V group. The AXI4-Lite ports and irq,
the clocks and resets, and the scan ports are on the south edge, in release 1.4's three groups
with the clocks and resets 5.7 um west of the edge's centre. The north edge has no pins. Pins are
on M4 on the side edges and on M5 on the south edge, and the table gives the span of pin centres
along the edge for each port, x for the south edge and y for the west and east edges, from the
lower left corner of the block. Against release 1.4 each west pin stands 14.016 um lower, each east
pin at the same height, and each south pin 11.232 um further west. The 309 buffers and inverters
that stand alone on a port's net are fixed beside their pins, the farthest 16.26 um away, and each
clock pin drives one BUFx12f beside it.

.. include:: integration_tables_compact.rst
   :start-after: .. begin pins
   :end-before: .. end pins

One third of the M7 tracks over the block are reserved for the chip's cluster buses, in nine
vertical stripes 6.96 um wide at a pitch of 20.88 um, each centred in its pitch, over the whole
height of the block. The abstract LEF leaves the stripes open and obstructs the rest of M7, which
holds the engine's own M7 wiring and its power vias between M6 and M8, so the chip's router may
route M7 over the block only inside the stripes. Release 1.4 has ten stripes of 7.013 um at
21.038 um, so a chip's bus plan for release 1.4 does not carry over to release 1.7 stripe for
stripe.

.. include:: integration_tables_compact.rst
   :start-after: .. begin stripes
   :end-before: .. end stripes

The power pins are seventeen M9 straps, 1.6 um wide, with 21.6 um between the straps of one net and
each VDD strap 10.8 um east of a VSS strap, as in release 1.4, over the block's height. The straps
are not symmetric about the centre line, so an instance mirrored about the vertical axis has them
at 187.92 um minus the x of the table.

.. include:: integration_tables_compact.rst
   :start-after: .. begin straps
   :end-before: .. end straps

The static IR drop inside the block is computed at the workload's power at TT and fed from the
block's own M9 pins. The limit is 3% of each rail. The drop of the chip's grid down to the M9 pins
is not included and comes on top of these figures.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - rail
     - static IR drop, estimate
     - source
   * - VDD
     - 0.52% (3.67 mV), worst at (177.4, 74.8) um on v_ram1
     - run 35
   * - VSS
     - 0.52% (3.65 mV)
     - run 35

Each clock pin drives only a BUFx12f placed beside it, from which its tree is built, so the pin
capacitance is 2.46 fF on core_clk and 2.43 fF on cfg_clk, against 8.61 and 6.37 fF in release
1.5. The table gives the clock insertion on the final layout, measured by ``make
compact-clock-report`` as the late arrival from the clock port under the constraints' derates, with
the constraints' driver on the port. The Liberty views carry each clock's insertion as
clock-tree-path arcs.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - clock, corner
     - registers (ps)
     - macros (ps)
     - port registers (ps)
   * - core_clk, SS
     - 237.5 to 259.3, mean 244.5
     - 243.7 to 271.2
     - 241.2 to 250.4
   * - core_clk, FF
     - 129.7 to 151.1, mean 138.0
     - 140.4 to 152.2
     - 133.3 to 141.6
   * - cfg_clk, SS
     - 82.9 to 88.5
     -
     - 86.1 to 88.5
   * - cfg_clk, FF
     - 46.0 to 51.7
     -
     - 48.4 to 51.7

.. list-table:: Liberty changes of release 1.7 against release 1.5 by class, largest change over the tables at SS, TT and FF in parentheses
   :header-rows: 1
   :widths: 22 22 22 34

   * - pins
     - arcs
     - change
     - reason
   * - s_axis_tdata, s_axis_tlast, s_axis_tuser, s_axis_tvalid, s_axis_tready
     - setup and hold on core_clk, and s_axis_tready's clock-to-output
     - up to 147.9 ps on tdata (101.8, 70.7 at TT and FF), 53.6 ps on tlast, 29.4 ps on tuser,
       10.3 ps on tvalid, 53.0 ps on tready
     - The input register is held in a box beside the west pins and each input is buffered at its
       pin; the stream inputs' hold paths carry the buffers of the larger post-route hold aim.
   * - m_axis_tdata, m_axis_tready, m_axis_tvalid, m_axis_tlast
     - clock-to-output on core_clk, and m_axis_tready's setup and hold
     - up to 64.2 ps on tdata, 62.3 ps on tvalid, 25.9 ps on tready, 13.8 ps on tlast
     - The output FIFO and the job control are placed anew in the band, and the end-of-job path
       from m_axis_tready runs along it.
   * - s_axil_araddr, s_axil_arvalid, s_axil_rvalid, the other AXI4-Lite ports, irq
     - setup and hold and clock-to-output on cfg_clk
     - up to 88.6 ps on araddr, 85.5 ps on arvalid, 107.2 ps on rvalid, 9 to 77 ps on the
       others, 26.1 ps on irq
     - The register block is placed anew in its box beside the revision pairs. Release 1.5's
       spares on the read path from araddr to rdata[1] are synthesized logic here.
   * - cfg_clk
     - minimum period
     - 642.2 ps against 759.8 ps at SS
     - Release 1.5's path through its ECO spares set cfg_clk's minimum period in its model, and
       the derivative has no such path.
   * - core_clk, cfg_clk
     - pin capacitance, clock-tree-path arcs, core_clk's minimum period
     - Capacitance as above; clock-tree-path arcs up to 18.1 ps on core_clk and 117.6 ps on
       cfg_clk (81.1, 52.0) with its minimum period; core_clk's minimum period 823.0 ps against
       823.2 ps
     - Each clock pin drives its own port buffer, and the trees are built anew from them.
   * - core_rst_n, cfg_rst_n
     - setup and hold on their clock
     - up to 25.3 ps on core_rst_n, 23.0 ps on cfg_rst_n
     - The path from each reset pin to its first register is placed anew.
   * - scan_in[7:0]
     - setup and hold
     - up to 40.6 ps, and the arcs of one chain head refer to core_clk instead of cfg_clk
     - The chain heads are placed anew, so a chain that began on cfg_clk registers in release
       1.5 begins on core_clk registers.

The comparison reads 328 pins, and 1,063 of their pin capacitances and limits change at SS.

.. include:: integration_tables_compact.rst
   :start-after: .. begin scan
   :end-before: .. end scan

.. figure:: figures/layout_compact.png
   :width: 60%

   Release 1.7's final layout, with the 74 spare clusters in green, the band along the south edge
   below the macro row, and the register block's placement region with the revision's tie pairs
   (orange) at the south centre. Drawn by ``make compact-pictures`` from the layout of run 35.

Release 1.8
-----------

Release 1.8 is release 1.7 with clock gates on the eight macros and on the storage registers, a
drop-in for release 1.7. Its outline, pins, M7 stripes and power straps are release 1.7's, and
``make low-power-compare-lef`` finds the abstract LEF's outline, pins and M7 obstructions equal to
release 1.7's, so a chip that plans a slot for release 1.7 takes release 1.8 without change, and
the pin, stripe and strap tables of section Release 1.7 hold for it. Software sees release 1.5's
engine: revision 3, ID 0x41544E03, and every register, transfer, latency and CYCLES as release
1.5. ``make low-power-views`` builds the views into ``build/derivative/low_power/views`` under the
same file names. The chip must take release 1.8's own Liberty models, since the gated branches make
the clock insertion later. The figures come from runs 41 and 43 on the working build.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - release 1.8 against release 1.7
   * - abstract LEF
     - Outline, pins, M7 obstructions and power pins equal release 1.7's.
   * - Liberty models
     - New models. core_clk's clock-tree-path arcs are about 25 ps later at SS, input setup arcs
       about 23 ps shorter and hold arcs about 23 ps longer on average with them, and output
       clock-to-output about 10 ps longer on average (-110 to +83 ps by port, with the registers
       placed anew).
   * - netlist, SPEF, GDS
     - A new layout of 40,542 standard cells against 48,941, with 104 clock gates (the three unit
       gates, eight macro gates, 93 storage gates), 1,036 spare cells in 74 clusters, none used,
       and the revision's tie cells.
   * - timing
     - Sign-off gives setup +12.5 ps at SS, +117.2 ps at TT and +169.9 ps at FF, hold +29.7 ps at
       SS, +20.9 ps at TT and +12.6 ps at FF, and shift setup +4,671 ps at SS (run 43). The block
       keeps its 10 ps of hold at FF.
   * - power and IR drop at TT on the workload
     - 48.27 mW against 71.90 mW (run 43). Static IR drop 0.46% on VDD and 0.56% on VSS. The
       macros' share is an estimate, as in section Estimates, and the saving on their clock pins
       rests on the abstract SRAM view, which charges every clock edge; a compiled SRAM gates part
       of its clock inside, so a chip's figure may differ.
   * - leakage
     - 20.28 uW for the standard cells after recovery (34.60 uW before), against release 1.7's
       16.96 uW, with SLVT 2.46% and RVT 87.99% of the cells (run 42 gives the cause).
   * - scan
     - Eight chains of 1,011 and 1,012 flip-flops with one lockup latch, stitched anew in the order
       of the clock branches, so the table below replaces release 1.7's. Every gate's test enable
       is scan_en, so shift mode clocks every flip-flop.
   * - spare cells and revision
     - 74 clusters of 14 cells, every logic cell within 14.31 um of a cluster;
       ``derivative/low_power/spares_used.txt`` lists none. ID[7:0] comes from release 1.7's
       eight tie pairs.

The clock insertion on the final layout, measured by ``make low-power-clock-report`` as for
release 1.7. The gated registers' mean is 6.1 ps later than the free-running registers' at SS and
8.1 ps later at FF.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - clock, corner
     - registers (ps)
     - macros (ps)
     - port registers (ps)
   * - core_clk, SS
     - 257.5 to 287.2, mean 275.0
     - 276.4 to 286.6
     - 266.2 to 284.6
   * - core_clk, FF
     - 136.3 to 165.0, mean 152.6
     - 150.8 to 153.6
     - 142.0 to 162.7
   * - cfg_clk, SS
     - 84.8 to 90.2
     -
     - 88.1 to 90.0
   * - cfg_clk, FF
     - 47.4 to 52.6
     -
     - 50.0 to 52.4

.. include:: integration_tables_low_power.rst
   :start-after: .. begin scan
   :end-before: .. end scan

.. figure:: figures/layout_low_power.png
   :width: 60%

   Release 1.8's final layout, drawn by ``make low-power-pictures`` from the layout of run 41,
   with the 74 spare clusters in green and the register block's region with the revision's tie
   pairs at the south centre, as release 1.7's.

Estimates
---------

The fakeram macros have one typical view, which every corner uses. The figures that rest on it are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - figure
     - value
     - basis
   * - power at TT on the workload
     - 63.10 mW, 45.94 mW of it the SRAMs' (release run 09)
     - the Liberty's SRAM power and 22 mW added
   * - static IR drop
     - 0.42% on VDD, 0.41% on VSS (release run 09)
     - the power above
   * - SRAM clock-to-output at SS and FF
     - 218 ps typical, 240 ps late and 196 ps early
     - the typical view with a 10% derate
   * - SRAM setup and hold at SS and FF
     - 50 ps typical, 55 ps derated
     - the typical view with a 10% derate on the checks
   * - SRAM leakage at TT
     - 1,031.2 uW of the block's 1,054.3 uW
     - 128.9 uW per macro from the typical view
   * - slack of paths to and from the SRAMs, and the Liberty views' minimum period where such a
       path sets it
     - as in section Hold margin and the Liberty views
     - the derated typical view at SS and FF
