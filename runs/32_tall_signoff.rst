Run 32: release 1.6, sign-off
=============================

Stage reached: ``make tall-signoff-full SIGNOFF_ARGS=--record`` (sign-off at 4 threads on the
final layout, with the views and the own checks of ``make tall-views`` and the ``tall-`` check
targets) on the layout of run 31, then again after the change below; ``make tall-clock-report``
and ``make tall-g1-path`` on the final layout beside release 1.4's.

The first sign-off missed setup by 7.2 ps
-----------------------------------------

Every check passed but one::

    FAIL  slack  35 of 36 items passed
      fail setup/func/SS: -0.007168 ns (at least 0), s_axis_tdata[40] to
      u_stream_in.beat_data[40]$_DFFE_PP_/D; 1 of 16865 endpoints miss

The flow's own timing of the same path on the same layout read +10.4 ps. The path runs from the
pin at the south end of the west edge through its port buffer and two inverters of the repair to
the input register, which placement puts near the tile RAMs, about 170 um away. Sign-off's
extraction reads the last inverter's wire at 15.2 fF against the flow's 13.9 fF, so the INVx1
that drives it takes 144.8 ps against 133.5, and the register that the constraints take as the
input delay's reference arrives 6.8 ps later in sign-off's timing. Together that is 17.6 ps.

The derivative's post-route repair now aims for 30 ps of setup at SS, and its Vt recovery keeps
25 ps on every path that it slows (release 1.4: 15 and 10 ps), so that the flow keeps the margin
that sign-off's extraction takes on these wires. The flow then ends at +25.01 ps at SS, and
sign-off passes:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - first sign-off
     - final layout
   * - setup at SS, sign-off
     - -7.2 ps (s_axis_tdata[40])
     - +14.2 ps (s_axis_tdata[28])
   * - hold at FF, sign-off
     - +12.2 ps
     - +12.3 ps
   * - setup at SS, the flow after recovery
     - +10.00 ps
     - +25.01 ps
   * - cells swapped by the recovery
     - 5,496
     - 4,372
   * - SLVT, LVT, RVT share of cells
     - 1.51%, 8.65%, 89.84%
     - 1.78%, 8.99%, 89.23%
   * - standard-cell leakage at TT
     - 17.35 uW
     - 19.07 uW
   * - workload power at TT
     - 72.71 mW
     - 72.73 mW

The larger margin leaves 1.72 uW more leakage than the first layout and 1.34 uW more than
release 1.4; the Vt mix stays well inside its limits.

Sign-off of the final layout
----------------------------

::

    SIGNOFF PASS attn_engine_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: bench_row_cycles=523 bench_lanes=16 synth_cells=42841 die_area_um2=28004
    core_area_um2=26532 cell_area_um2=7101.6 wire_length_um=2.9005e+05 power_mw=72.733
    period_ns=0.833 setup_slack_ns=0.014183 hold_slack_ns=0.012295 row_cycles_x_lanes=8368

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - slack, func
     - setup +14.2 ps at SS (s_axis_tdata[28] to its input register), +119.4 ps at TT and
       +171.3 ps at FF (m_axis_tready to the s_axis_tready register); hold +33.0 ps at SS, +23.1
       ps at TT and +12.3 ps at FF (u_regs.score_scale[11] to u_job_ctrl.score_scale[11])
   * - slack, shift
     - setup +4.647 ns at SS, hold as in func
   * - power, IR drop (estimates)
     - 72.73 mW on the workload at TT, 51.92 mW of it the macros' assumed power; 0.58% on VDD
       (4.08 mV) and 0.53% on VSS, worst beside s_bank1's clock buffer at (57.2, 66.7) um
   * - bench, coverage, mutants
     - 16 of 16, 523 cycles a row; 98.6% of lines and 98.2% of branches; 90% of all mutants and
       85% of control mutants, the six survivors of releases 1.3 to 1.5
   * - equivalence, rtl
     - passed; the rtl check rests 687 of 24,881 compare points (output stage) on 20,000 random
       cycles, as for release 1.5
   * - routing, LVS, DRC
     - passed; DRC ran on 62 of 308 windows, as sign-off draws them
   * - goals
     - outline 133.110 by 210.384 um (28,004.2 um2), 8,368 of at most 8,929.28 for row cycles
       times lanes
   * - faults
     - 15 of 15 caught, the macro moved in its table and the stream pin outside its region among
       them

The project's own checks pass on the final layout: check_vt_mix (SLVT 1.78%, RVT 89.23% of 48,396
cells), check_utilization (59.05%), check_m7_reservation, check_floorplan (5 and 14 checks, the
level's macro table and pin regions), check_spares (65 clusters, worst distance 14.42 um, no
spare used), check_revision (3), check_abstract_lef, check_timing_model (SS, TT and FF, with and
without the chip's drivers, the model within 0.2 ps of the block), the scan shift through the
eight chains (1,009 and 1,010 flip-flops) and the four-state reset simulation.

Clock trees and the end-of-job path
-----------------------------------

From ``make tall-clock-report``, in ps, late arrivals with the 5% derate:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - release 1.6 SS
     - release 1.4 SS
     - release 1.6 FF
     - release 1.4 FF
   * - core_clk at registers
     - 248.4 to 286.8
     - 249.7 to 301.2
     - 141.8 to 158.2
     - 131.0 to 150.5
   * - core_clk at the eight SRAMs
     - 281.0 to 309.5
     - 272.7 to 302.3
     - 159.5 to 170.5
     - 145.3 to 152.3
   * - core_clk at port registers
     - 253.4 to 279.1
     - 250.9 to 275.9
     - 145.3 to 155.5
     - 131.7 to 148.2
   * - cfg_clk at registers
     - 79.0 to 86.0
     - 89.5 to 94.3
     - 43.9 to 48.2
     - 47.0 to 50.4
   * - largest clock slew
     - 80.6
     - 136.7
     - 57.4
     - 65.8

The K and V macros' clock pins lie 233 to 255 um from the core_clk pin (release 1.4: 189 to 223),
and the SRAMs' clocks arrive about 8 ps later at SS and 14 to 18 ps later at FF than release
1.4's; hold at FF still ends at +12.3 ps. The SDC sets no clock slew limit, so slew is a figure here and not judged.

``make tall-g1-path`` reads the end-of-job path at 221.7 um over 20 pins with +28.29 ps at SS in
the flow's extraction (release 1.4: 182.8 um, +10.35 ps). In sign-off it is the worst setup path
at TT and FF and not at SS.

Not run here: the clean-checkout release run (run 33).
