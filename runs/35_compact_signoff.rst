Run 35: release 1.7 with the register block's region and a hold aim of 19 ps, and its sign-off
===============================================================================================

Stage reached: ``make compact-gds`` at 8 threads on commit 8e13805's settings, from the floorplan
on, then ``make compact-views``, the own checks, ``make compact-clock-report``, ``make
compact-g1-path``, ``make compact-macro-paths``, ``make compact-congestion``, ``make
compact-pictures``, ``make compact-integration-tables``, ``make check-release-sums`` and ``make
compact-signoff-full`` at 4 threads, in the working build. The settings differ from run 34's in
two items: the register block's placement region (12 by 8 um centred on the revision pairs) and
post-route hold repair aiming at 19 ps (``ECO_REPAIR_HOLD_MARGIN``), both for the causes that run 34
found.

Flow
----

The region stage put the stream input's 133 cells in (2.160, 16.160) to (12.160, 31.752) um and the
register block's 125 in (45.516, 2.160) to (57.516, 10.160) um. After repair and detailed
placement the worst setup slack at SS on ideal clocks is +25.21 ps and the worst hold +17.18 ps at
73% of the core; the port buffer step fixed 309 buffers, the farthest 16.26 um from its pin. The
core_clk tree has 7,978 sinks at 244 to 254 ps of latency at SS. The FF hold session took hold from
-21.40 to +9.90 ps and the SS session setup from -89.62 to +21.38 ps.

Global routing first left 568 tracks over on 446 gcell edges and ended with none on any layer: M2
11.6%, M3 19.5%, M4 23.1%, M5 9.5%, M6 17.0% and M7 8.8% of their tracks. The M6 map of ``make
compact-congestion`` reads 17.2% on average over the macro row and 21.9% over the band, with its
fullest cells again at the west end of the band beside the input pins (70% at y = 28 um). Detailed
routing ended with no violation, and the routed layout had +12.41 ps of setup and +19.63 ps of hold
at SS.

Post-route repair, FF, SS, FF and SS, one corner a session::

    6_1_eco_ff   routed -16.31 ps hold at FF; 1,853 cells added, 67 resized or moved; +17.24 ps
    6_1_eco_ss   routed +11.00 ps setup at SS; 20 resized or moved; +15.18 ps
    6_1_eco_ff2  routed +11.68 ps hold at FF; 8 cells added, 1 resized; +18.96 ps
    6_1_eco      routed +15.18 ps setup at SS; nothing to repair

The Vt recovery tried 9,668 swaps on 7,726 LVT and SLVT cells, swapped 4,088, took 74 back at SS
and converged in its first round, which leaves +10.03 ps of setup at SS and +18.05 ps of hold at FF
in its own timing. The standard-cell leakage at TT falls from 31.59 to 16.96 uW (release 1.4:
17.73 uW).

Own checks and reports
----------------------

Every own check passes on the final layout::

    check_vt_mix: PASS (SLVT 1.54%, RVT 91.05% of 48941 cells)
    check_utilization: PASS (74.47% of the frozen outline)       row density 0.628, at most 0.66
    check_m7_reservation: PASS
    check_floorplan: PASS (5 checks at the floorplan)            utilization 68.35%, target 68.4%
    check_floorplan: PASS (14 checks on the placed design)
    check_abstract_lef: PASS
    check_spares: PASS (74 clusters of 14 cells, worst distance 14.34 um)
    check_revision: PASS (revision 3 from eight pairs)
    scan-sim: PASS                                               8 chains of 1,011 and 1,012 flops
    reset-sim: PASS
    check_timing_model: PASS

The end-of-job path (``make compact-g1-path``) beside releases 1.4 and 1.6::

    compact  m_axis_tready to u_stream_in.s_axis_tready$_DFF_P_/D, 187.1 um over 22 pins, slack 23.18 ps at SS
    spares   m_axis_tready to u_stream_in.s_axis_tready$_DFF_P_/D, 182.8 um over 26 pins, slack 10.35 ps at SS
    tall     m_axis_tready to u_stream_in.s_axis_tready$_DFF_P_/D, 221.7 um over 20 pins, slack 28.29 ps at SS

The worst setup path into each macro and the macros' clock pins (``make compact-macro-paths``):
into k_ram0 and k_ram1 +121.7 and +119.6 ps (the score array's enable), into the banks +11.7 to
+74.9 ps (the softmax's slot address), into v_ram0 +230.4 ps and into v_ram1 +224.6 ps (its write
enable from the stream input, 113.0 um). The macros' clock pins lie 163.8 to 197.2 um from the
core_clk pin for K and V and 79.8 to 91.9 um for the banks, Manhattan. The clock trees (``make
compact-clock-report``): core_clk at the registers 237.5 to 259.3 ps at SS (21.8 ps of skew) and
129.7 to 151.1 ps at FF, at the macros 243.7 to 271.2 ps and 140.4 to 152.2 ps; cfg_clk 82.9 to
88.5 ps and 46.0 to 51.7 ps; against release 1.4's 249.7 to 301.2 ps at the registers at SS.

The working build's views of run 34's layout were replaced by ``make compact-views``: the GDS and
netlist copies in ``build/derivative/compact/views`` equal the new final layout's (``cmp``), which
the view rules' sums now ensure. ``make check-release-sums`` passes with 55 files, releases 1.0 to
1.6.

Sign-off
--------

``make compact-signoff-full`` gave SIGNOFF FAIL with 29 checks passed and one failed, record, as on
every level's first sign-off before ``--record``:

- timing: setup +6.2 ps at SS (m_axis_tready to u_job_ctrl.cycles[18]), +116.6 ps at TT, +174.1 ps
  at FF; hold +37.2 ps at SS, +25.3 ps at TT, +15.9 ps at FF (u_stream_in.v_wr_data[90] into
  v_ram0); shift setup +4.668 ns and hold +37.2 ps at SS. The stream inputs have +15.9 ps of setup
  at SS (s_axis_tvalid into beat_data[114]) and +24.1 ps of hold at FF. The tile write into v_ram1
  has +235.3 ps of setup at SS.
- power 71.9 mW on the workload at TT; static IR drop 0.52% on VDD (3.67 mV, worst at (177.4,
  74.8) um on v_ram1) and 0.52% on VSS; estimates.
- DRC, LVS, routing, placement, grid, macros and goals (the outline among them) pass; 16 of 16
  planted faults caught, ``floorplan_utilization_54`` and the revision faults among them.

Sign-off's worst setup path reads 3.8 ps below the flow's (+10.03 ps), on a port path, since it
picks the input delay's reference register with its own delays; the worst stream input reads 4.4
ps above the flow's +11.44 ps. Both are positive.
