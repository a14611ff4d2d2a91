Release run 09
==============

Stage reached: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 870d227,
which rebuilt everything from synthesis to GDS and the hand-off views, ran the whole sign-off and
then the project's own checks, followed by the release run of sign-off on the same build. The
clean build took 51 minutes on 8 threads, 46 of them in sign-off with 4 jobs. Verdicts::

    SIGNOFF PASS attn_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    10 passed, 0 failed

    signoff run signoff/attn_engine.toml --release:
    SIGNOFF PASS attn_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The synthesized netlist, the routed and final DEF and the final netlist are byte for byte those of
run 08, built incrementally. The two GDS files differ only in their time stamps: KLayout's layout
comparison finds them equal. The record step wrote the main figures to runs/signoff.csv, which is
committed from this run. The release run, with the release bars, compared the figures with that
file and passed the record check too. Nothing is pending.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 06
     - run 09
   * - setup slack SS / TT / FF (ps)
     - +24.7 / +179.3 / +248.5
     - +12.7 / +159.7 / +233.9
   * - hold slack SS / TT / FF (ps)
     - +23.5 / +16.6 / +7.5
     - +20.2 / +18.3 / +12.3
   * - flow's own timing on the final layout, setup SS / hold FF (ps)
     - +19.0 / +9.1
     - +10.0 / +13.0
   * - synthesized, placed cells, cell area
     - 42,391, 47,134, 6,979 um2
     - 43,029, 48,012, 6,987 um2
   * - utilization with taps and macros
     - 58.50%
     - 58.54%
   * - Vt mix, SLVT / RVT of cells
     - 2.81% / 89.11%
     - 2.15% / 85.48%
   * - standard-cell leakage at TT, before / after recovery
     - 24.4 uW, no recovery stage
     - 33.73 / 23.14 uW
   * - power on the workload at TT, of it leakage
     - 63.13 mW, 1.06 mW
     - 63.10 mW, 1.06 mW
   * - static IR drop, VDD / VSS
     - 0.42% / 0.41%
     - 0.42% (2.95 mV) / 0.41% (2.86 mV)
   * - clock slew at TT, skew, port skew
     - 41.3, 34.8, 6.3 ps
     - 40.6, 39.6, 13.1 ps
   * - coverage, lines / branches
     - 98.6% / 98.2%
     - 98.6% / 98.2%
   * - mutants caught, all / control
     - 90% / 85%
     - 90% / 85%
   * - faults of the own checks
     - not judged
     - 9 of 9 caught

The power of 63.10 mW is 23.94 mW that the fakeram Liberty states for the SRAMs, 22.00 mW that
sign-off adds for them as the specification assumes, and 17.17 mW of standard cells and clock
trees, and all of it feeds the IR drop. Sign-off's hold at FF is 0.7 ps under the flow's own
figure, and its setup at SS 2.6 ps over it.

The outline goals passed (die 210.384 by 133.11 um, 28,004.2 um2), and so did the lock check,
which compared the project's copy of the limits with the locked one. The own checks passed in the
same build: Vt mix, utilization, M7 reservation, floorplan and scan targets, the scan shift of all
eight chains, the four-state reset simulation on the RTL and the final netlist, the abstract LEF
against the final DEF and the Liberty models against the flat block at SS, TT and FF.

Sign-off's comparison of the final netlist with the RTL notes that 684 of its 24,793 compare
points rest on 20,000 random cycles rather than a proof. Not checked: the LEF in a chip-level
router, the Liberty models in a chip's timing, and flat
timing of a chip with 32 copies, since this project has no chip level.
