attn_engine design review
=========================

The plan was reviewed before design work by readers who had only the requirements and the plan,
and who reported only faults they could show with a failing case. The plan was then fixed. A
second review of the fixed plan found four more cases, R2-1 to R2-4. The error interrupt of
release 1.1 was reviewed in the same way before its patch was written, by a reader who had only
its specification and *Interface*, and found R3-1 to R3-13. *Specification* and *Interface* hold
the resulting rules. The plan of the 1.2 GHz grade, release 1.3, was reviewed before
its work and found G1 to G5; the grade's outcome for each is given below. The plan of release
1.4, spare cells and a metal-programmable revision, was reviewed before its work and found S1 to
S6, which section Release 1.4 spare cells and metal revision gives with a review of its RTL change.
The plan of release 1.5, the error cause in IRQ_STATUS made as a metal-only ECO, was reviewed
before its work and found E1 to E5, which section Release 1.5 error status gives with the change's
own cases. The plan of release 1.6, release 1.5's engine laid out anew in a tall outline, was
reviewed before its work and found T1 to T6, which section Release 1.6 tall outline gives. The plan
of release 1.7, release 1.5's engine in a compact outline of 79.9% of release 1.4's area, was
reviewed before its work and found C1 to C11, which section Release 1.7 compact outline gives.
The plan of release 1.8, release 1.7 with clock gates on the macros and the storage registers,
was reviewed before its work and found P1 to P5, which section Release 1.8 dynamic power recovery
gives with the patch's own cases.

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - cover
   * - DR1
     - s_axis_tready depended on the same cycle's TUSER. With 425 ps of input delay and the same
       back out, 943 - 28 - 425 - 425 = 65 ps remained for pin buffers, decode and wires.
     - serious
     - Every beat enters a one-beat input register, and s_axis_tready comes from registered state
       only.
     - constraints-flow check that no path runs from an s_axis input to s_axis_tready, and the
       random traffic run, which offers tile beats during a job
   * - DR2
     - START and done were toggle pairs. A cfg reset alone made the core see a new START, a core
       reset alone raised done with no job, and two errors at consecutive core edges flipped the
       toggle back before a cfg edge, so the sticky bit never set.
     - serious
     - Levels and pulses with reset values. START is a one-cfg-cycle pulse taken on its rising
       edge, each core event a two-core-cycle pulse ORed into its sticky bit, and each domain sees
       the other's reset.
     - resets run, with each reset alone in every cycle of a START and of a done transfer, and
       errors run, with two error beats in consecutive core cycles
   * - DR3
     - Synchronous reset never reached registers behind a closed clock gate. From a random start,
       a dimension counter left at 37 made the first group sum 27 dimensions, and the four-state
       simulation kept those registers X.
     - serious
     - A reset forces every gate of its domain open, and the minimum reset length counts the
       gate's latch.
     - gate-level simulation from random starts, the four-state reset simulation, and the minimum
       resets run
   * - DR4
     - A START with ROW_COUNT 0 accepted no row, so the job never ended, BUSY stayed set and every
       later START failed.
     - serious
     - Such a START starts nothing and sets ZERO_ROWS.
     - errors run, with ROW_COUNT 0 followed by a normal job
   * - DR5
     - One shared reciprocal register was overwritten while a row still used it. Under long output
       back-pressure row n's later passes were scaled by row n + 9's, and even without it the next
       reciprocal could land about 18 cycles into row n's last output scaling.
     - serious
     - The slot table keeps each row's max and sum. The reciprocal is computed when the value array
       starts the row and travels with each pass capture.
     - random traffic run, with m_axis_tready low for over 5,000 cycles in mid-job, checked bit
       for bit
   * - DR6
     - The softmax of row n read the writer's running max, which was already tracking row n + 1,
       so its last words used the wrong max.
     - minor
     - The writer stores the max with the slot when the slot completes.
     - workload run, with distinct row maxima, checked bit for bit
   * - DR7
     - LANES values 9 to 15 were accepted by the requirement but fail. At 12 lanes the value
       array needs 6 passes, 768 cycles a row against 744 allowed, and odd counts split key
       groups across K words.
     - minor
     - None to the design. LANES takes 8 or 16, inside the accepted range, elaboration refuses any
       other value, and *Specification*, section Lane count, gives the reason.
     - lint elaboration at 8 and 16, and a refused elaboration at 12
   * - DR8
     - A goal of 8,960 / LANES matched the rounded 560 at 16 lanes but allowed 1,120 at 8 against
       1,116.
     - minor
     - The goal is row_cycles * lanes at most 8,929.28 (8,192 plus 9%), 558 at 16 lanes.
     - workload run, whose FIGURE lines sign-off holds to the goal
   * - DR9
     - One reading gave the block only 1% of IR drop, because drops add across levels.
     - minor
     - None to the limit. The engine is the only level of this project and the requirement gives
       it 3%, measured from its M9 pins. The grid is sized for about 2%, and release run 09
       measured 0.42%, which *Integration notes*, section Power, give for the chip's budget.
     - sign-off ir check
   * - R2-1
     - The abstract LEF carried the reserved M7 stripes as obstructions. The chip's router could
       not use them, and saw the rest of M7 as free although it held the engine's M7 wires and
       power vias. Block DRC, LVS and the reservation check still passed.
     - serious
     - Inside the block the stripes are routing obstructions. The abstract LEF obstructs M7
       everywhere outside them, power vias included, and leaves the stripes open.
     - ``make check-lef``, which compares the abstract LEF with the final DEF and fails if a
       stripe is obstructed, any other part of M7 is open, or a pin or the outline differs, and its
       planted fault, which obstructs one stripe
   * - R2-2
     - A core reset after row 10 of a 64-row job left row 11 waiting in the input register for a
       START, which was refused for want of tiles, while the new tiles sat behind row 11. Another
       reset only moved the block to the next query beat.
     - serious
     - While no job runs and either tile is invalid, query beats are accepted, dropped and set
       QUERY_DROPPED. A unit cut by the reset is dropped at its TLAST with BAD_TLAST, and the
       count restarts there.
     - stream recovery run, with a core reset in mid-job and the stream left running
   * - R2-3
     - With K2 loaded and V2 not yet started, V valid still showed V1, so a START was accepted,
       V2 was then held off behind the job, and the job's queries were stuck behind V2.
     - serious
     - Each valid bit clears at its tile's first beat, a START during a partial tile is refused
       with START_NO_TILE, and TILE_COUNT gives the completed K and V tiles. Software waits for
       both counts to advance before START.
     - stream recovery run, with a START during a partial tile and before both counts advance,
       and errors run
   * - R2-4
     - Hold between the domains had no allowance for skew between the clock ports. A path closed
       at 0 ps of slack misses hold by 12 ps when core_clk arrives 20 ps after cfg_clk, and the
       core can take wrong job parameters.
     - serious
     - The chip keeps the two clock ports within 20 ps of each other. The SDC adds the 20 ps to
       the setup and hold uncertainty of the paths between the domains (48 ps and 28 ps), and
       *Integration notes* give the limit for chip timing to check.
     - sign-off setup and hold at SS and FF with the functional SDC
   * - R3-1
     - A revision 1 driver that writes 0xFFFFFFFF to IRQ_ENABLE enables the error interrupt in
       revision 2. A dropped beat then raises irq, the handler reads IRQ_STATUS at 0, clears
       nothing, and is entered again while irq stays high. A driver that reads the register back
       and expects 0x1 fails its probe.
     - serious
     - None to the register, since release 1.1 defines the enable as IRQ_ENABLE[1]. *Interface*,
       section Revisions, requires 0 in reserved bits and states this case.
     - registers run, which writes 0xFFFFFFFF and reads 0x3, and the irq check at every cfg edge
   * - R3-2
     - A driver that compares all of ID with 0x41544E01 does not bind to revision 2.
     - moderate
     - None to ID, whose low byte is defined as the revision. *Interface* tells drivers to match
       ID[31:8] and to read the revision from ID[7:0].
     - registers and error interrupt runs, which read 0x41544E02
   * - R3-3
     - A done event raised just before a core reset sets IRQ_STATUS.DONE during the reset and
       raises irq, and a START during the reset sets START_BUSY, while the rows for a core reset
       said irq and ERROR were unchanged.
     - moderate
     - The rows now say that during a core reset the sticky bits change only through events
       raised before it and through START_BUSY, and irq follows them.
     - error interrupt run, with a core reset and a START during it, and the resets run, with a
       core reset in each cycle of a done transfer
   * - R3-4
     - After a core reset in mid-job the stream drains with QUERY_DROPPED. Software that clears
       ERROR first and then reloads the tiles sees irq rise again before its START, and reports
       the new job as failed.
     - moderate
     - *Interface*, section Resets, gives the order: error enable off, tiles reloaded and both
       counts advanced, ERROR and IRQ_STATUS cleared, enables set, then START.
     - error interrupt run, with the drain after a core reset and irq low until the new job's
       done
   * - R3-5
     - A START whose write takes effect at the core edge at which core_rst_n is first sampled
       low is passed on, since CORE_RESET still reads 0 at that edge. The core checks it at its
       next edge, the last before its logic is reset, and sets every refusal cause that applies,
       but a job that it starts is aborted with no done, so a driver sleeping on irq waits
       indefinitely.
     - moderate
     - None to the design, which behaves as release 1.0. *Interface* states the outcome, and that
       whatever asserts core_rst_n must wake a waiting driver.
     - resets run, with a core reset in each cycle of a START transfer, whose model leaves the
       refusal bits open in this case, and run 45, which traced the outcome
   * - R3-6
     - The ECO's net target of 600 was below three nets for each of the cells it allowed, and the
       repair allowance and resizes had no basis.
     - moderate
     - The targets are derived from the synthesized patch (86 cone cells reading 54 leaf nets)
       and release 1.0's layout (14 cells left without a load). Repair changes no cell of release
       1.0, so none is resized or moved.
     - sign-off frozen and goals checks of the ECO's configuration
   * - R3-7
     - The nearest clock leaf could be a gated branch, which would drop the write or the reset of
       the new register, and a leaf other than its neighbours' adds skew on the scan paths.
     - moderate
     - The clock comes from the nearest leaf of the ungated cfg_clk tree, the tree of the
       register file, and the scan neighbours are cfg_clk flip-flops.
     - sign-off slack in both modes, the scan shift simulation and the four-state reset
       simulation of the ECO's netlist
   * - R3-8
     - A chain of 993 that takes the new flip-flop grows to 994, and the documented lengths are
       then wrong.
     - minor
     - *Specification* gives the new lengths. Only chains with two cfg_clk flip-flops in a row
       can take it without a lockup latch, and the spread of two stays within the 5% target.
     - floorplan and scan check of the ECO's layout, and the scan shift simulation
   * - R3-9
     - An event within one cfg cycle of a cfg reset's end can still set its bit, and a write after
       the cfg reset ends can change IRQ_ENABLE while the core is still in reset, against rows
       that said every register held its reset value.
     - minor
     - The rows name both exceptions.
     - resets and minimum resets runs
   * - R3-10
     - The specification gave the new register's next state without the byte strobe.
     - minor
     - The next state names s_axil_wstrb[0].
     - registers run, with the strobe on both enable bits
   * - R3-11
     - The text did not say when irq is valid after an edge, and the combinational OR can glitch
       when one term falls as another rises.
     - minor
     - *Interface* says that irq follows the edge by a clock-to-output delay and that the chip
       samples it with a cfg_clk register, and synchronizes only that register's output into
       another clock domain.
     - every irq check of the testbench, made at cfg edges
   * - R3-12
     - The specification listed the slave's accept register among irq's inputs and the interface
       did not.
     - minor
     - The specification says that the register only holds irq low during a cfg reset.
     - resets run, which checks irq low in each cycle of a cfg reset
   * - R3-13
     - The timing of START_BUSY for a START during a core reset was new text and could differ
       from release 1.0's.
     - minor
     - None. The text states release 1.0's behaviour, and the error timing is unchanged.
     - errors and resets runs, on both releases
   * - G1
     - m_axis_tready arrives 425 ps into the cycle, pops the output FIFO, ends the job and decides
       s_axis_tready at the west pins in one cycle; at 0.833 ns that leaves 380 ps less setup
       and derate for seven or eight gates and about 200 um of wire.
     - serious
     - The plan was to register the end of a job before the input side sees it. The grade instead
       keeps the path, because the placed path report at SS shows it meeting with margin: +43.0
       ps on the placed design and +47.8 ps on the final layout (runs 14 and 15), with every
       endpoint of m_axis_tready at +36.0 ps or more in the flow and +35.6 ps or more in sign-off
       (run 17). No unit was held by logic depth, so no RTL change was made.
     - ``make grade-unit-slack``, every endpoint that m_axis_tready reaches, on the placed and the
       final layout; the locked bench on the grade's RTL in its sign-off, with tile beats offered
       at a job's end (random traffic run) and CYCLES compared
   * - G2
     - A pipeline stage on the job's cycle count, or a registered job_end, writes CYCLES one edge
       late, and the bench's exact compare fails every job.
     - serious
     - No stage is added, so CYCLES is written at the edge that takes the job's last beat, as in
       release 1.1.
     - the locked bench's CYCLES compare in the grade's sign-off (run 17)
   * - G3
     - The plan's leakage for an SLVT cell was a flip-flop's figure, not a logic gate's.
     - minor
     - *Specification*, section Release 1.3 speed grade, gives both (2.4 nW for a NAND2, 11.3 nW
       for a flip-flop at TT).
     - the Vt and leakage report of the grade's views
   * - G4
     - "Every result stays" conflicted with CYCLES growing with latency.
     - minor
     - The grade adds no latency, and *Interface* states that its cycle counts are release 1.1's.
     - the locked bench in the grade's sign-off
   * - G5
     - The arbiter's same-cycle path was called the tightest; its binding check is hold at FF at
       the macro inputs.
     - minor
     - The arbiter keeps its same-cycle grant and its hold buffers in the channel.
     - sign-off hold at FF on the grade: +13.3 ps at worst, at an SRAM input (run 17)


