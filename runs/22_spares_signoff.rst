Run 22: sign-off of release 1.4 on the working build
====================================================

Stage reached: ``make NUM_CORES=4 spares-signoff-full`` on the working build of runs 20 and 21,
which built release 1.4's views and ran ``signoff run signoff/attn_engine_spares.toml`` with four
jobs (``build/grade/spares/flow/logs/signoff_full.log``), at the scripts of commit 4196fc7. The
run took about 24 minutes beside the trial's sign-offs. Verdict::

    ERROR faults       12 of 13 items passed, 20 s
            error vt_mix_slvt: the fault's build failed, which is no catch (...): [ERROR ODB-0368]
            Attempt to change master of dont_touch instance spare_00_nand2_lvt
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for attn_engine_spares
    SIGNOFF FAIL attn_engine_spares (not signed off): 28 passed; failed: faults, record;
        not applicable: frozen, antenna, rebuilt, levels

Every check of the design passed. Two checks of the project failed:

- The planted SLVT fault of the Vt mix check swaps LVT and RVT cells to SLVT until 45% of the
  cells are SLVT, and the database refused to swap a don't-touch spare, so the fault's build
  stopped. The fault now passes over don't-touch cells (commit ec01935) and reached 45% SLVT on
  release 1.4's layout. The other twelve faults, the three new ones among them (a spare master
  swapped, a spare input untied, a revision bit moved), were caught.
- ``record`` had no row for release 1.4 in runs/signoff.csv; the clean-checkout run with
  ``--record`` (run 24) writes it.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure, sign-off
     - release 1.3 (run 17)
     - release 1.4 (this run)
   * - setup slack, func at SS (ps)
     - +14.7
     - +10.5, s_axis_tvalid to u_stream_in.beat_data[23]
   * - hold slack, func and shift at SS / FF (ps)
     - +32.9 / +13.3
     - +31.9 / +13.2, at FF u_value_array.acc[4][7] to s2_v[54]/SI
   * - setup slack, func at FF; shift at SS (ps)
     - +181.8; +4,686
     - +162.6; +4,668
   * - power on the workload at TT (mW)
     - 71.704
     - 72.093
   * - of it clock tree; sequential cells; combinational cells; macros (mW)
     - 3.703; 10.032; 6.044; 51.93
     - 3.806; 10.214; 6.148; 51.93
   * - leakage, SRAMs included (mW)
     - 1.0513
     - 1.0496
   * - static IR drop, VDD / VSS
     - 0.48% / 0.47%
     - 0.48% / 0.46%
   * - port skew at SS, core_clk; cfg_clk (ps)
     - 15.9; 0.8
     - 14.1; 0.6
   * - clock slew at TT, worst clock pin (ps)
     - -
     - 39.4 of 8,078 pins, limit 60
   * - cycles a row at 16 lanes, coverage, mutants
     - 523; 98.6%, 98.2%; 90%, 85%
     - 523; 98.6%, 98.2%; 90%, 85%
   * - cells in sign-off's synthesis count; cell area (um2)
     - 42,774; 6,953.4
     - 42,542; 7,059.8

The workload's power rises by 0.39 mW over release 1.3's: 0.10 mW in the clock tree and 0.18 mW
in the sequential cells, where the 132 spare flip-flops sit, and 0.10 mW in combinational
cells. The Vt report's figure for the spare flip-flops alone, 263 uW of internal power at the
clock's rate with the timer's default activity (run 21), is larger than the 0.18 mW rise, since
the workload's activity comes from the simulation and the two reports count the clock pin's
power differently; both are given in *Integration notes*.

The six mutants that survive are the six that survive on release 1.3's RTL (run 17); the change
of release 1.4 drew none. DRC ran on 62 of the die's 308 windows and passed, with 53,267 markers in
the 14 rules that stock blocks break too; LVS traced the GDS's metal to the cells' pins. The
comparison of the final netlist with the RTL passed, with 686 of 24,885 compare points resting on
random cycles. The gate-level simulation passed its 24 runs, with the spare flip-flops in the
netlist.
