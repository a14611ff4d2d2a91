First synthesis and the lane count
==================================

Stage reached: synthesis of the whole RTL at the slow corner (SS, 0.63 V, 100 C) with LVT, RVT
and SLVT cells and the two SRAM Liberty views, registers kept as written.

The plan estimated about 7,500 um2 of cells for 50,000 cells. The first synthesis at each lane
count gave:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - LANES
     - cells
     - cell area (um2)
     - note
   * - 16
     - 42,297
     - 5,919
     - 7,942 registers
   * - 8
     - 35,143
     -
     - one array of eight lanes each

LANES stays at 16, which is nearer the planned 50,000 cells and the only count that meets the
throughput goal with margin. The cell area is smaller than the plan's estimate, so the outline
comes out smaller too. With 8,427 um2 of macros, 54% utilization asks for 26,567 um2 of core, and
477 rows of 3,816 sites give a core of 206.064 by 128.790 um (54.06%).

Synthesis leaves out FAx1, whose weak inverted outputs made the 8x8 multipliers 280 ps short
after placement, at a cost of about 8% of cell area, and the xp and x1p cells that the kit's flow
also leaves out.
