Run 26: release 1.5's metal-only ECO, its logic, spares, route and timing
=========================================================================

Stage reached: ``make status-eco`` at 4 threads on a copy of release 1.4's final database (run
21, rebuilt byte for byte in run 24): the ECO stage, its timing sessions at SS and FF in both
modes, the GDS, and the synthesis of release 1.5's RTL. Then ``make status-equivalence`` and
``make status-views``. Two versions of the stage were run. The first decided the gate set.

Logic and the nets found
------------------------

The stage finds the read data register of bit 1 by its RTL name and the cell on its D pin, an
AO32, and sorts that cell's inputs by the registers and ports in their fan-in::

    read data register u_regs.s_axil_rdata\[1\]$_DFFE_PP_, D from _44295_ (AO32x1_ASAP7_75t_R)
      _44295_/A1 net _09712_ from port:s_axil_araddr[0] ... u_regs.errors[1] u_regs.irq_error_enable ...
      _44295_/A2 net net1661 from port:s_axil_arvalid u_cfg_reset.rst u_regs.accept u_regs.r_full
      _44295_/A3 net net1473 from u_cfg_reset.rst
      _44295_/B1 net net272 from u_regs.s_axil_rdata[1]
      _44295_/B2 net net1660 from port:s_axil_arvalid u_cfg_reset.rst u_regs.accept u_regs.r_full
    equation: D = D_present | (load & araddr == 0x01C & |errors)
      D_present = _44295_/Y (net _09713_)
      load = net1661 & net1473

A1 carries the read multiplexer, since its fan-in reaches the address ports. A2 and A3 share its
product term, so their AND is the condition on which the register loads: an address accepted out
of reset (A2 is the reset OR the accept, A3 NOT the reset). The term is built with that condition,
the six ERROR bits at their registers' QN (low when set) and the twelve address bits at the
outputs of their input buffers. No decode or OR inside the existing logic is tapped.

Gates and spares
----------------

The first version used 22 gates, with an OAI22 as a NOR2 (B1 high) and an AOI22 that ORed the
term into D (B2 high), so three clusters' TIEHI cells took a net. Its layout passed frozen,
routing, LVS, DRC, equivalence and timing in sign-off (``--only``, without the bench), but the
goals read::

    fail cells_added: 3 (at most 0)

