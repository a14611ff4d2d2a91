First routes to GDS and sign-off
================================

Stage reached: routed GDS and two whole sign-off runs. The first run was on the RTL of the first
synthesis, the second on the RTL with the reset fixes of the output FIFO and irq (42,399 cells,
7,942 scan flops in eight chains). Placement's repair closes the long s_axis_tready path, which
starts at -193 ps on the second RTL and at -362 ps on the first.

Route 1: markers between the stacked banks
------------------------------------------

Global routing closed with no overflow. Detailed routing ended with two markers::

    Violations left: 2 Metal Spacing on M4.
      1 at ( 77.47 88.90 ) - ( 94.19 88.92 ): an obstruction takes the tracks
      1 at ( 116.19 88.90 ) - ( 132.91 88.92 ): an obstruction takes the tracks

Each upper score bank stood 24 nm above the bank below it, after both were moved onto M4 tracks.
The banks' M4 obstructions are wide metal, for which the technology asks 72 nm of spacing. The
floorplan now leaves 72 nm between them (``MACRO_STACK_GAP``), one and a half M4 pitches, which
keeps the lower bank's pins on tracks. Every later route closed with no marker.

Route 2: port buffers
---------------------

The first whole run passed placement, grid, macros, routing, drc, lvs, parasitics, slack,
corners, clocks, sdc, constrained and exceptions. Of the layout's checks only electrical failed::

    FAIL  electrical   12 of 13 items passed, 562 s
            fail port_buffers: 143 ports meet logic with no buffer or pad between: irq,
            m_axis_tready, s_axil_araddr[0], s_axil_araddr[10], s_axil_araddr[11] and 138 more

Placement now puts a buffer on every port that switches (``buffer_ports`` ahead of the repair,
303 buffers). A run of the layout checks on route 3, the same RTL with port buffers, passed
electrical. The run's other failures lay outside the layout: the testbench did not build yet,
and the sign-off configuration did not yet declare the scan as inserted nor list the lockup
latch, the constant response outputs, the unread write-data bits and the related clocks.

Route 4: second whole run
-------------------------

26 checks passed, among them every layout check, equiv and rtl on the routed netlist, power
(63.2 mW) and ir (0.42%). Three failed, none of them in the layout::

    FAIL  gatesim      0 of 20 items passed, 1843 s
            fail synth/test=workload: fails from seed2, seed3, ones: BENCH FAIL, after: check
            failed at 2.358 ns, core cycle 3: write response with no write done
    FAIL  mutants      1 of 2 items passed, 2379 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for attn_engine

The gate-level runs fail alike on the synthesized and the routed netlist, from random and
all-ones start states, three cycles in, so they point at the AXI4-Lite write response's state
before reset rather than at the layout.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - route 4, stage
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
   * - placement, ideal clocks
     - +29.8
     - +21.6
     -
     -
   * - tree, after repair
     - +3.9
     - +23.7
     - +214.9
     - +9.7
   * - global route, before repair
     - +15.9
     - +11.2
     - +231.0
     - -9.6
   * - global route, after repair
     - +16.9
     - +24.1
     - +240.3
     - +10.1
   * - extracted after detailed route
     - +26.3
     - +23.7
     - +259.3
     - +9.2
   * - sign-off (TT: setup +197.2, hold +16.9)
     - +30.4
     - +23.1
     - +256.0
     - +10.2

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - route 2
     - route 4
   * - sign-off setup / hold (ps)
     - +36.6 / +7.4
     - +30.4 / +10.2
   * - global route overflow
     - 0
     - 0
   * - router markers, drc markers
     - 0, 0
     - 0, 0
   * - cells (no fill or taps), cell area
     - 46,955, 6,968 um2
     - 47,007, 6,998 um2
   * - utilization of the core
     - 58.5%
     - 58.6%
   * - hold cells (tree, global route)
     - 1,743, 1,004
     - 1,983, 940
   * - clock slew at TT, skew, latency
     - 40.1 ps, 30 ps, 214 ps
     - 39.3 ps, 33 ps, 218 ps
   * - port skew
     - 8.6 ps
     - 15.9 ps
   * - wire, of it on M7
     - 279,397 um, 10,413 um
     - 279,646 um, 11,329 um

Global routing used 8% of M2, 14% of M3, 18% of M4, 7% of M5, 14% of M6 and 6% of M7. Its
tightest place, at the top of the K channel, is 111% of what detailed routing can fill over 0.1%
of the die, and detailed routing closed there. Setup at SS is bound by the output stage's
product registers, the exp2 correction of the softmax lanes and the value array's products, hold
at FF by the AXI4-Lite address inputs and by scan inputs within the chains, all at the 10 ps
margin. The project's checks pass on route 4: Vt mix (SLVT 3.8%, RVT 88.3% of 47,007 cells),
utilization (58.6% of the frozen outline, rows 0.42 full), M7 reservation (no signal wire in the
ten stripes or above M7) and the floorplan check.

Synthesis to GDS takes about two minutes on 8 threads (tree 44 s, routing 26 s, GDS 18 s). The
second whole sign-off run took 41 minutes with 4 jobs, most of it in gatesim and mutants.