The reads also worked through the word layouts and addressing, the arithmetic widths, the bank
use in steady state, the throughput at 16 and 8 lanes, the outline and macro row, the pin counts of
each edge, the arbiter and SRAM read budgets, and the cross-domain timing at one core period, and
found them sound. The third review also worked the requests at one edge, the output budget of
irq (918 ps left after the 940 ps output delay and the uncertainty, of which the new logic takes
about 40 ps at SS) and scan in functional mode, and found them sound.

Release 1.4 spare cells and metal revision
------------------------------------------

The plan of release 1.4, the 1.2 GHz grade rebuilt with spare cells and a metal-programmable
revision, was reviewed by a reader who had the requirements and the whole plan and who worked
cases against sign-off's documentation and the built design. The reader found one serious fault
and five minor ones, and the plan was fixed for each. *Specification*, section Release 1.4 spare
cells and metal revision, holds the resulting rules. The covering runs are run 19 (sign-off's
logic, equivalence and crossing checks on the placed netlist with spares), run 20 (synthesis and
placement with spares), run 21 (route and recovery), run 22 (sign-off of ``attn_engine_spares``),
run 23 (the metal-only trial and its no-change case) and run 24 (the release run).

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - cover
   * - S1
     - The metal-only trial passed whether or not the change worked. The frozen check compares
       cells, places, fill, pins and outline, not connections. DRC samples 62 of 308 windows, so
       one new wire is checked in about one run of five. A disconnected pin keeps its old wire,
       which shorts the TIEHI to the TIELO, and nothing read the ID after the change.
     - serious
     - The trial destroys the old wires of every net it touches before routing them again, and
       also puts two spare inverters in series into one cfg_clk net. Its own sign-off
       configuration, against the RTL with revision 3, holds the frozen check, goals of 0 cells
       added, removed, moved or resized and at least two nets rerouted, the equivalence, and
       routing, LVS and DRC. The revision check expects 3.
     - run 23: ``make spares-trial-signoff`` and ``make spares-trial-checks`` on the trial, and
       both on the trial whose script changed nothing (``TRIAL_NAME=trial_unchanged``), which
       must fail
   * - S2
     - The Vt recovery swaps every LVT cell without a timing path first, so the 132 LVT spares
       would end as RVT.
     - minor
     - Every spare and revision tie cell is don't-touch from its insertion on, and the cluster
       check compares each spare's master.
     - ``make spares-check-spares`` on the final layout, and its planted fault
       ``spares_master``, an LVT spare swapped to RVT, which it catches (run 22)
   * - S3
     - After synthesis the unloaded tie cell of each revision pair has no net, so placement puts
       it wherever the rows are emptiest and the pairs split.
     - minor
     - The spare cell stage fixes the eight pairs side by side in one row beside the register
       block's read port before placement.
     - ``make spares-check-revision``, which reads each pair's place, on the final layout, and
       its planted fault ``revision_bit_moved`` (run 22)
   * - S4
     - As first written, the cluster check failed on every build, since a spare flip-flop's scan
       input, scan enable and clock are not tied, and on every later change that uses a spare.
     - minor
     - Those three pins are excepted, and the check skips the spares named in the committed list
       of used spares.
     - ``make spares-check-spares`` passing on the final layout, and its planted fault
       ``spares_untied``, a spare input taken off its tie, which it catches (run 22)
   * - S5
     - The costs left out the spare flip-flops' clock power, about 1 uW each at 1.2 GHz and
       0.13 mW an engine, and understated leakage, about 0.19 uW at TT with almost half in the
       LVT spares.
     - minor
     - *Specification*, section Release 1.4 spare cells and metal revision, states both.
     - the Vt and leakage report of release 1.4's views, which gives the spares' leakage and the
       spare flip-flops' internal power, and sign-off's power report, beside release 1.3's
       (run 22)
   * - S6
     - The standard-cell area was taken as the die less the macros (19,500 um2), where the core
       less the macros is about 18,100 um2, and the cluster held an x1 buffer, which ASAP7 does
       not have.
     - minor
     - 18,100 um2 and BUFx2. The cluster count stays near 65, since each 19.8 um channel takes
       one column of about six clusters. The grid gives 66.
     - the spare cell stage, which stops unless the grid gives 66 clusters (run 20), and the
       distance rule of ``make spares-check-spares``

