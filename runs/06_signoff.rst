Sign-off run 06
===============

Stage reached: the whole sign-off run on the routed layout of commit 6964b3c, in which each
scan chain leaves through an AND with scan_en and the testbench judges no handshake in the first
two edges of the power-up reset. Verdict::

    SIGNOFF PASS attn_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Two changes since run 05 decided it. The four-state reset simulation failed on the routed netlist
because six of the eight scan_out pins stayed unknown in functional mode: each chain ended on a
data register without a reset. The stitch now ends each chain on an AND with scan_en, so
scan_out reads 0 in functional mode, as the RTL ties it. Gate simulation failed all 20 runs at
core cycle 3 with write response with no write done: the testbench's register monitor read
the random bvalid and rvalid of the first cfg edge after power-up as responses. It now judges
the first two edges of a reset only once a reset has acted.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 05 (route 4)
     - run 06
   * - verdict
     - FAIL (gatesim, mutants, record)
     - PASS
   * - setup slack SS / TT / FF (ps)
     - +30.4 / +197.2 / +256.0
     - +24.7 / +179.3 / +248.5
   * - hold slack SS / TT / FF (ps)
     - +23.1 / +16.9 / +10.2
     - +23.5 / +16.6 / +7.5
   * - placed cells, cell area
     - 47,007, 6,998 um2
     - 47,134, 6,979 um2
   * - utilization of the core
     - 58.6%
     - 58.5%
   * - clock slew at TT, skew, port skew
     - 39.3, 33, 15.9 ps
     - 41.3, 34.8, 6.3 ps
   * - power, of it leakage (TT, workload)
     -
     - 63.13 mW, 1.06 mW
   * - static IR drop, worst rail
     -
     - 0.42% (2.95 mV)
   * - gatesim
     - 0 of 20
     - 22 of 22
   * - mutants caught, all / control
     - 25 of 30 / 17 of 20
     - 27 of 30 / 17 of 20

The power figure includes 45.9 mW for the eight SRAM macros (2 mW for each 256x64 and 3.5 mW
for each 256x128, as the specification assumes), so it and the IR drop rest on that estimate.
The IR drop is fed from the block's M9 straps, as the specification measures it; the chip's grid
above them has a budget of its own. The run recorded its main figures in runs/signoff.csv.

The project's own checks passed on the same layout: Vt mix (SLVT 2.81%, RVT 89.11% of 47,134
cells), utilization (58.50% of the frozen outline), M7 reservation, floorplan and scan targets,
the scan shift through all eight chains (1,986 bits a chain, none wrong) and the four-state reset
simulation on the RTL and the routed netlist. No clock-pin slew check was written, because the
SDC sets no clock-path transition limit. The FF RVT Liberty of the SIMPLE cells warns that its
XOR2 and XNOR2 arcs are skipped (STA-1122), so hold through those cells at FF is not checked.
