Run 45: the edges at which a reset takes hold
==============================================

Stage reached: directed runs in the four-state simulator on the RTL of releases 1.0, 1.1, 1.5 and
1.8 (the patched copies of commit 677b2d3), and a reading of attn_reset_dist, attn_regs,
attn_stream_in, attn_job_ctrl and attn_event_pulse. No RTL, constraint, flow or layout changed,
and no sign-off was run. The directed runs came from a scratch bench that drives the ports and
prints internal state at each edge. It is not part of the project and is not rerun by make. The
locked testbench was not changed.

What the documents said
-----------------------

*Interface* put the logic of a domain in reset from the second edge at which its reset port is
sampled low. It then said that a START whose write takes effect at the first core edge sampled
low is lost with no error and no done, that no core event is raised during a core reset, and that
a cfg reset abandons every transfer in progress. *Design review* R3-5 gave the same outcome for
the START. The RTL does otherwise in three cases.

Cause
-----

Each reset port is taken into one register (rst_early) and distributed from a second (rst). The
logic is reset by rst, so at every edge from the third sampled low to the second sampled high. The
ready and valid outputs follow rst_early through one more register (accept in the register slave,
s_axis_tready in the stream input), so they are low from the second edge sampled low until the
second edge sampled high. The second edge sampled low is therefore a normal edge at which a
transfer taken at the first edge still completes. *Specification*, Resets, described the
distributed reset correctly. *Interface* used the same words for the logic. The requirements fix
no edge, so only the documents change.

Traces
------

Edges are numbered in core cycles, and each line gives the values that the edge samples.

Case A, both tiles loaded, ROW_COUNT 0, IRQ_ENABLE 3. The CTRL write is accepted at 2093, takes
effect at 2095, and 2095 is the first edge that samples core_rst_n low. The core takes the START
at 2096 and raises ZERO_ROWS, its logic is reset from 2097, and the bit sets at the next cfg edge::

    edge 2095 cfg core_rst_n=0 core_rst=0  write_go=1 start_write=1 CORE_RESET=0 start=0  start_rise=0 events=0000000  errors=000000 irq=0
    edge 2096     core_rst_n=0 core_rst=0  CORE_RESET=1 start=1  start_rise=1 start_ok=0 events=0010000  errors=000000 irq=0
    edge 2097 cfg core_rst_n=0 core_rst=1  CORE_RESET=1 start=1  start_rise=0 events=0000000  errors=000000 irq=0
    edge 2098     core_rst_n=0 core_rst=1  CORE_RESET=1 start=0  start_rise=0 events=0000000  errors=010000 irq=1
    case A rows 0 after: STATUS=00000000 ERROR=00000010 IRQ_STATUS=00000002 IRQ_ENABLE=00000003 irq=1

With ROW_COUNT 1 the core starts a job at 2096 (start_ok=1, busy=1 at 2097), the reset clears
BUSY at 2097, and ERROR and IRQ_STATUS read 0 after the reset.

Case B. A beat with TUSER 3 is accepted at edge 32, the first that samples core_rst_n low. It
leaves the input register at 33 and raises RESERVED_TUSER, and ERROR reads 0x01 after the reset::

    edge 32     core_rst_n=0 core_rst=0  events=0000000  leave=0 user=0 tready=1 tvalid=1
    edge 33 cfg core_rst_n=0 core_rst=0  events=0000001  leave=1 user=3 tready=1 tvalid=0
    edge 34     core_rst_n=0 core_rst=1  events=0000000  leave=0 user=3 tready=0 tvalid=0