The read also worked through the plan's figures and found them sound: about 910 spares (1.93% of
47,235 cells), 117 um2 and 58.85% utilization, chains of about 1,009 flip-flops with the spread
unchanged, about 23 tie loads a cluster with no fanout limit set, the 17 um Manhattan distance at a
17 um pitch, no new functional path or crossing from the spare flip-flops with scan enable low, and
no timed path through the tie cells. Whether sign-off's equivalence accepts spare registers that
the RTL lacks was left to a trial on the placed netlist with spares, which is run 19.

RTL change
~~~~~~~~~~

The RTL change is a patch of release 1.4's own, applied after the error interrupt's patch to a
copy of ``rtl/``. It adds ``attn_metal_revision``, which holds the eight tie pairs, and makes the
ID read take its low byte from that module. It was read against *Interface*, section Revisions,
and the table gives what was checked and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - point
     - finding
     - cover
   * - read multiplexer
     - The ID case of the read multiplexer takes ENGINE_ID[31:8] and the eight revision signals.
       Those are tie cell outputs and not constants, and the tie cells are don't-touch in
       synthesis, so no constant folds into the decode. ENGINE_ID[7:0] is no longer read.
     - run 20's synthesis, and ``make spares-check-revision``, which finds the loads of each bit
       on one cell of its pair
   * - value
     - Bit 1 is connected to its TIEHI and every other bit to its TIELO, which gives revision 2
       and ID 0x41544E02, as in releases 1.1 to 1.3.
     - the locked testbench, whose registers and error interrupt runs read ID 0x41544E02, in
       run 22
   * - scope
     - No other register, port, clock or reset changes. The module has no clock or reset, and
       its outputs are constant, so it adds no timed path.
     - sign-off's equivalence with the RTL on the placed netlist (run 19) and on the final
       netlist (run 22)
   * - mutants
     - Eight hand-written mutants of the change (``tests/cases/spares_mutants.ini``) move bits 0,
       1 and 7 to the other cell of their pair, connect bit 2 to bit 1's TIEHI, drop the revision
       from the ID read, write it over ID[15:8], put it on CAPABILITY, and turn bit 1's TIEHI
       into a TIELO. The testbench's registers run catches all eight.
     - ``make spares-mutants``
   * - mutant check
     - The check's planted fault is a mutant that changes only a comment. The testbench passes
       it, so the check must fail.
     - ``make spares-mutants-fault``

