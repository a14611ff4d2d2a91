attn_engine design review
=========================

The plan was reviewed before design work by readers who had only the requirements and the plan,
and who reported only faults they could show with a failing case. The plan was then fixed. A
second review of the fixed plan found four more cases, R2-1 to R2-4. *Specification* and
*Interface* hold the resulting rules.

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

The reads also worked through the word layouts and addressing, the arithmetic widths, the bank
use in steady state, the throughput at 16 and 8 lanes, the outline and macro row, the pin counts of
each edge, the arbiter and SRAM read budgets, and the cross-domain timing at one core period, and
found them sound.