Case C, both tiles loaded, ROW_COUNT 1. The response of a SCORE_SCALE write of 0x0300 is held
with s_axil_bready low, and a CTRL write of 1 is accepted behind it. cfg_rst_n is first sampled
low at 2095 with s_axil_bready high, so the response is taken there. The CTRL write takes effect
at 2097, the second cfg edge sampled low, at which accept falls, so its response is never
given. The core starts a job at 2098 with the values from before the reset::

    edge 2095 cfg cfg_rst_n=0  write_go=0 start_write=0 start=0  start_ok=0  bvalid=1 bready=1 accept=1
    edge 2096     cfg_rst_n=0  start=0  start_ok=0  bvalid=0 bready=1 accept=1
    edge 2097 cfg cfg_rst_n=0  write_go=1 start_write=1 start=0  start_ok=0  bvalid=0 bready=1 accept=1
    edge 2098     cfg_rst_n=0  start=1  start_ok=1  bvalid=0 bready=1 accept=0
    case C: job row count 1 scale 0300 busy 1
    case C after: STATUS=00000007 ERROR=00000000 IRQ_STATUS=00000000 IRQ_ENABLE=00000000 irq=0

The same runs also gave the timings that *Interface* left open. A write accepted at 2093 with no
response pending takes effect at 2095, and the CTRL write of case C, accepted while a response
was pending, at the cfg edge after the one that took the response. A query beat that waits for a
START leaves the input register at the first core edge after the START edge (start_ok at 2080,
leave at 2081), and s_axis_tready rises at the START edge. A RESERVED_TUSER event raised after a
cfg reset of four cfg cycles sets its bit from the second edge sampled high (h1 + 2) on, and is
lost at h1 + 1.

The four releases' RTL gave the same edges in every case. Release 1.0, revision 1, reads
IRQ_ENABLE as 1 and keeps irq low in case A, as its register map says.

Fix
---

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - place
     - before
     - after
   * - *Interface*, Resets
     - in reset from the second edge sampled low to the second sampled high
     - runs normally at the first two edges sampled low and is reset from the third to the
       second sampled high. Ready and valid outputs are low from the second sampled low to the
       second sampled high.
   * - *Interface*, Requests that meet, START at reset entry
     - lost, with no error and no done
     - checked at the core's next edge, refusal causes set, a started job aborted with no done
   * - *Interface*, Resets table
     - no core event during a core reset, and a cfg reset abandons every transfer
     - events up to the second edge sampled low set their bits, and a write at the second cfg
       edge sampled low is kept without a response
   * - *Interface*, cfg reset with an ERROR bit set
     - irq low from the edge at which the cfg logic enters reset
     - irq low from the second edge sampled low
   * - *Interface*, Access, Errors, Acceptance, CYCLES
     - the write edge, the event edges and the waiting query beat's edge not given
     - given, with CYCLES wrapping at 32 bits
   * - irq sampling (*Interface*, *Integration notes*, R3-11)
     - sampled on cfg_clk or synchronized
     - sampled with a cfg_clk register, and only that register's output synchronized
   * - *Specification* and *Integration notes*, Resets
     - restated the window
     - refer to *Interface*, Resets
   * - *Design review* R3-5
     - lost with no error and no done
     - the outcome above

The irq sentence changed because irq is ((IRQ_STATUS.DONE AND IRQ_ENABLE.DONE) OR (an ERROR bit
AND IRQ_ENABLE.ERROR)) AND accept, a combinational function of cfg flip-flops. A write of 1 to
IRQ_STATUS.DONE at the cfg edge at which QUERY_DROPPED sets its bit leaves irq high, but its
DONE term falls as its ERROR term rises, so irq can dip for the difference of their
clock-to-output delays. A synchronizer on an unrelated clock can catch that dip, and a cfg_clk
register cannot, since irq is timed against cfg_clk.

Not checked
-----------

- The irq glitch was found by reading attn_regs. The four-state simulator has no gate delays and
  cannot show it, and no timing run measured its width.
- CYCLES wrapping was read from the width of the job counter (32 bits). No run made a job of
  2^32 cycles.
- The locked testbench leaves these outcomes open. Its model accepts any refusal bits for a START
  that meets a core reset's entry, and either outcome for a START that meets a cfg reset's entry,
  so it would not fail if the RTL lost the START there. The scratch bench is the only run of the
  three cases.