Release 1.5 error status
------------------------

The plan of release 1.5, which adds IRQ_STATUS[1] ERROR and revision 3 as a metal-only ECO on
release 1.4's final layout, was reviewed by a reader who had the requirements and the whole plan
and who worked cases against the RTL of releases 1.1 and 1.4, the metal-only trial's record, the
spare map and sign-off's documentation. The reader found one serious fault and four minor ones,
and the plan was fixed for each. *Specification*, section Release 1.5 error status, a metal-only
ECO, holds the resulting rules. The covering runs are run 26 (the ECO, its timing and its
equivalence), run 27 (the run with the change switched off), run 28 (sign-off of
``attn_engine_error_status``) and run 29 (the release run).

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - cover
   * - E1
     - The term was ORed into the data that s_axil_rdata[1] takes when an address is accepted,
       but synthesis folds the register's enable and synchronous reset into its D logic, so the
       only net a script can find is the D pin. With the term there, a read of ERROR held with
       rready low while a read of IRQ_STATUS waits with arvalid high loads 0x3 into s_axil_rdata
       with rvalid high, and the read data changes before its handshake.
     - serious
     - D becomes D OR (address accepted AND NOT reset AND araddr == 0x01C AND any ERROR bit),
       with the load condition taken from the two nets that share the read value's product term
       in the cell on D. An inner net is tapped only where the equivalence proof covers it.
     - the irq_status run's held read case, on the RTL and in sign-off's bench on the ECO
       netlist (run 28); its mutant ``held_data_changes``; sign-off's equivalence and the
       project's own proof of the ECO netlist against release 1.5's RTL (runs 26 and 28)
   * - E2
     - The term was put in two or three clusters at 120 to 180 ps. A two-input gate joins at
       most two terms, so the 12-bit compare, the six-input OR and the final AND and OR take
       about 20 gates, six or seven stages and two or three gaps between clusters.
     - minor
     - About four clusters, nearest the register first, and about 400 ps for the path.
     - the ECO stage's setup report through every touched net at SS and FF (run 26): 23 gates in
       five clusters, since the OAI22 would need a constant 1 and the LVT spares stay free; the
       new term keeps 216.1 ps of setup at SS and the old read path 90.3 ps; sign-off's timing
       (run 28)
   * - E3
     - A spare on an s_axil_araddr port net would make the port meet logic with no buffer and
       change its pin capacitance.
     - minor
     - Each address bit is taken at the output of its port's input buffer.
     - sign-off's electrical checks (run 28), and the Liberty comparison with release 1.4: each
       port still meets only its buffer and no port net's wire changed, but coupling to the
       rerouted wires beside them moves the extracted capacitance of 19 ports by -1.7% to +3.1%
       (*Integration notes*, section Release 1.5)
   * - E4
     - Tying every unused input of a used AOI22 or OAI22 to its non-controlling value breaks it
       as a two-input gate: an AOI22 used as a NAND2 with B1 and B2 at 1 gives 0 for every input.
     - minor
     - An unused input within a used term takes that term's non-controlling value, and a wholly
       unused term is switched off by one input (low in an AOI22 term, high in an OAI22 term).
     - the ECO stage uses AOI22 cells as NAND2 with their B term held low by the cluster's TIELO
       and no OAI22; equivalence of the ECO netlist with the RTL, and the bench on the ECO netlist
       (runs 26 and 28)
   * - E5
     - The Liberty was said to change only on arcs into s_axil_rdata. The new term loads nets of
       irq's cone, so irq's arc from cfg_clk moves as well.
     - minor
     - *Integration notes* list irq's arc among the changed arcs, with the reason.
     - the Liberty comparison of release 1.5 with release 1.4 (``make status-views``, run 28)

The read also worked through the plan's figures and found them sound: the araddr budget of 698 ps
(1,666 - 940 - 28) with no room from clock latency, hold at FF with a minimum input delay of 0 and
at least five gates on every new path, ID 0x41544E03 from bit 0's TIEHI, the irq equation, an error
that sets at the accepting edge showing in the next read as for ERROR, byte strobes and writes to
IRQ_STATUS[1], a cfg reset clearing the bit and a core reset alone leaving it, scan and shift mode
unchanged, an ECO that changes nothing failing equivalence, the rerouted-net goal, the revision
check and the testbench, and the cluster check still reading the master, fixed status and
don't-touch flag of each used spare.

