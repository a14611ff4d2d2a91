Post-route timing, Vt recovery and sign-off run 08
==================================================

Stage reached: the whole flow from a new synthesis (run 07) to GDS, with the post-route timing
stage, the Vt recovery stage and the hand-off views, then a whole sign-off run in the incremental
build folder. Verdict::

    SIGNOFF FAIL attn_engine (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

Post-route timing stage
-----------------------

The stage extracts the routed layout, repairs hold on the extracted wires at both corners, routes
the touched nets again and extracts once more. Three settings were tried on the same routed
database.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (flow's extraction, ps)
     - margin 12
     - margin 12, missed ends only
     - margin 13, missed ends only
   * - endpoints under the margin
     - 18
     - 18
     - 44
   * - hold buffers, cells resized
     - 731, 107
     - 15, 3
     - 28, 18
   * - nets routed again
     -
     - 36
     - 92
   * - router markers after the route
     - 0
     - 0
     - 0
   * - worst hold at FF after
     - +14.59
     - +12.11
     - +13.01

Without ``-hold_missed_only`` the repair also pads endpoints that already meet the margin, at
+0.4% of cell area for 1.5 ps more than it asked for. The stage keeps the third setting.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - flow timing (ps)
     - routed
     - after the stage
   * - worst setup at SS, TNS
     - +21.08, 0
     - +21.08, 0
   * - worst hold at SS
     - +19.78
     - +22.06
   * - worst hold at FF, hold TNS
     - +9.77, 0
     - +13.01, 0

Vt recovery stage
-----------------

A first version took only cells that drive no clock net at any pin and judged them at their
outputs, so it left 505 LVT and SLVT registers alone, and it tried LVT and SLVT cells in one
order by slack. It gave 25.13 uW of standard-cell leakage at TT. Its first run also stopped with
"hold at FF below the margin on a path without swapped cells": a swap had moved a path that did
not pass through the swapped cell, by the load the cell put on one of the path's nets. The stage
now tries SLVT cells first, then their LVT twins, then LVT cells, judges each cell at every data
pin, registers included, and takes back the swapped cells on a failing path and the loads of its
nets. Only the three clock gates that drive clocks stay out.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - at TT, the Vt report of the views
     - before recovery
     - after recovery
   * - LVT cells
     - 8,094 (16.86%), 8.92 uW
     - 5,942 (12.38%), 6.96 uW
   * - RVT cells
     - 37,978 (79.10%), 4.38 uW
     - 41,040 (85.48%), 4.68 uW
   * - SLVT cells
     - 1,940 (4.04%), 20.43 uW
     - 1,030 (2.15%), 11.51 uW
   * - standard-cell leakage
     - 33.73 uW
     - 23.14 uW
   * - SRAM leakage (typical view)
     - 1,031.2 uW
     - 1,031.2 uW
   * - flow timing: setup at SS, hold at SS and FF (ps)
     - +21.08, +22.06, +13.01
     - +10.04, +21.80, +13.01

Of the 10,031 candidates, 797 SLVT and 2,265 LVT cells went to RVT and 113 SLVT cells to LVT.
1,026 SLVT and 1,619 LVT cells were held by setup slack, 4 by hold, and 4,207 LVT cells because
their RVT twins are barred (run 07). 19 swaps were taken back.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 06
     - run 08
   * - setup slack SS / TT / FF (ps)
     - +24.7 / +179.3 / +248.5
     - +12.7 / +159.7 / +233.9
   * - hold slack SS / TT / FF (ps)
     - +23.5 / +16.6 / +7.5
     - +20.2 / +18.3 / +12.3
   * - synthesized, placed cells, cell area
     - 42,391, 47,134, 6,979 um2
     - 43,029, 48,012, 6,987 um2
   * - clock slew at TT, skew, port skew
     - 41.3, 34.8, 6.3 ps
     - 40.6, 39.6, 13.1 ps
   * - power, of it leakage (TT, workload)
     - 63.13 mW, 1.06 mW
     - 63.10 mW, 1.06 mW
   * - static IR drop, worst rail
     - 0.42%
     - 0.42% (2.95 mV)

Every check but faults passed, the outline goals and the record included. Sign-off's hold at FF
is 0.7 ps under the flow's and its setup at SS 2.6 ps over it. Both faults of the floorplan check
failed on their clean copies: the check itself failed on the placed design. Placement repair had
rebuffered some scan inputs with an inverter behind a functional inverter of the previous flop's
output, and the check followed chains only through buffers. It now follows inverters too and ends
a chain only at a scan_out port, and it passes on this layout. The scan shift simulation traces
chains through inverters already. A second flaw made every own check restart the Vt recovery: the
stage copied the SPEF with its old date. The copy is now written anew. The next whole run is the
clean-checkout run 09.