The three were the TIEHI cells of clusters 03, 04 and 15, present and placed in release 1.4 with
no net. A probe on release 1.4's database that only connected spare_05_tiehi to a new net, with no
other change, read ``cells_added: 1`` while frozen passed with 0 changes of base layers. Sign-off
thus counts an unloaded cell that gains its first connection as added. The second version uses
NAND2, NOR2, INV and AOI22 as a NAND2 only (its B term held off by the cluster's TIELO), so no
spare input needs a constant 1, and ORs the term into D as NAND2(NOT D_present, NOT term). It
takes one more gate and the same number of stages on each path.

.. list-table:: The 23 gates, most critical first, on the nearest free spare by distance from the register
   :header-rows: 1
   :widths: 20 12 38 30

   * - gate
     - function
     - inputs
     - spare
   * - next
     - NAND2
     - next_d_n, next_term_n
     - spare_03_nand2_0
   * - next_d_n
     - INV
     - D_present
     - spare_03_inv_0
   * - next_term_n
     - NAND2
     - zeros, term
     - spare_03_aoi22
   * - term
     - NOR2
     - ones_n, load_error_n
     - spare_03_nor2_0
   * - load_error_n, load_error, load_n
     - INV, NOR2, NAND2
     - load_error; load_n, no_error; the load condition
     - spare_04_inv_0, spare_03_nor2_1, spare_04_nand2_0
   * - ones_n, ones_23_not_11, ones_23_n
     - NAND2, NOR2, NAND2
     - araddr bits 2, 3, 4 and 11
     - spare_04_aoi22, spare_04_nor2_0, spare_15_nand2_0
   * - zeros, zeros_low_n, zeros_high_n
     - NOR2, NAND2, NAND2
     - the four pairs of zero bits
     - spare_04_nor2_1, spare_15_aoi22, spare_02_nand2_0
   * - zero_01, zero_56, zero_78, zero_910
     - NOR2
     - araddr bits 0 and 1, 5 and 6, 7 and 8, 9 and 10
     - spare_15_nor2_0, spare_15_nor2_1, spare_02_nor2_0, spare_02_nor2_1
   * - no_error, error_0123, no_error_0123
     - NOR2, INV, NOR2
     - the OR of the six ERROR bits
     - spare_16_nor2_0, spare_15_inv_0, spare_16_nor2_1
   * - error_01, error_23, error_45
     - NAND2
     - ERROR bits at QN, in pairs
     - spare_02_aoi22, spare_16_nand2_0, spare_16_aoi22

Clusters 03, 04, 15, 02 and 16 lie 6.5, 19.9, 21.1, 23.7 and 34.5 um from the register. The plan
named four clusters. A fifth is needed because each cluster holds two RVT gates of each of the
NAND and NOR kinds once the OAI22 is not used, and the LVT NAND2 and inverter stay free for a
core_clk fix. Revision bit 0's one load (_44281_/A2) moves from its TIELO to its TIEHI.

Route
-----

The 51 touched nets (23 new outputs, the 12 address nets, the 6 ERROR nets, the two load
condition nets, D_present, the two revision nets and the TIELO nets of the five clusters) lose
their wires, and the incremental global route and the detailed route take them again on M2 to
M7 with the M7 stripes as obstructions::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Comparing the DEFs, the 51 touched nets changed their wiring, and one more: the router added a
short M2 patch beside a pin to net277, which feeds the output buffer of s_axil_rdata[24].
Every other net and every component, fill included, is release 1.4's.

Timing through the touched nets
-------------------------------

``eco/error_status/eco_timing.tcl`` extracts the layout and times it in one session for each
corner and mode. The same script on the no-change run gives release 1.4's figures.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - func mode
     - release 1.4
     - release 1.5
     - change
   * - s_axil_araddr to s_axil_rdata[1], setup at SS
     - +173.1 ps
     - +90.3 ps
     - -82.8 ps
   * - new term through the load condition, setup at SS
     -
     - +216.1 ps
     -
   * - new term through araddr bits 2 to 4, setup at SS
     -
     - +361.4 ps
     -
   * - new term through the zero bits, setup at SS
     -
     - +405.1 ps
     -
   * - ERROR bits to s_axil_rdata[1], setup at SS
     -
     - +1,015.4 ps
     -
   * - irq, setup at SS
     - +336.6 ps
     - +285.1 ps
     - -51.5 ps
   * - worst hold through the touched nets, FF
     -
     - +37.96 ps
     -
   * - design's worst setup at SS and hold at SS and FF
     - +6.2, +31.6, +14.5 ps
     - +6.3, +31.6, +14.5 ps
     -

The old read path lost 82.8 ps: D_present now passes an INV and a NAND2 in cluster 03, and its
net runs to that cluster. It keeps 90.3 ps against the plan's estimate of about 265 ps left for
the new term, because the new term itself is faster than planned (five stages from the address
buffers, 216 ps of slack on the slowest). The ERROR registers' QN nets carry the new loads,
which slows irq by 51.5 ps. Shift mode keeps 4.67 ns of setup and the same hold.

Equivalence and views
---------------------

The project's own proof of the ECO netlist against release 1.5's RTL::

    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0 ...

The abstract LEF compares equal to release 1.4's (outline, 330 pins and the M7 obstructions).
The Liberty comparison with release 1.4 is in *Integration notes*, section Release 1.5.

Not checked here: the bench on the ECO netlist and power, which sign-off runs (run 28).