Change's own cases
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - point
     - finding
     - cover
   * - read value
     - IRQ_STATUS reads {30'd0, OR of the six ERROR bits, DONE}. The bit is read-only, does not
       depend on IRQ_ENABLE, and is cleared only through ERROR.
     - the irq_status run (every cause, clears with their byte strobes, writes to IRQ_STATUS,
       IRQ_ENABLE.ERROR set and clear), and every IRQ_STATUS read of every run, which the bench
       now compares in both bits
   * - read edge
     - The bit shows ERROR's state at the edge that accepts the address, so an error that sets in
       that cycle shows in the next read.
     - the irq_status run's reads one cfg cycle before, at and after the edge of an error set and
       of the last clear
   * - resets
     - A cfg reset clears ERROR and with it the bit. A core reset alone leaves them.
     - the irq_status run's cfg reset and core reset alone
   * - revision
     - Bit 0 of ID moves to its TIEHI, so ID reads 0x41544E03.
     - the bench's ID reads, ``make status-check-revision`` at 3 and its planted fault
       ``revision_bit_back``
   * - mutants
     - Fourteen hand-written mutants of the change (``tests/cases/error_status_mutants.ini``) are
       all caught by the irq_status run.
     - ``make status-mutants``, and its planted fault ``make status-mutants-fault``
   * - used spares
     - The cluster check reads release 1.5's list of 23 used spares, which the ECO stage writes
       and ``make status-used`` compares with the committed list.
     - ``make status-check-spares``, and its planted fault ``spares_unlisted``, a used spare left
       off the list

Release 1.6 tall outline
------------------------

The plan of release 1.6, release 1.5's engine laid out anew in release 1.4's outline turned a
quarter, was reviewed in one read that had the requirements and the whole plan and worked cases
against release 1.4's floorplan, pin, grid and spare scripts, its own checks, the kit's macro views
and the runs of releases 1.0 to 1.5. The read found three serious faults and three minor ones, and
the plan was fixed for each. *Specification*, section Release 1.6 tall outline, holds the resulting
rules. The covering runs are run 30 (the first synthesis against the logic areas and the first
floorplan at placement and global route), run 31 (the flow to the end with the register block's
placement region and the port and clock port buffers, and a first sign-off), run 32 (sign-off of
``attn_engine_tall`` on the final layout with larger post-route setup margins, the own checks and
their planted faults, the clock tree report and the end-of-job path) and run 33 (the release run
from a clean checkout and CI's time).

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - cover
   * - T1
     - Release 1.4's spare stage puts clusters in one band below the lowest macro and one column in
       each gap between macro columns. In the tall floorplan the lowest macro, s_bank1, stands about
       23 um above the core's south edge, so the band holds 8 clusters and the three gaps 35 more,
       43 in all, and a cell at (3, 70) um lies 32.6 um from the nearest cluster. The stage stops
       at its count of 66, and the cluster check fails at 17 um.
     - serious
     - The derivative's spare stage lists its own areas (both strips, the south band, the bank
       channel, the horizontal channel, the K and V channels and the gap between the K and V
       groups) and gives each the fewest columns and rows whose half-pitches add to at most 17 um.
       The plan's estimate of about 66 clusters became 65 on this floorplan, with a worst reach of
       16.93 um. The count is a setting of the derivative, which its stage and the cluster check
       hold to.
     - ``make tall-check-spares`` on the final layout: 65 clusters of 14 cells, the farthest logic
       cell 14.42 um from a cluster, the used list empty. Its planted faults ``spares_master`` and
       ``spares_untied`` are caught (run 32).
   * - T2
     - The plan said the block leaves at least one third of M7 in stripes that the abstract LEF
       carries as obstructions. That LEF closes the stripes to the chip's buses and opens the rest,
       where the block's own M7 wires and power vias lie, so a bus at x = 20 um shorts to them. At
       least one third also fails the reservation check, which holds the share within half a point
       of one third.
     - serious
     - Exactly one third, in six stripes 7.395 um wide at a pitch of 22.185 um placed
       symmetrically. The LEF obstructs M7 outside the stripes and leaves them open, and
       *Integration notes* give each stripe's x position. The plan's text for release 1.0 had the
       same inverted wording and was corrected. The implementation was already right (R2-1).
     - ``make tall-check-m7-reservation`` on the final layout: 33.33% of the width in six
       stripes, none used by the block. Its planted faults ``m7_grid_via`` and ``m7_signal_wire``
       are caught. ``make tall-check-lef`` passes on the abstract LEF and catches
       ``lef_stripe_obstructed``, a stripe obstructed on M7, and ``lef_pin_moved`` (run 32).
   * - T3
     - Release 1.4's macro and pin stages and the floorplan check assume one macro row, with every
       upper macro's top at the core's top, the groups in the x order K, banks, V, and the stream
       pins below the lowest macro. In the tall floorplan the bank tops are about 99 um below the
       core's top and k_ram1 lies east of s_bank0's west edge, so the check fails, and the pin
       stage packs the 133 input pins into the 23 um below s_bank1.
     - serious
     - The derivative has its own macro, pin and spare stages in ``derivative/tall``. The floorplan
       check reads each level's macro table (lower-left corner, orientation and the core edges each
       macro touches) and pin regions from that level's settings, and the tables of releases 1.0 to
       1.5 state their present rules, so their scripts and outputs stay as they are.
     - The floorplan check with the level's macro table and pin regions on every level that CI
       places, and on the derivative's floorplan and final layout (5 and 14 checks). Its planted
       faults ``floorplan_macro_moved`` (a score bank moved by 10 um), ``floorplan_stream_pin``
       (the input stream's TVALID moved up its edge) and ``floorplan_macro_orient`` are caught
       (runs 30 and 32). ``make check-release-sums`` finds the released files of releases 1.0 to
       1.5 equal to their sums in the working build, 47 files (run 31), and so does the clean
       checkout's ``make signoff`` (run 33).
   * - T4
     - The plan put the end-of-job path (G1) at about 130 um. It runs from m_axis_tready through
       the output FIFO and the job control to the s_axis_tready register, about 240 um in release
       1.4, and in the tall outline about 240 um with the stream pins at mid-edge or about 340 um
       with them at the north ends of their regions. It is release 1.5's worst setup path
       (+10.1 ps).
     - minor
     - Each stream takes the south end of its side edge, its handshake pins lowest, which the plan
       put at about 150 um.
     - ``make tall-g1-path`` on the final layouts of releases 1.6 and 1.4: 221.7 um over 20 pins
       and +28.29 ps at SS in the flow's extraction, against 182.8 um and +10.35 ps. In sign-off
       it is the worst setup path at TT (+119.4 ps) and FF (+171.3 ps), and at SS a stream input
       is worse (run 32). The path is longer than the plan's 150 um because placement puts the
       s_axis_tready register with the stream input's registers near the tile RAMs, at
       (43.7, 118.7) um, and not at the west pins.
   * - T5
     - The plan put the K and V macros' clock pins about 200 um from the clock pins, against about
       130 um before. They are 234 to 256 um away (Manhattan), against 195 to 217 um, about 40 um
       further, and both tile groups clock late, as the V group did in release 1.0.
     - minor
     - The figures are corrected, and hold buffers are expected in both the K and V channels at
       FF.
     - ``make tall-clock-report`` on the final layout at SS and FF beside release 1.4's: the K and
       V macros' clock pins lie 233.2 to 255.4 um from the core_clk pin (189.1 to 222.5 um), and
       core_clk reaches the macros at 281.0 to 309.5 ps at SS and the registers at 248.4 to
       286.8 ps, against 272.7 to 302.3 and 249.7 to 301.2 ps in release 1.4. Sign-off's hold at
       FF is +12.3 ps, on a path from cfg_clk to core_clk (run 32).
   * - T6
     - The derivative's RTL and testbench equal release 1.5's patched files, so running its bench
       again in CI adds about 5.4 minutes for nothing and, with its flow through placement, takes
       CI to about 19 minutes or more.
     - minor
     - CI shows the files equal byte for byte (``make tall-same-as-status``), runs the bench once
       for both, and gives the derivative only its physical steps and sign-off's design checks.
     - CI with the derivative's steps passed 18 of 18 in 12.8 minutes, its bench not run again
       (run 33)

The read also worked through the plan's figures and found them sound: the data flow against the
macro places, the same-cycle arbiter path in the bank channel, the K and V word lengths to the far
lanes, the tile write lengths, IR drop at release 1.4's straps over the new width, utilization with
the same core and macro area, and the south edge's 128 pins in 128.79 um. Per-unit cell areas were
not available to the read, so the logic areas against the units were left to the first synthesis.
In run 30 the units fill 64% of the west strip's room, 61% of the east strip's, 40% of the south
band's and 28% of the bank channel's.

Release 1.7 compact outline
---------------------------

The plan of release 1.7, release 1.5's engine laid out anew in an outline of 79.9% of release 1.4's
area with release 1.4's core ratio, edge roles and macro row, was reviewed in one read that had the
requirements and the whole plan and worked its outline, macro, pin, routing, timing, power, spare
and CI budgets in numbers with the kit's macro views. The read found one serious fault and ten
minor ones, and the plan was fixed for each except C7, which the flow already handles.
*Specification*, section Release 1.7 compact outline, holds the resulting rules. The covering runs
are run 34 (the first floorplan from synthesis to a first sign-off, with the unit areas, the
placement, the M6 map at global route and the two items it failed) and run 35 (the layout with the
register block's region and the larger hold aim, its sign-off, the own checks and their planted
faults, the clock tree, end-of-job and macro path reports) and run 36 (CI's time and the release run
from a clean checkout).

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - cover
   * - C1
     - The specification fixes 54% utilization at the floorplan, and the compact outline starts at
       (8,427 + 5,974) / 21,068 = 68.4%. No outline a fifth smaller can meet 54%, and the
       utilization check in CI holds every level to it.
     - serious
     - Utilization is the derivative's own target, fixed with its outline after its RTL was frozen
       and before its first layout. The floorplan check holds the compact level to 68.4% within 2
       points (``CORE_UTILIZATION`` in its settings) and releases 1.0 to 1.6 to 54% as before.
     - The floorplan check in CI on every level that CI places; on the compact floorplan 68.35%
       against 68.4% within 2 points (runs 34 and 35). Its planted fault
       ``floorplan_utilization_54``, the compact floorplan cut to 54%, is caught by sign-off on both layouts (runs 34 and 35).
   * - C2
     - The plan kept release 1.4's shape but gave a die of 1.600:1, whose core is 1.623:1. Release
       1.4's core is 1.600:1 (its die 1.581:1).
     - minor
     - Core 183.6 um (3,400 sites) by 114.75 um (425 rows), die 187.92 by 119.07 um, 79.9% of
       release 1.4's area; gaps of 8.64 um and a band of about 30.7 um.
     - Sign-off's outline goals (die width, height and area) pass, and the floorplan check's
       outline and aspect items pass at 1.600 (run 35).
   * - C3
     - The plan gave nine M7 stripes while stating one stripe per 21.6 um, which gives eight.
     - minor
     - The rule is release 1.4's rounding of the die width over 21.6 um: 8.7 gives nine stripes
       6.96 um wide at 20.88 um.
     - ``make compact-check-m7-reservation``: 33.33% in nine stripes at 20.880 um, none used by
       the block, and its planted faults ``m7_grid_via`` and ``m7_signal_wire`` caught;
       ``make compact-check-lef`` passes and catches ``lef_stripe_obstructed`` and
       ``lef_pin_moved`` (run 35).
   * - C4
     - The plan called the power 20% denser. 73 mW over 21,068 um2 against 72.1 mW over
       26,539 um2 is about 27% denser, and the drop goes from about 0.5% to about 0.6%.
     - minor
     - The figure corrected.
     - Sign-off's IR drop: 71.9 mW on the workload at TT and 0.52% on each rail, against about 0.6% expected (run 35).
   * - C5
     - The plan said the chip's two thirds of M7 are free over the macros. The chip takes one
       third. Over the macros M4 is obstructed and M5 and M7 are vertical, so M6 is the only
       east-west layer there.
     - minor
     - The sentence corrected.
     - ``make compact-congestion`` on the first placement's global routes: M6 at 16.4% on average
       over the macro row, mostly 10 to 40%, and 22.2% over the band; global routing ended
       without overflow on every layer (run 34), and again on the final layout (run 35).
   * - C6
     - The plan put a tile write at 160 to 265 um; the nearest V data pin is about 39 um above the
       macro's foot, which gives about 205 to 270 um. Release 1.6 missed sign-off setup by 7.2 ps
       on an input whose register stood 170 um from its pin.
     - minor
     - The range corrected, and the stream input's register held in a box beside its pins, so that
       the long wire lies on the path from that register to the macros, which has the whole
       period.
     - Sign-off's timing on the final layout: the stream inputs have +15.9 ps of setup at SS (s_axis_tvalid into the input register) and +24.1 ps of hold at FF, and the worst setup path at SS is a port path of the end-of-job logic (+6.2 ps); the tile writes into v_ram1 have +235.3 ps of setup at SS. ``make compact-macro-paths`` names the
       worst path into each macro: +224.6 ps into v_ram1 (its write enable, 113.0 um) and
       +230.4 ps into v_ram0 at SS in the flow (run 35).
   * - C7
     - A flipped upper bank cannot abut its lower bank on the M4 grid, and every macro top ends a
       little below the core top.
     - minor
     - None needed: release 1.4's macro stage already moves each macro onto the M4 track grid and
       keeps 72 nm between the stacked banks; the floorplan check's table holds the placed
       coordinates.
     - ``make compact-check-floorplan`` with the compact macro table (5 and 14 checks) and its
       planted faults ``floorplan_macro_moved`` and ``floorplan_macro_orient`` caught (run 35).
   * - C8
     - The plan named two floorplans and called a miss after them a miss after three attempts.
     - minor
     - A third is designed from the congestion maps of the first two, and only a miss of three
       stays pending.
     - The first floorplan met timing and routed without overflow, so no second or third attempt
       was made; runs 34 and 35 record the first floorplan's two layouts.
   * - C9
     - The plan shared release 1.6's macro, pin and spare stages between the derivatives, which
       changes release 1.6's scripts, and those stages place the banks below the north row.
     - minor
     - Release 1.4's stages serve with the derivative's settings, release 1.6's port buffer step is
       used as it is, and neither release's files change. The derivative's own stage is the region
       stage, since release 1.4's spare stage sets no placement region.
     - ``make check-release-sums``: releases 1.0 to 1.6 equal their sums, 55 files, in the working
       build (run 35) and in the release run's clean checkout (run 36).
   * - C10
     - The plan cut the spares in proportion to the area, to about 640 in 46 clusters, so each
       cluster would serve about 1,050 cells against about 730. The logic does not shrink.
     - minor
     - Release 1.4's count of about 66 clusters on a tighter pitch, every logic cell within 17 um.
       Release 1.4's stage gives 56 clusters at a band pitch of 11.84 um and over and 74 just
       under it; the derivative takes 74 at 11.8 um, the nearer count and not fewer spares than
       release 1.4.
     - ``make compact-check-spares``: 74 clusters of 14 cells, the farthest logic cell 14.34 um
       from a cluster, the used list empty; its planted faults ``spares_master`` and
       ``spares_untied`` caught (run 35).
   * - C11
     - The plan gave no CI time for a second derivative.
     - minor
     - The derivative's RTL, testbench and synthesis inputs equal release 1.6's, so CI synthesizes
       once (``make compact-synth`` copies release 1.6's netlist after comparing the inputs; a
       synthesis of release 1.7's own gave the same netlist byte for byte, run 34) and runs the
       bench once, on release 1.5's.
     - CI's measured time: ``.ci/run`` with an empty HOME on a clean clone of commit 88bcafc passed 20 of 20 in 12.6
       minutes on an otherwise idle machine; release 1.7 adds its RTL and testbench compared with
       release 1.6's (1 s), sign-off's lock and design checks (6 s), and its flow through placement
       with its checks after release 1.6's in one step of 200 s (run 36).

The read also checked and found sound: 3,400 sites by 425 rows; the macro row of 166.32 um; the
pins on each edge (12.8 um west, 6.4 um east, 12.3 um south); the end-of-job path of about 185 um,
the K words to the lanes within about 70 um, and the requesters and score bus to the banks within
about 100 um, all shorter than in release 1.4. The first synthesis fills 60% of the west and east
columns' room and 37% of the centre column's (run 34).

Testbench revision
------------------

The testbench was locked from release 1.2 to release 1.7, and the release notes listed the gaps
that the locked bench left. They are kept here as findings of the testbench, with the fix and the
runs that cover them. The revision changed no RTL, RTL patch or layout. Run 37 records the bench's
times, the new cases and the mutant evidence, and run 38 the clean-checkout sign-off of the eight
releases with the revised bench.

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - cover
   * - B1
     - Both resets together ran only without IRQ_ENABLE.ERROR, so irq and the sticky bits were not
       judged across a reset of both domains with an error pending, in revision 2 and later.
     - serious
     - Release 1.1's testbench patch, which release 1.5's carries, runs both resets at their
       minimum length with an ERROR bit set, both enables set and irq high, from random
       parameters and error causes, at each of 10 cycles of a START transfer and 8 of a done
       transfer, either reset released first, with a query row, a read and an IRQ_ENABLE write in
       the first cycle after each reset. *Interface*, section Resets, states the combined outcome.
     - The irq_error run on releases 1.1, 1.3 and 1.4 and the irq_status run on releases 1.5 to
       1.7, in sign-off's testbench check (runs 37 and 38).
   * - B2
     - For a START within four core cycles of a core reset the bench model left START_BUSY and
       START_NO_TILE open but expected ZERO_ROWS clear, so correct RTL that sets ZERO_ROWS after
       a cfg reset has cleared ROW_COUNT would fail.
     - minor
     - The model leaves ZERO_ROWS open there too while ROW_COUNT is 0, and a START timed 1 to 4
       cycles after a core reset that a cfg reset overlapped checks *Interface*'s outcome:
       START_BUSY at the first cycle, START_NO_TILE and ZERO_ROWS from the second.
     - ``make eco-bench-fault``: the old rule fails release 1.1's RTL with ERROR 0x14 where it
       expected 0 (run 37); the revised bench passes on every release (run 38).
   * - B3
     - The drain procedure's polls of TILE_COUNT were not compared, because the model counted a
       tile one edge ahead of a read accepted at the completing edge.
     - minor
     - The model answers reads of STATUS and TILE_COUNT at a core edge with the state from before
       that edge. *Interface*, section Tile state, gives the edge and what a read there returns.
       All polls are compared, and reads at the completing edge of a K and a V tile and one cfg
       cycle after it are checked.
     - 261 polls compared and 4 reads at a changing edge in the irq_error run (run 37).
   * - B4
     - Release 1.1's twelve runs took 37.4 s of the bench's 40 s in sign-off's simulator (release
       run 11), and release 1.6's 40.4 s (release run 36), so the cases of B1 did not fit.
     - minor
     - Each call of the register master waited on its own ticket, which the simulator evaluated at
       every time step (1,236 call sites in release 1.5's bench). The callers wait on two shared
       events instead. No case, check or port activity was dropped.
     - Release 1.5's twelve runs with the new cases in 1.12 s, release 1.0's in 1.01 s (run 37);
       every release's time in run 38.
   * - B5
     - Six sampled mutants survive (8, 17, 28, 93, 104 and 107).
     - minor
     - None of them changes a port under legal stimulus, so no test was added and the RTL stays.
       The reasons: the minimum reset length for the two lost valid resets, a clock gate whose
       registers change only under its enable, the exhaustive sweep of the exp2 mask bit, and the
       bank schedule's bound on refusals of the score writer for the capture flag and the product
       register.
     - A twin comparison of every output port in a scratch copy, 17.7 million comparisons a
       mutant with no difference, and the sweep of all 65,536 score differences (run 37).

Release 1.8 dynamic power recovery
----------------------------------

The plan of release 1.8 was reviewed in one read that had the requirements and the whole plan
and worked its power, enable timing, reset, scan, hold, equivalence and floorplan budgets in
numbers against the RTL, the run records and the kit's views. The read found three serious faults
and two minor ones, and the plan was fixed for each. *Specification*, section Release 1.8 dynamic
power recovery, holds the resulting rules. The covering runs are run 39 (the census), run 40 (the
RTL patch, its bench runs, mutants and coverage), run 41 (the layout, three runs to the clock
tree step), run 42 (the leakage and a trial with RVT gates) and run 43 (the equivalence and the
sign-off). The rows L1 to L4 are cases of the patch itself that the work found.

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - cover
   * - P1
     - The plan put the gate wrapper beside each macro in place of its clock buffer. An ICGx1 into
       the macro's 25 fF clock pin gives about 357 ps of slew at SS against the view's 227 ps, and
       release 1.7's tree step, which disconnects the macro pins and reattaches them to the
       ungated tree, would stop or put the macros back on the free-running clock.
     - serious
     - Each macro's gate stands at the root of its branch with a BUFx12 beside the pin, and
       release 1.8 has a tree step of its own that puts the buffer in ahead of the tree and lets
       the tree builder balance each gate's branch. The enable budget is stated at the gate.
     - Sign-off's timing and electrical checks on the final layout; the clock report and the gate
       report with each macro's gate and buffer (macro pins 276.4 to 286.6 ps at SS, K and V gate
       enables +80.8 ps); the macros' clock pins in the breakdown, 25.83 to 7.53 mW (runs 41 and
       43).
   * - P2
     - The plan let every storage gate take its enable from shallow logic, but the beat register
       loads on s_axis_tvalid and s_axis_tready, and the output data register on a pop that holds
       m_axis_tready. A gate's endpoint costs about 110 ps more than a flip-flop's D, against the
       stream input's 15.9 ps and m_axis_tready's 6.2 ps in release 1.7.
     - serious
     - No gate's enable depends on an input port in the same cycle. The beat register's gate opens
       on the registered s_axis_tready (or reset) with the accepted beat kept in D, and
       m_axis_tdata stays ungated. The beat gate's open mutant survives for that reason and is
       listed.
     - Sign-off's setup on the stream input and m_axis_tready paths (run 43); the beat gate's
       enable +332.1 ps; the listed survivor ``beat_gate_open`` (run 40).
   * - P3
     - The plan gated the banks with a "superset" from the request registers, which is ce_in
       itself, so the endpoint moved to the gate would lose about 72 ps on a path as deep as the
       softmax's slot address (11.7 ps in release 1.7).
     - serious
     - Each bank's gate takes a flip-flop on core_clk that loads a superset of the next cycle's
       requests from the requesters' next-state logic and the requests that can hold across the
       edge.
     - Sign-off's setup at the bank gates (+428.8 ps at the gates' enables, run 41); the banks'
       clock pins in the breakdown, 3.23 to 0.34 mW each; the equivalence run, which proves the
       enable high whenever ce_in is (run 43).
   * - P4
     - The plan said that every register outside the three unit gates runs on a free-running clock,
       and counted 736 capture flip-flops.
     - minor
     - The text and counts corrected (753 with the reciprocal's 17), and the census counts load
       rates against the unit's clock; gates inside a gated unit stand in series behind it.
     - The census (run 39) and the clock report (run 41).
   * - P5
     - The project's equivalence script reads the macros as boxes, whose clock input changes from
       core_clk to a gated clock, so the proof would fail on correct RTL or leave the macro gates
       unproved.
     - minor
     - The equivalence run covers the macro gates as run 43 gives, and is seen failing on a macro
       gate fault as well as a storage gate fault.
     - ``make low-power-equivalence`` and ``make low-power-equivalence-faults`` (run 43).
   * - L1
     - The bank enable's superset holds only because the writer's and the value array's own
       requests keep their unit's clock running, so that no other request of theirs can hold
       across an edge. A change of the unit gates' enables could break it without any bench run
       seeing it, since the contention cases are never reached in simulation.
     - minor
     - The dependence is stated in the RTL beside the enables and in *Specification*.
     - The equivalence run, which proves the enable over every state it reaches (run 43); the
       mutants ``bank_enable_without_held_request`` and ``bank_enable_without_writer_second_word``
       (run 40).
   * - L2
     - Nine of the patch's 39 mutants pass every run of the locked testbench.
     - minor
     - Six cannot be shown at the ports and three need a wait for a bank or an early division,
       which no run causes. Each is listed with its reason, and the mutant check fails if a listed
       mutant is ever caught.
     - ``make low-power-mutants`` (run 40).
   * - L3
     - Chains stitched by place hopped between neighbouring gated branches, so the first layout
       needed 1,885 hold buffers at FF.
     - minor
     - Release 1.8's stitch step orders each chain by clock branch.
     - 701 hold buffers at FF after routing (run 41); scan shift through the eight chains on the
       final netlist (run 43).
   * - L4
     - The tree step and the repairs after it sized the gates into LVT and SLVT, which the Vt
       recovery does not try on the clock network, and which leaked 1.72 uW of release 1.8's
       20.28 uW at TT.
     - minor
     - None. Holding the gates at RVT through the tree and the repairs saved 1.90 uW in the gates
       and lost 3.60 uW elsewhere, since the slower gates raised the skew and the repairs closed
       it with LVT and SLVT cells, so the trial was dropped and the leakage is listed as open.
     - The trial in run 42: 21.98 uW at TT against 20.28 uW.

