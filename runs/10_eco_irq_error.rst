ECO run 10: the error interrupt
===============================

Stage reached: the ECO stage on release 1.0's final database (``make eco-layout``), the GDS and
views of the ECO (``make eco-views``), the project's own checks on the ECO's layout, and a whole
sign-off of ``signoff/attn_engine_irq_error.toml`` on that working build, with the stage of
commit ef094fc. The faults of the configuration were added after this run and were not judged in
it.

The synthesis of the patched RTL gave 42,836 cells, and its cones for read data bits 0 and 1,
the error enable and irq hold 86 cells reading 54 register outputs and ports. The stage copied
them with RVT masters, added the error enable as a scan flip-flop, and removed the 14 cells of
release 1.0 that were left without a load. The new register went into the chain from scan_in[2],
between two cfg_clk flip-flops of the register file (u_regs.row_count[4] and u_regs.errors[5]),
which grew from 993 to 994. Its clock is clknet_leaf_5_cfg_clk, whose buffer lies 2.5 um away.

The first routing of the 175 touched nets left hold at FF at +12.00 ps, 1 ps below the flow's
aim. The worst endpoints were u_regs.w_data[*] inputs, which sit on the clock leaf that took the
new flip-flop, so their capture clock arrived later. The first repair found no room for hold
buffers because only the fill around the new cells had been taken out, and its pin swaps removed
the wires of seven nets without the stage noticing. The stage now takes all fill out before the
repair, places it again afterwards, and reroutes every net whose pins changed. Seven hold buffers
then brought FF hold to +13.06 ps.

::

    release 1.0: worst setup 10.04 TNS 0.00 (ss), worst hold 21.80 (ss) 13.01 (ff), hold TNS 0.00
    patched and routed: worst setup 10.04 TNS 0.00 (ss), worst hold 21.80 (ss) 12.00 (ff), hold TNS 0.00
    repaired: worst setup 10.04 TNS 0.00 (ss), worst hold 21.80 (ss) 13.06 (ff), hold TNS 0.00

    FAIL  frozen       6 of 7 items passed
            fail placement: 14 changes: _43786_ (removed), _44734_ (removed), _44738_ (removed), ...
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        14 of 14 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for attn_engine_irq_error

The frozen placement item fails on the 14 removed cells, which sign-off counts as changes of
placement. The configuration now names them under ``except`` with the reason. The record has no
row until a run with ``--record`` is committed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (run 09)
     - ECO (run 10)
   * - cells added, removed, resized, moved
     -
     - 94, 14, 0, 0 (targets 120, 20, 0, 0)
   * - nets rerouted
     -
     - 189 (target 250)
   * - setup slack SS, sign-off (ps)
     - +12.7
     - +12.7
   * - hold slack FF, sign-off (ps)
     - +12.3
     - +12.6
   * - flow's timing, setup SS / hold SS / hold FF (ps)
     - +10.04 / +21.80 / +13.01
     - +10.04 / +21.80 / +13.06
   * - Vt mix, SLVT / RVT
     - 2.15% / 85.48%
     - 2.14% / 85.50%
   * - standard-cell leakage at TT (uW)
     - 23.139
     - 23.143
   * - scan chains
     - 992 993 993 993 992 993 993 993
     - 992 993 994 993 992 993 993 993
   * - cycles a row
     - 523
     - 523
   * - mutants caught, coverage
     - 90% and 85%, 98.6% and 98.2%
     - 90% and 85%, 98.6% and 98.2%

The abstract LEF of the ECO is byte for byte release 1.0's. The Liberty models differ at irq
(its arcs now start at the error enable and the error bits too) and at every AXI4-Lite port and
cfg_clk, by up to 83 ps at SS on s_axil_araddr, because the read decode was copied and one
cfg_clk leaf took a new sink. The core ports are unchanged. The mutant draw put no mutant in the
changed logic.

Not run yet: ``make signoff`` from a clean checkout of both configurations, the faults of the
ECO's configuration, and the release run.
