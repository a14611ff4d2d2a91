Runs
====

Each run that decided something has a record in this folder. Slack is at SS for setup and at FF
for hold, from the stage's own timing unless the stage is sign-off.

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 10 10 10 10 10

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - 01
     - synthesis, 42,297 cells at 16 lanes
     -
     -
     -
     -
     -
     - 5,919
   * - 02
     - detailed placement
     - +29.8
     - 0
     - +21.6 (SS)
     -
     -
     -
   * - 03
     - mutants and coverage on the RTL
     -
     -
     -
     -
     -
     -
   * - 04
     - clock tree, SRAM clock pins tried three ways
     -
     -
     -
     -
     -
     -
   * - 05, route 1
     - detailed route
     -
     -
     -
     - 0
     - 2 markers
     -
   * - 05, route 2
     - whole sign-off, FAIL
     - +36.6
     - 0
     - +7.4
     - 0
     - 0
     - 6,968
   * - 05, route 4
     - whole sign-off, FAIL
     - +30.4
     - 0
     - +10.2
     - 0
     - 0
     - 6,998
   * - 06
     - whole sign-off, PASS
     - +24.7
     - 0
     - +7.5
     - 0
     - 0
     - 6,979
   * - 07
     - timing studies on the layout of run 06
     -
     -
     - +7.5
     -
     -
     -
   * - 08, post-route stage
     - hold repair on the extracted layout
     - +21.1
     - 0
     - +13.0
     - 0
     - 0
     -
   * - 08, Vt recovery
     - recovery, flow timing
     - +10.0
     - 0
     - +13.0
     - 0
     - 0
     -
   * - 08
     - whole sign-off, FAIL (faults)
     - +12.7
     - 0
     - +12.3
     - 0
     - 0
     - 6,987
   * - 09
     - clean-checkout make signoff and release run, PASS
     - +12.7
     - 0
     - +12.3
     - 0
     - 0
     - 6,987
   * - 10
     - ECO of the error interrupt on release 1.0's layout, sign-off FAIL on frozen placement and record
     - +12.7
     - 0
     - +12.6
     - 0
     - 0
     - 6,993
   * - 11
     - clean-checkout make signoff of release 1.0 and the ECO, and the ECO's release run, PASS
     - +12.7
     - 0
     - +12.6
     - 0
     - 0
     - 6,993
   * - 12
     - leakage recovery by Vt swaps on release 1.1's layout, 19.69 uW at TT; stage timing with one corner's views a session
     - +10.0
     - 0
     - +11.1
     - 0
     - 0
     - 6,993
   * - 13
     - clean-checkout make signoff of releases 1.0, 1.1 and 1.2, and release 1.2's release run, PASS
     - +15.0
     - 0
     - +12.6
     - 0
     - 0
     - 6,993
   * - 14
     - release 1.3, the 1.2 GHz grade: synthesis at 0.833 ns, 42,782 cells; detailed placement with release 1.2's pins, worst slack by unit, ideal clocks
     - +21.5
     - 0
     - +17.4 at SS
     -
     -
     - 6,726
   * - 15
     - release 1.3: clock tree, routing and post-route repair, one corner a session; four trials, the last taken
     - +15.96
     - 0
     - +15.07
     - 0
     - 0
     - 6,953
   * - 16
     - release 1.3: Vt recovery to SLVT 1.94%, RVT 89.16%, 18.88 uW at TT; five trials, two stopped by the stage's checks
     - +10.11
     - 0
     - +14.62
     - 0
     - 0
     - 6,953
   * - 17
     - release 1.3: sign-off on the working build, every check passed but the record
     - +14.7
     - 0
     - +13.3
     - 0
     - 0
     - 6,953
   * - 18
     - clean-checkout make signoff of releases 1.0 to 1.3, and release 1.3's release run, PASS
     - +14.7
     - 0
     - +13.3
     - 0
     - 0
     - 6,953
   * - 19
     - release 1.4: sign-off's logic, equivalence and crossing checks on the placed netlist with spares; first try stopped on a net named as an instance, second passed
     -
     -
     -
     -
     -
     -
   * - 20
     - release 1.4: synthesis, 66 spare clusters and the revision pairs, placement, 42,550 cells synthesized
     - +19.1
     - 0
     - +18.7 (SS)
     -
     -
     -
   * - 21
     - release 1.4: clock tree, routing, post-route repair, Vt recovery to SLVT 1.74%, RVT 89.78%, 17.73 uW at TT
     - +10.03
     - 0
     - +14.53
     - 0
     - 0
     - 7,060
   * - 22
     - release 1.4: sign-off on the working build, every check of the design passed; a fault's build and the record failed
     - +10.5
     - 0
     - +13.2
     - 0
     - 0
     - 7,060
   * - 23
     - release 1.4: metal-only trial, revision 3 and two spare inverters, 0 cells changed, 6 nets rerouted, trial sign-off 11 of 11; the no-change trial failed equiv, rtl and goals
     - +10.03
     - 0
     - +14.53
     - 0
     - 0
     - 7,060
   * - 24
     - clean-checkout make signoff of releases 1.0 to 1.4, 51 of 51, and release 1.4's release run
     - +10.5
     - 0
     - +13.2
     - 0
     - 0
     - 7,060
   * - 25
     - the Liberty comparison of releases 1.3 and 1.4 traced: 676 ps was a pairing of tables of other sizes; the comparison now pairs arcs, and reads 64.4 ps on m_axis_tdata
     -
     -
     -
     -
     -
     -
   * - 26
     - release 1.5: metal-only ECO on release 1.4, 23 spares, 51 nets rerouted, detailed route clean, own equivalence proof passes; the first version's TIEHI cells read as added cells
     - +6.3
     - 0
     - +14.5
     - 0
     - 0
     - 7,060
   * - 27
     - release 1.5 with the change switched off: own proof NOT-EQUIVALENT, sign-off fails equiv, rtl and frozen, the revision check reads 2
     - +6.2
     - 0
     - +14.5
     - 0
     - 0
     - 7,060
   * - 28
     - release 1.5: sign-off on the working build, every check of the design passed (30); the record had no rows yet
     - +10.1
     - 0
     - +13.2
     - 0
     - 0
     - 7,060
   * - 29
     - clean-checkout make signoff of releases 1.0 to 1.5, 67 of 67, and release 1.5's release run, SIGNOFF PASS with 31 checks
     - +10.1
     - 0
     - +13.2
     - 0
     - 0
     - 7,060
   * - 30
     - release 1.6's first tall floorplan through placement and global route; no overflow at the end, detailed route clean
     - +28.8
     - 0
     - -
     - 0
     - 0
     - 7,008
   * - 31
     - release 1.6 through Vt recovery in five passes (register block region, port and clock port buffers); sign-off of its layout failed setup at SS by 7.2 ps on one stream input
     - -7.2
     - -7.2
     - +12.2
     - 0
     - 0
     - 7,101
   * - 32
     - release 1.6 with post-route setup margins of 30 and 25 ps, SIGNOFF PASS with 29 checks, own checks passing
     - +14.2
     - 0
     - +12.3
     - 0
     - 0
     - 7,102
   * - 33
     - clean-checkout make signoff of releases 1.0 to 1.6, 80 of 80, and release 1.6's release run, SIGNOFF PASS with 30 checks; CI 18 of 18 in 12.8 minutes
     - +14.2
     - 0
     - +12.3
     - 0
     - 0
     - 7,102
   * - 34
     - release 1.7's first compact floorplan from synthesis (shared with release 1.6) to a first sign-off; no overflow at the end of global route, detailed route clean; sign-off failed on the revision check (register block 17 to 21 um from its pairs), hold at FF +9.9 ps on the stream inputs; cell area with the taps, from the utilization check
     - +9.2
     - 0
     - +9.9
     - 0
     - 0
     - 7,195
   * - 35
     - release 1.7 with the register block's region and a post-route hold aim of 19 ps; own checks passing, sign-off 29 checks passed, all but the record
     - +6.2
     - 0
     - +15.9
     - 0
     - 0
     - 7,153
   * - 36
     - clean-checkout make signoff of releases 1.0 to 1.7, 93 of 93, and release 1.7's release run; CI 20 of 20 in 12.6 minutes
     - +6.2
     - 0
     - +15.9
     - 0
     - 0
     - 7,153
   * - 37
     - testbench revision: sign-off's function checks on releases 1.0, 1.1 and 1.5 with the revised bench (release 1.5's twelve runs in 1.12 s, from 34.8 s), the old ZERO_ROWS rule failing on release 1.1's RTL
     -
     -
     -
     -
     -
     -
   * - 38
     - clean-checkout make signoff of releases 1.0 to 1.7 with the revised testbench, 94 of 94, SIGNOFF PASS on the eight configurations; CI 21 of 21 in 10.6 minutes
     - +6.2
     - 0
     - +15.9
     - 0
     - 0
     - 7,153
   * - 39
     - release 1.8 census: release 1.7's 71.90 mW by group and the load rate of each register group on the workload
     -
     -
     -
     -
     -
     -
   * - 40
     - release 1.8's RTL patch, 101 clock gates: the locked bench passes, 523 cycles a row; its own mutants, 30 of 39 caught and 9 listed
     -
     -
     -
     -
     -
     -
   * - 41
     - release 1.8's layout in three runs, to a tree step that balances the gated macros; 701 hold buffers at FF
     - +10.0
     - 0
     - +15.1
     - 0
     - 0
     - 6,462
   * - 42
     - release 1.8's leakage traced to the gates' Vt and the score array; a trial with RVT gates, 1.70 uW worse, dropped
     - +8.5
     - 0
     - +12.3
     - 0
     - 0
     -
   * - 43
     - release 1.8's proof against release 1.5 with two planted faults; sign-off SIGNOFF PASS, 48.27 mW on the workload
     - +12.5
     - 0
     - +12.6
     - 0
     - 0
     - 6,462
   * - 44
     - clean-checkout make signoff of releases 1.0 to 1.8, 115 of 115, SIGNOFF PASS on the nine configurations; release 1.8's release run; CI 27 of 27 in 15.2 minutes
     - +12.5
     - 0
     - +12.6
     - 0
     - 0
     - 6,462
   * - 45
     - the edges at which a reset takes hold, traced on releases 1.0, 1.1, 1.5 and 1.8's RTL by a scratch bench; documents corrected, no design change
     -
     -
     -
     -
     -
     -
