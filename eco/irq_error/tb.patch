diff -ru a/tb/attn_engine_tb.sv b/tb/attn_engine_tb.sv
--- a/tb/attn_engine_tb.sv
+++ b/tb/attn_engine_tb.sv
@@ -154,6 +154,8 @@
              in_beats_accepted, tready_probes, held_off_cycles, stall_cycles_checked);
     $display("register reads checked %0d, writes %0d, reset cycles checked %0d, STATUS or TILE_COUNT reads at an edge that changes them %0d",
              reg_reads_checked, reg_writes_done, reset_cycles_checked, reads_at_tile_edge);
+    $display("irq compared with the model at %0d cfg edges and with the bits of %0d register reads",
+             irq_edges_checked, irq_reads_checked);
     if (test_name == "vectors")
       $display("vector beats compared %0d, model rows against vector files %0d",
                file_beats_compared, model_rows_against_file);
@@ -361,7 +363,7 @@
   // reference model, register side
   logic [15:0] m_row_count = 16'h0000;
   logic [15:0] m_scale = 16'h0100;
-  bit m_irq_enable = 1'b0;
+  logic [1:0] m_irq_enable = '0;
   bit m_irq_done = 1'b0;
   bit m_irq_done_dc = 1'b0;
   logic [5:0] m_error = '0;
@@ -698,7 +700,7 @@
   function automatic void registers_to_defaults();
     m_row_count = 16'h0000;
     m_scale = 16'h0100;
-    m_irq_enable = 1'b0;
+    m_irq_enable = '0;
     m_irq_done = 1'b0;
     m_irq_done_dc = 1'b0;
     m_error = '0;
@@ -725,7 +727,7 @@
       end
       reg_irq_enable:
         if (strb[0])
-          m_irq_enable = data[0];
+          m_irq_enable = data[1:0];
       reg_irq_status:
         if (strb[0] && data[0]) begin
           m_irq_done = 1'b0;
@@ -746,15 +748,16 @@
     logic [11:0] addr;
     logic [31:0] value;
     logic [31:0] mask;
+    logic irq_seen;
+    logic [1:0] enables;
+    bit other_term;
+    bit other_known;
   } read_expect_t;
 
   // the value at the edge that accepts the read; bits of events still on their way are don't-care
   bit reads_unchecked = 1'b0;
 
-  function automatic read_expect_t expected_read(logic [11:0] addr);
-    read_expect_t e;
-    logic [5:0] errors_pending;
-    bit done_pending;
+  function automatic void pending_bits(output logic [5:0] errors_pending, output bit done_pending);
     errors_pending = '0;
     done_pending = 1'b0;
     foreach (pending_events[i])
@@ -762,6 +765,36 @@
         done_pending = 1'b1;
       else
         errors_pending[pending_events[i].cause] = 1'b1;
+  endfunction
+
+  // irq = (DONE and its enable) or (any ERROR bit and the error enable), each
+  // term unknown while a bit that it needs is on its way or don't-care
+  function automatic void irq_terms(output bit done_term, output bit done_known,
+                                    output bit error_term, output bit error_known);
+    logic [5:0] errors_pending;
+    bit done_pending;
+    pending_bits(errors_pending, done_pending);
+    done_term = m_irq_enable[0] && m_irq_done;
+    done_known = !m_irq_enable[0] || m_irq_done || !(m_irq_done_dc || done_pending);
+    error_term = m_irq_enable[1] && (m_error != '0);
+    error_known = !m_irq_enable[1] || (m_error != '0) || (m_error_dc | errors_pending) == '0;
+  endfunction
+
+  function automatic void irq_expected(output bit value, output bit known);
+    bit done_term;
+    bit done_known;
+    bit error_term;
+    bit error_known;
+    irq_terms(done_term, done_known, error_term, error_known);
+    value = done_term || error_term;
+    known = (done_known && done_term) || (error_known && error_term) || (done_known && error_known);
+  endfunction
+
+  function automatic read_expect_t expected_read(logic [11:0] addr);
+    read_expect_t e;
+    logic [5:0] errors_pending;
+    bit done_pending;
+    pending_bits(errors_pending, done_pending);
     e.addr = addr;
     e.value = '0;
     e.mask = '1;
@@ -777,7 +810,7 @@
           e.value = {28'd0, core_status_reset, v_valid, k_valid, job_running};
       reg_row_count: e.value = {16'd0, m_row_count};
       reg_score_scale: e.value = {16'd0, m_scale};
-      reg_irq_enable: e.value = {31'd0, m_irq_enable};
+      reg_irq_enable: e.value = {30'd0, m_irq_enable};
       reg_irq_status: begin
         e.value = {31'd0, m_irq_done};
         if (m_irq_done_dc || done_pending)
@@ -816,6 +849,7 @@
   int cfg_reset_edges = 0;
   bit cfg_powered_up = 1'b0;
   longint last_write_cycle = -1;
+  longint last_read_cycle = -1;
   int reads_beside_write = 0;
   bit prev_b_valid = 1'b0;
   bit prev_b_ready = 1'b0;
@@ -827,6 +861,7 @@
 
   function automatic void check_read_data();
     read_expect_t e;
+    bit own;
     if (read_expects.size() == 0) begin
       fail("read data returned with no read outstanding");
       return;
@@ -837,6 +872,18 @@
       fail($sformatf("read of %h: rresp %b", e.addr, s_axil_rresp));
     if ((s_axil_rdata & e.mask) !== (e.value & e.mask))
       fail($sformatf("read of %h: %h, expected %h (mask %h)", e.addr, s_axil_rdata, e.value, e.mask));
+
+    // irq at the accepting edge follows the bits read there
+    if ((e.addr == reg_error || e.addr == reg_irq_status) && e.other_known) begin
+      if (e.addr == reg_error)
+        own = e.enables[1] && (s_axil_rdata[5:0] != '0);
+      else
+        own = e.enables[0] && s_axil_rdata[0];
+      irq_reads_checked++;
+      if (e.irq_seen !== (own || e.other_term))
+        fail($sformatf("irq %b at the edge that accepted a read of %h returning %h, with IRQ_ENABLE %b",
+                       e.irq_seen, e.addr, s_axil_rdata, e.enables));
+    end
   endfunction
 
   // handshakes of one cfg edge: reads see the state before a write of the same edge
@@ -846,6 +893,11 @@
     bit ar_handshake;
     bit b_handshake;
     bit r_handshake;
+    read_expect_t e;
+    bit done_term;
+    bit done_known;
+    bit error_term;
+    bit error_known;
     aw_handshake = (s_axil_awvalid && s_axil_awready) === 1'b1;
     w_handshake = (s_axil_wvalid && s_axil_wready) === 1'b1;
     ar_handshake = (s_axil_arvalid && s_axil_arready) === 1'b1;
@@ -863,8 +915,16 @@
     end
     if (r_handshake)
       check_read_data();
-    if (ar_handshake)
-      read_expects.push_back(expected_read(s_axil_araddr));
+    if (ar_handshake) begin
+      last_read_cycle = core_cycle;
+      e = expected_read(s_axil_araddr);
+      irq_terms(done_term, done_known, error_term, error_known);
+      e.irq_seen = irq;
+      e.enables = m_irq_enable;
+      e.other_term = (s_axil_araddr == reg_error) ? done_term : error_term;
+      e.other_known = (s_axil_araddr == reg_error) ? done_known : error_known;
+      read_expects.push_back(e);
+    end
     if (b_handshake) begin
       if (writes_waiting_b == 0)
         fail("write response with no write done");
@@ -906,10 +966,61 @@
     prev_r_resp = s_axil_rresp;
   endfunction
 
+  // irq as sampled at recent cfg edges
+  typedef struct {
+    longint cycle;
+    logic value;
+  } irq_sample_t;
+
+  irq_sample_t irq_samples [$];
+  int irq_high_edges = 0;
+  int irq_edges_checked = 0;
+  int irq_reads_checked = 0;
+
+  function automatic logic irq_at(longint cycle);
+    for (int i = irq_samples.size() - 1; i >= 0; i--)
+      if (irq_samples[i].cycle == cycle)
+        return irq_samples[i].value;
+    return 1'bx;
+  endfunction
+
+  // first cfg edge from a cycle on at which irq is sampled high, or -1
+  function automatic longint irq_first_high(longint from);
+    foreach (irq_samples[i])
+      if (irq_samples[i].cycle >= from && irq_samples[i].value === 1'b1)
+        return irq_samples[i].cycle;
+    return -1;
+  endfunction
+
+  // irq against the model at every edge, before this edge's writes act; the
+  // first two edges of a cfg reset still see the state from before it
+  function automatic void irq_edge_check();
+    irq_sample_t sample;
+    bit value;
+    bit known;
+    sample.cycle = core_cycle;
+    sample.value = irq;
+    irq_samples.push_back(sample);
+    if (irq_samples.size() > 4096)
+      void'(irq_samples.pop_front());
+    if (irq === 1'b1)
+      irq_high_edges++;
+    if (!known_outputs || !(cfg_rst_n === 1'b1 || cfg_reset_edges < 2))
+      return;
+    irq_expected(value, known);
+    if (known) begin
+      irq_edges_checked++;
+      if (irq !== value)
+        fail($sformatf("irq %b, the model gives %b (IRQ_ENABLE %b, DONE %b, ERROR %b)",
+                       irq, value, m_irq_enable, m_irq_done, m_error));
+    end
+  endfunction
+
   // register monitor; the cfg registers clear at the third edge that samples cfg_rst_n low
   always @(posedge cfg_clk) begin
     if (known_outputs && $isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq}))
       fail("an AXI4-Lite ready or valid output, or irq, is unknown after reset");
+    irq_edge_check();
     if (cfg_rst_n !== 1'b1) begin
       cfg_reset_edges++;
       last_cfg_low_cycle = core_cycle;
@@ -1202,8 +1313,8 @@
         m_irq_done_dc = 1'b0;
       end
     end
-    if (irq !== (m_irq_done & m_irq_enable))
-      fail($sformatf("irq %b with DONE %b and its enable %b", irq, m_irq_done, m_irq_enable));
+    if (irq !== ((m_irq_done && m_irq_enable[0]) || (m_error != '0 && m_irq_enable[1])))
+      fail($sformatf("irq %b with DONE %b, ERROR %b and IRQ_ENABLE %b", irq, m_irq_done, m_error, m_irq_enable));
   endtask
 
   // the error bits that the model expects, for a test to state its outcome
@@ -2436,7 +2547,7 @@
     reg_check(reg_irq_enable);
     reg_write(reg_irq_enable, 32'h0000_0000);
     check_quiet();
-    note_check("byte strobes on ROW_COUNT, SCORE_SCALE and IRQ_ENABLE, unused bits read 0");
+    note_check("byte strobes on ROW_COUNT, SCORE_SCALE and both IRQ_ENABLE bits, unused bits read 0");
 
     // a read and a write together
     reg_write(reg_row_count, 32'h1111);
@@ -2511,6 +2622,762 @@
     note_check("register write and read issued in the first cycle after a cfg reset");
   endtask
 
+  // IRQ_ENABLE values, and the trigger of a START during a core reset
+  localparam logic [31:0] enable_none = 32'h0;
+  localparam logic [31:0] enable_done = 32'h1;
+  localparam logic [31:0] enable_error = 32'h2;
+  localparam logic [31:0] enable_both = 32'h3;
+  localparam int trigger_busy_in_reset = 7;
+
+  // core cycles from a reserved beat's handshake to the cfg edge that sets its bit
+  int reserved_to_bit = 0;
+
+  // irq sampled at the edge at which the last write took effect and at the next cfg edge
+  task automatic expect_irq_step(bit old_level, bit new_level, string label);
+    logic at_write;
+    logic next_level;
+    while (irq_samples.size() == 0 || irq_samples[$].cycle < last_write_cycle + 2) begin
+      @(posedge cfg_clk);
+      #1ps;
+    end
+    at_write = irq_at(last_write_cycle);
+    next_level = irq_at(last_write_cycle + 2);
+    if (at_write !== old_level || next_level !== new_level)
+      fail($sformatf("%s: irq %b at the write's edge and %b at the next, expected %b then %b",
+                     label, at_write, next_level, old_level, new_level));
+  endtask
+
+  task automatic expect_error_bits(logic [5:0] bits, string label);
+    logic [31:0] data;
+    reg_read(reg_error, data);
+    if (data[5:0] !== bits)
+      fail($sformatf("%s: ERROR reads %b, expected %b", label, data[5:0], bits));
+  endtask
+
+  // a write that takes effect at a given cfg edge
+  task automatic write_at(longint target, logic [11:0] addr, logic [31:0] data);
+    if (target - start_write_latency < core_cycle)
+      fail("write planned too late");
+    while (core_cycle < target - start_write_latency)
+      @(posedge core_clk);
+    reg_write(addr, data);
+    if (last_write_cycle != target)
+      fail($sformatf("write of %h took effect at cycle %0d, planned for %0d", addr, last_write_cycle, target));
+  endtask
+
+  // cycles from a cfg edge to the edge that accepts a read issued there
+  int read_latency = 0;
+
+  task automatic measure_read_latency();
+    longint begin_cycle;
+    logic [31:0] data;
+    @(posedge cfg_clk);
+    begin_cycle = core_cycle;
+    reg_read(reg_capability, data);
+    read_latency = int'(last_read_cycle - begin_cycle);
+    $display("a read is accepted %0d core cycles after it is issued", read_latency);
+  endtask
+
+  // a read whose address is accepted at a given cfg edge
+  task automatic read_at(longint target, logic [11:0] addr, output logic [31:0] data);
+    if (target - read_latency < core_cycle)
+      fail("read planned too late");
+    while (core_cycle < target - read_latency)
+      @(posedge core_clk);
+    reg_read(addr, data);
+    if (last_read_cycle != target)
+      fail($sformatf("read of %h accepted at cycle %0d, planned for %0d", addr, last_read_cycle, target));
+  endtask
+
+  // a beat taken at a given core edge, with the input register empty
+  task automatic beat_at(longint target, logic [1:0] user);
+    if (target - 1 <= core_cycle)
+      fail("beat planned too late");
+    input_pause = 1'b1;
+    push_beat(random_word(), user, 1'b0);
+    queued_beat_at(target);
+  endtask
+
+  // the beat at the head of the paused queue taken at a given core edge
+  task automatic queued_beat_at(longint target);
+    if (target - 1 <= core_cycle)
+      fail("beat planned too late");
+    while (core_cycle < target - 1)
+      @(posedge core_clk);
+    watched_in_cycle = -1;
+    watch_in = 1'b1;
+    input_pause = 1'b0;
+    while (watched_in_cycle < 0 && core_cycle < target + 8)
+      @(posedge core_clk);
+    watch_in = 1'b0;
+    if (watched_in_cycle != target)
+      fail($sformatf("beat taken at cycle %0d, planned for %0d", watched_in_cycle, target));
+  endtask
+
+  task automatic raise_cause(int cause);
+    case (cause)
+      err_reserved_tuser: begin
+        push_beat(random_word(), kind_reserved, 1'b0);
+        wait_input_drained();
+      end
+      err_bad_tlast: begin
+        push_beat(random_word(), kind_k, 1'b1);
+        wait_input_drained();
+      end
+      err_query_dropped: begin
+        push_random_rows(1);
+        wait_input_drained();
+      end
+      trigger_busy_in_reset:
+        fork
+          core_reset_pulse(24);
+          begin
+            cfg_wait(6);
+            reg_write(reg_ctrl, 32'h1);
+          end
+        join
+      default:
+        reg_write(reg_ctrl, 32'h1);
+    endcase
+  endtask
+
+  // one cause with the error enable clear, then set; the enable and the bit
+  // each cleared and set around it
+  task automatic cause_round(int cause, logic [5:0] bits, string name);
+    int high_before;
+    longint from;
+
+    // enable clear
+    reg_write(reg_irq_enable, enable_done);
+    high_before = irq_high_edges;
+    raise_cause(cause);
+    if (cause == trigger_busy_in_reset)
+      expect_irq_step(1'b0, 1'b0, {name, " with IRQ_ENABLE.ERROR clear"});
+    cfg_wait(8);
+    if (irq_high_edges != high_before)
+      fail($sformatf("%s with IRQ_ENABLE.ERROR clear: irq high at %0d cfg edges", name, irq_high_edges - high_before));
+    expect_error_bits(bits, name);
+    note_check($sformatf("%s sets its bit alone and irq stays low with IRQ_ENABLE.DONE set and IRQ_ENABLE.ERROR clear", name));
+
+    // enable set with the bit still set, then the bit cleared
+    reg_write(reg_irq_enable, enable_both);
+    expect_irq_step(1'b0, 1'b1, {name, ": IRQ_ENABLE.ERROR written 1 with the bit set"});
+    reg_write(reg_error, 32'(bits));
+    expect_irq_step(1'b1, 1'b0, {name, ": write 1 to clear of the bit"});
+
+    // enable set
+    from = core_cycle;
+    raise_cause(cause);
+    if (cause == trigger_busy_in_reset)
+      expect_irq_step(1'b0, 1'b1, {name, " with IRQ_ENABLE.ERROR set"});
+    cfg_wait(8);
+    if (irq_first_high(from) < 0 || irq !== 1'b1)
+      fail($sformatf("%s with IRQ_ENABLE.ERROR set: irq is %b", name, irq));
+    expect_error_bits(bits, name);
+    if (cause == trigger_busy_in_reset)
+      note_check($sformatf("%s raises irq with IRQ_ENABLE.ERROR set, from the edge at which the START write takes effect", name));
+    else
+      note_check($sformatf("%s raises irq with IRQ_ENABLE.ERROR set", name));
+
+    // enable cleared with the bit kept, set again, then the bit cleared
+    reg_write(reg_irq_enable, enable_done);
+    expect_irq_step(1'b1, 1'b0, {name, ": IRQ_ENABLE.ERROR written 0"});
+    expect_error_bits(bits, {name, ", IRQ_ENABLE.ERROR clear"});
+    reg_write(reg_irq_enable, enable_both);
+    expect_irq_step(1'b0, 1'b1, {name, ": IRQ_ENABLE.ERROR written 1 again"});
+    reg_write(reg_error, 32'(bits));
+    expect_irq_step(1'b1, 1'b0, {name, ": write 1 to clear"});
+  endtask
+
+  // one-row job whose last output beat is taken at a known edge, with a
+  // reserved beat leaving the input register offset cycles from that edge;
+  // returns the first cfg edge after it at which irq is high
+  task automatic done_with_error(logic [31:0] enables, longint offset, output longint rise);
+    longint hold;
+    longint last_beat;
+    logic [31:0] data;
+    reg_write(reg_irq_enable, enables);
+    out_hold_until = core_cycle + 1000000;
+    start_job(1, 16'h0100);
+    push_random_rows(1);
+    rows_planned += 1;
+    while (m_axis_tvalid !== 1'b1)
+      @(posedge core_clk);
+    core_wait(700);
+    @(posedge cfg_clk);
+    hold = core_cycle + 20;
+    last_beat = hold + 8;
+    out_hold_until = hold;
+    beat_at(last_beat - 1 + offset, kind_reserved);
+    wait_job_done();
+    cfg_wait(8);
+    if (last_out_cycle != last_beat)
+      fail($sformatf("last beat taken at cycle %0d, planned for %0d", last_out_cycle, last_beat));
+    rise = irq_first_high(hold);
+    if (rise <= last_beat)
+      fail($sformatf("irq high at cycle %0d, the last beat at %0d", rise, last_beat));
+    rise = rise - last_beat;
+    reg_read(reg_irq_status, data);
+    if (data[0] !== 1'b1)
+      fail("IRQ_STATUS.DONE clear after the job");
+    expect_error_bits(e_reserved, "done and an error together");
+    reg_write(reg_irq_enable, enable_none);
+    clear_sticky();
+    check_quiet();
+  endtask
+
+  // a cfg reset with an ERROR bit set and irq high, then a read and an
+  // IRQ_ENABLE write waiting for its end
+  task automatic cfg_reset_with_error(logic [11:0] first_read, string name);
+    logic [31:0] data;
+    longint first_low;
+    longint release_cycle;
+    reg_write(reg_irq_enable, enable_both);
+    push_beat(random_word(), kind_reserved, 1'b0);
+    wait_input_drained();
+    cfg_wait(8);
+    if (irq !== 1'b1)
+      fail("test construction: irq low before the cfg reset");
+    @(posedge cfg_clk);
+    first_low = core_cycle + 4;
+    cfg_reset_at(first_low, cfg_reset_min);
+    release_cycle = core_cycle;
+    fork
+      reg_read(first_read, data);
+      reg_write(reg_irq_enable, enable_error);
+    join
+    if (irq_at(first_low) !== 1'b1 || irq_at(first_low + 2) !== 1'b1 || irq_at(first_low + 4) !== 1'b0)
+      fail($sformatf("irq %b %b %b at the first three edges that sample cfg_rst_n low, expected 1 1 0",
+                     irq_at(first_low), irq_at(first_low + 2), irq_at(first_low + 4)));
+    if (irq_first_high(first_low + 4) >= 0)
+      fail("irq high after the cfg reset with no bit set");
+    if (last_write_cycle > release_cycle + 8)
+      fail($sformatf("first IRQ_ENABLE write after the cfg reset took effect at cycle %0d, the reset ended at %0d",
+                     last_write_cycle, release_cycle + 4));
+    if (data !== ((first_read == reg_id) ? id_value : 32'h0))
+      fail($sformatf("first read of %h after the cfg reset returned %h", first_read, data));
+    reg_read(reg_irq_enable, data);
+    if (data !== enable_error)
+      fail($sformatf("IRQ_ENABLE reads %h after the first write after the cfg reset", data));
+    expect_error_bits('0, "after the cfg reset");
+    raise_cause(err_reserved_tuser);
+    cfg_wait(8);
+    if (irq !== 1'b1)
+      fail("RESERVED_TUSER after the cfg reset did not raise irq");
+    clear_sticky();
+    note_check($sformatf("cfg reset alone with RESERVED_TUSER set and irq high: irq low from the edge at which the logic enters reset, %s read (as %h) and IRQ_ENABLE written in the first cycle after it, the new enable raises irq on the next error",
+                         name, (first_read == reg_id) ? id_value : 32'h0));
+  endtask
+
+  // a core reset with an ERROR bit set and irq high, then a read and an
+  // IRQ_ENABLE write in the first cycle after it
+  task automatic core_reset_with_error(logic [11:0] first_read, string name);
+    logic [31:0] data;
+    longint from;
+    longint release_cycle;
+    reg_write(reg_irq_enable, enable_both);
+    push_beat(random_word(), kind_reserved, 1'b0);
+    wait_input_drained();
+    cfg_wait(8);
+    if (irq !== 1'b1)
+      fail("test construction: irq low before the core reset");
+    from = core_cycle;
+    core_reset_pulse(core_reset_min);
+    release_cycle = core_cycle;
+    fork
+      reg_read(first_read, data);
+      reg_write(reg_irq_enable, enable_error);
+    join
+    foreach (irq_samples[i])
+      if (irq_samples[i].cycle >= from && irq_samples[i].value !== 1'b1)
+        fail($sformatf("irq %b at cycle %0d, in or after the core reset with RESERVED_TUSER set", irq_samples[i].value, irq_samples[i].cycle));
+    if (last_write_cycle > release_cycle + 6)
+      fail($sformatf("first IRQ_ENABLE write after the core reset took effect at cycle %0d, the reset ended at %0d",
+                     last_write_cycle, release_cycle + 2));
+    if (first_read == reg_id && data !== id_value)
+      fail($sformatf("ID reads %h after the core reset", data));
+    if (first_read == reg_error && data[5:0] !== e_reserved)
+      fail($sformatf("ERROR reads %h after the core reset", data));
+    if (first_read == reg_irq_enable && data !== enable_both)
+      fail($sformatf("IRQ_ENABLE reads %h after the core reset", data));
+    reg_read(reg_irq_enable, data);
+    if (data !== enable_error)
+      fail($sformatf("IRQ_ENABLE reads %h after the first write after the core reset", data));
+    expect_error_bits(e_reserved, "after the core reset");
+    if (irq !== 1'b1)
+      fail("irq low after the core reset with RESERVED_TUSER and IRQ_ENABLE.ERROR set");
+    clear_sticky();
+    note_check($sformatf("core reset alone with RESERVED_TUSER set: the bit, IRQ_ENABLE and irq kept through it, %s read and IRQ_ENABLE written in the first cycle after it", name));
+  endtask
+
+  // both resets: the access and the beat issued in the first cycle after each
+  // reset ends, with the port that is still in reset waiting for its own end
+  int both_reset_cases = 0;
+  int both_reset_start_writes = 0;
+
+  task automatic after_both_resets(longint core_first, longint cfg_first);
+    longint core_release;
+    longint cfg_release;
+    longint beat_cycle;
+    logic [31:0] data;
+    core_release = core_first - 1 + core_reset_min;
+    cfg_release = cfg_first - 2 + 2 * cfg_reset_min;
+    input_pause = 1'b1;
+    push_random_rows(1);
+    fork
+      begin
+        while (core_cycle < core_release)
+          @(posedge core_clk);
+        watched_in_cycle = -1;
+        watch_in = 1'b1;
+        input_pause = 1'b0;
+        while (watched_in_cycle < 0 && core_cycle < core_release + 40)
+          @(posedge core_clk);
+        watch_in = 1'b0;
+        beat_cycle = watched_in_cycle;
+        if (beat_cycle < 0 || beat_cycle > core_release + 3)
+          fail($sformatf("query row offered at the end of the core reset: first beat taken at cycle %0d, the reset ended at %0d",
+                         beat_cycle, core_release + 2));
+      end
+      begin
+        while (core_cycle < cfg_release)
+          @(posedge core_clk);
+        fork
+          reg_write(reg_irq_enable, enable_error);
+          reg_check(reg_error);
+        join
+        if (last_write_cycle > cfg_release + 8)
+          fail($sformatf("first IRQ_ENABLE write after the cfg reset took effect at cycle %0d, the reset ended at %0d",
+                         last_write_cycle, cfg_release + 4));
+        if (core_release > cfg_release) begin
+          while (core_cycle < core_release)
+            @(posedge core_clk);
+        end
+        fork
+          reg_write(reg_ctrl, 32'h1);
+          reg_check(reg_status);
+        join
+      end
+    join
+  endtask
+
+  // the state before the resets: both enables, at least one ERROR bit and irq
+  // high, random parameters; with tiles to keep, only reserved beats, since
+  // the other causes clear K valid or leave a query row waiting
+  task automatic random_error_state(bit keep_tiles);
+    int causes;
+    reg_write(reg_row_count, (rnd(4) == 0) ? 32'd0 : 32'(1 + rnd(300)));
+    reg_write(reg_score_scale, 32'(rnd(65536)));
+    reg_write(reg_irq_enable, enable_both);
+    causes = 1 + int'(rnd(3));
+    for (int c = 0; c < causes; c++)
+      case (keep_tiles ? 0 : rnd(3))
+        0: raise_cause(err_reserved_tuser);
+        1: raise_cause(err_bad_tlast);
+        default: raise_cause(err_query_dropped);
+      endcase
+    cfg_wait(8);
+    if (irq !== 1'b1 || m_error == '0)
+      fail("test construction: irq low or no ERROR bit before both resets");
+  endtask
+
+  // the cfg reset's first low edge at or after a core cycle
+  function automatic longint cfg_edge_at(longint cycle);
+    return (cycle % 2 == 1) ? cycle : cycle + 1;
+  endfunction
+
+  // both resets at their minimum length, the core reset first seen at a given
+  // cycle of a START transfer; the cfg reset starts at the write's edge, so
+  // that it ends first from offset 5 on, or with the core reset
+  task automatic both_resets_in_start(int offset, bit cfg_at_write);
+    longint begin_cycle;
+    longint write_cycle;
+    longint core_first;
+    longint cfg_first;
+    longint first_low;
+    longint start_effect;
+    bit ok;
+    random_error_state(1'b0);
+    start_uncertain = 1'b1;
+    @(posedge cfg_clk);
+    begin_cycle = core_cycle;
+    write_cycle = begin_cycle + 8 + start_write_latency;
+    core_first = write_cycle + offset;
+    cfg_first = cfg_at_write ? write_cycle : cfg_edge_at((core_first > write_cycle) ? core_first : write_cycle);
+    first_low = cfg_first;
+    fork
+      begin
+        cfg_wait(4);
+        reg_write_ok(reg_ctrl, 32'h1, 4'hF, 0, 0, ok);
+        start_effect = last_write_cycle;
+        start_uncertain = 1'b0;
+      end
+      core_reset_at(core_first, core_reset_min);
+      cfg_reset_at(cfg_first, cfg_reset_min);
+      after_both_resets(core_first, cfg_first);
+    join
+    start_uncertain = 1'b0;
+    if (ok && start_effect != write_cycle)
+      fail($sformatf("START write at offset %0d did not take effect where measured", offset));
+    if (irq_at(first_low) !== 1'b1 || irq_at(first_low + 2) !== 1'b1 || irq_at(first_low + 4) !== 1'b0)
+      fail($sformatf("both resets, START offset %0d: irq %b %b %b at the first three edges that sample cfg_rst_n low, expected 1 1 0",
+                     offset, irq_at(first_low), irq_at(first_low + 2), irq_at(first_low + 4)));
+    both_reset_start_writes += ok;
+    both_reset_cases++;
+    wait_input_drained();
+    check_quiet();
+    clear_sticky();
+  endtask
+
+  // both resets at their minimum length, the core reset first seen at a given
+  // cycle from a job's last output beat
+  task automatic both_resets_in_done(int offset, int skew);
+    longint hold;
+    longint last_beat;
+    longint core_first;
+    longint cfg_first;
+    longint first_low;
+    int base;
+    reload_if_needed();
+    clear_sticky();
+    random_error_state(1'b1);
+    base = out_rows_compared;
+    out_hold_until = core_cycle + 1000000;
+    reg_write(reg_row_count, 32'd1);
+    reg_write(reg_ctrl, 32'h1);
+    push_random_rows(1);
+    rows_planned += 1;
+    while (m_axis_tvalid !== 1'b1)
+      @(posedge core_clk);
+    core_wait(700);
+    @(posedge cfg_clk);
+    hold = core_cycle + 20 + (offset % 2);
+    out_hold_until = hold;
+    last_beat = hold + 8;
+    core_first = last_beat + offset;
+    cfg_first = cfg_edge_at(core_first - skew);
+    first_low = cfg_first;
+    fork
+      core_reset_at(core_first, core_reset_min);
+      cfg_reset_at(cfg_first, cfg_reset_min);
+      after_both_resets(core_first, cfg_first);
+    join
+    wait_rows_compared(base + 1, 2000);
+    if (last_out_cycle != last_beat)
+      fail($sformatf("last beat taken at cycle %0d, planned for %0d", last_out_cycle, last_beat));
+    if (irq_at(first_low) !== 1'b1 || irq_at(first_low + 2) !== 1'b1 || irq_at(first_low + 4) !== 1'b0)
+      fail($sformatf("both resets, done offset %0d: irq %b %b %b at the first three edges that sample cfg_rst_n low, expected 1 1 0",
+                     offset, irq_at(first_low), irq_at(first_low + 2), irq_at(first_low + 4)));
+    both_reset_cases++;
+    wait_input_drained();
+    check_quiet();
+    clear_sticky();
+  endtask
+
+  // a START whose write takes effect at one of the first cfg edges after a
+  // core reset that a cfg reset overlapped, so that ROW_COUNT is back at 0
+  task automatic start_after_both_resets(int core_cycles, int after);
+    longint core_first;
+    longint last_low;
+    logic [31:0] data;
+    logic [5:0] expected;
+    random_error_state(1'b0);
+    @(posedge cfg_clk);
+    core_first = core_cycle + 4;
+    last_low = core_first - 1 + core_cycles;
+    fork
+      core_reset_at(core_first, core_cycles);
+      cfg_reset_at(core_first + 2, cfg_reset_min);
+      begin
+        while (core_cycle < core_first + 12)
+          @(posedge core_clk);
+        reg_write(reg_irq_enable, enable_error);
+        write_at(last_low + after, reg_ctrl, 32'h1);
+      end
+    join
+    cfg_wait(8);
+    reg_read(reg_error, data);
+    expected = (after == 1) ? e_busy : (e_no_tile | e_zero);
+    if (data[5:0] !== expected)
+      fail($sformatf("START taking effect %0d cycles after the last edge that samples core_rst_n low, ROW_COUNT 0 after a cfg reset: ERROR %b, expected %b",
+                     after, data[5:0], expected));
+    if (irq !== 1'b1)
+      fail("irq low after the START's errors with IRQ_ENABLE.ERROR set");
+    check_quiet();
+    clear_sticky();
+  endtask
+
+  task automatic test_irq_error();
+    logic [31:0] data;
+    longint target;
+    longint rise;
+    longint rise_done;
+    longint rise_error;
+    longint rise_both;
+    longint offset;
+    longint from;
+    longint stop;
+    int shifts [3] = '{0, -2, 2};
+    int base;
+    int polls;
+    watchdog_cycles = 80000;
+    random_tile(tk1);
+    random_tile(tv1);
+    random_tile(tk2);
+    random_tile(tv2);
+    measure_write_latency();
+    reg_read(reg_id, data);
+    if (data !== 32'h4154_4E02)
+      fail($sformatf("ID reads %h", data));
+    check_quiet();
+    note_check("ID reads 0x41544E02, revision 2");
+
+    // IRQ_ENABLE fields
+    reg_write(reg_irq_enable, enable_error);
+    reg_check(reg_irq_enable);
+    reg_write(reg_irq_enable, 32'hFFFF_FFFF);
+    reg_check(reg_irq_enable);
+    reg_write(reg_irq_enable, 32'h0000_0000, 4'b1110);
+    reg_check(reg_irq_enable);
+    reg_write(reg_irq_enable, 32'hFFFF_FFFD, 4'b0001);
+    reg_check(reg_irq_enable);
+    reg_write(reg_irq_enable, 32'hFFFF_FFFC);
+    reg_check(reg_irq_enable);
+    check_quiet();
+    note_check("IRQ_ENABLE bits 0 and 1 written alone and together and read back, a write with wstrb[0] low keeps both, bits above 1 read 0");
+
+    // every cause, the first four with no tile
+    cause_round(err_reserved_tuser, e_reserved, "RESERVED_TUSER");
+    cause_round(err_bad_tlast, e_tlast, "BAD_TLAST");
+    cause_round(err_query_dropped, e_dropped, "QUERY_DROPPED");
+    reg_write(reg_row_count, 32'd1);
+    cause_round(err_start_no_tile, e_no_tile, "START_NO_TILE");
+    load_tiles(tk1, tv1);
+    reg_write(reg_row_count, 32'd0);
+    cause_round(err_zero_rows, e_zero, "ZERO_ROWS");
+    out_hold_until = core_cycle + 1000000;
+    start_job(1, 16'h0100);
+    push_random_rows(1);
+    rows_planned += 1;
+    cause_round(err_start_busy, e_busy, "START_BUSY from a START during a job");
+    if (!job_running)
+      fail("test construction: the job ended during the START_BUSY round");
+    out_hold_until = 0;
+    wait_job_done();
+    cfg_wait(8);
+    reg_write(reg_irq_status, 32'h1);
+    check_quiet();
+    note_check("irq rises at the edge at which IRQ_ENABLE.ERROR is written 1 with a bit set, and falls at the edge of a write 1 to clear of ERROR and of IRQ_ENABLE.ERROR written 0 with the bit kept, for each cause");
+
+    // edge at which a reserved beat sets its bit
+    reg_write(reg_irq_enable, enable_error);
+    @(posedge cfg_clk);
+    target = core_cycle + 10;
+    beat_at(target, kind_reserved);
+    cfg_wait(8);
+    rise = irq_first_high(target);
+    reserved_to_bit = int'(rise - 2 - target);
+    if (rise < 0 || reserved_to_bit < 1 || reserved_to_bit > 5)
+      fail($sformatf("RESERVED_TUSER from a beat taken at cycle %0d: irq first high at cycle %0d", target, rise));
+    note_check($sformatf("RESERVED_TUSER sets its bit, and irq follows it, within two cfg cycles of the beat leaving the input register (%0d core cycles after the handshake)", reserved_to_bit));
+
+    // write 1 to clear at the edge of a new error of the same bit, one cfg cycle early and late
+    foreach (shifts[i]) begin
+      push_beat(random_word(), kind_reserved, 1'b0);
+      wait_input_drained();
+      cfg_wait(4);
+      @(posedge cfg_clk);
+      target = core_cycle + 30;
+      fork
+        write_at(target, reg_error, 32'(e_reserved));
+        beat_at(target - reserved_to_bit + shifts[i], kind_reserved);
+      join
+      cfg_wait(8);
+      reg_read(reg_error, data);
+      case (shifts[i])
+        0: begin
+          for (longint c = target - 2; c <= target + 10; c += 2)
+            if (irq_at(c) !== 1'b1)
+              fail($sformatf("write 1 to clear at the edge of a new RESERVED_TUSER: irq %b at cycle %0d, the write at %0d", irq_at(c), c, target));
+          if (data[err_reserved_tuser] !== 1'b1)
+            fail("write 1 to clear at the edge of a new RESERVED_TUSER cleared the bit");
+        end
+        -2: begin
+          if (irq_at(target) !== 1'b1 || irq_first_high(target + 2) >= 0 || data[err_reserved_tuser] !== 1'b0)
+            fail("write 1 to clear one cfg cycle after a new RESERVED_TUSER did not clear the bit and irq");
+        end
+        default: begin
+          if (irq_at(target + 2) !== 1'b0 || irq_at(target + 4) !== 1'b1 || data[err_reserved_tuser] !== 1'b1)
+            fail($sformatf("RESERVED_TUSER one cfg cycle after a write 1 to clear: irq %b then %b, bit %b",
+                           irq_at(target + 2), irq_at(target + 4), data[err_reserved_tuser]));
+        end
+      endcase
+      check_quiet();
+    end
+    clear_sticky();
+    note_check("write 1 to clear of RESERVED_TUSER at the edge at which a new one sets it: the bit stays set and irq stays high; a cfg cycle earlier both clear, a cfg cycle later irq is low for one cfg cycle");
+
+    // IRQ_ENABLE written at the edge of an error
+    reg_write(reg_irq_enable, enable_none);
+    @(posedge cfg_clk);
+    target = core_cycle + 30;
+    fork
+      write_at(target, reg_irq_enable, enable_error);
+      beat_at(target - reserved_to_bit, kind_reserved);
+    join
+    cfg_wait(8);
+    if (irq_at(target) !== 1'b0 || irq_at(target + 2) !== 1'b1)
+      fail($sformatf("IRQ_ENABLE.ERROR written 1 at the edge of RESERVED_TUSER: irq %b then %b", irq_at(target), irq_at(target + 2)));
+    expect_error_bits(e_reserved, "IRQ_ENABLE written at the edge of an error");
+    reg_write(reg_error, 32'(e_reserved));
+    cfg_wait(2);
+    @(posedge cfg_clk);
+    target = core_cycle + 30;
+    fork
+      write_at(target, reg_irq_enable, enable_done);
+      beat_at(target - reserved_to_bit, kind_reserved);
+    join
+    cfg_wait(8);
+    if (irq_first_high(target - 2) >= 0)
+      fail("IRQ_ENABLE.ERROR written 0 at the edge of RESERVED_TUSER: irq rose");
+    expect_error_bits(e_reserved, "IRQ_ENABLE written at the edge of an error");
+    clear_sticky();
+    check_quiet();
+    note_check("IRQ_ENABLE written at the edge at which RESERVED_TUSER sets its bit: irq high from that edge with ERROR enabled, low throughout with it disabled");
+
+    // done and an error raised at one core edge
+    done_with_error(enable_done, 0, rise_done);
+    done_with_error(enable_error, 0, rise_error);
+    offset = 0;
+    if (rise_error != rise_done) begin
+      $display("done and RESERVED_TUSER at one core edge reach irq %0d and %0d cycles after it", rise_done, rise_error);
+      offset = rise_done - rise_error;
+      done_with_error(enable_error, offset, rise_error);
+    end
+    done_with_error(enable_both, offset, rise_both);
+    if (rise_error != rise_done || rise_both != rise_done)
+      fail($sformatf("irq first high %0d cycles after the done event with DONE enabled, %0d with ERROR enabled, %0d with both",
+                     rise_done, rise_error, rise_both));
+    if (offset == 0)
+      note_check($sformatf("done event and RESERVED_TUSER raised at one core edge set both bits at one cfg edge: irq high from it with DONE enabled, ERROR enabled or both (%0d cycles after the last beat)", rise_done));
+    else
+      note_check($sformatf("done event and RESERVED_TUSER %0d core cycles apart set both bits at one cfg edge: irq high from it with DONE enabled, ERROR enabled or both", offset));
+
+    // START during a core reset; the reset clears the tiles
+    cause_round(trigger_busy_in_reset, e_busy, "START_BUSY from a START during a core reset");
+
+    // each reset alone with a bit set, then the first access
+    cfg_reset_with_error(reg_id, "ID");
+    cfg_reset_with_error(reg_irq_enable, "IRQ_ENABLE");
+    cfg_reset_with_error(reg_error, "ERROR");
+    core_reset_with_error(reg_id, "ID");
+    core_reset_with_error(reg_irq_enable, "IRQ_ENABLE");
+    core_reset_with_error(reg_error, "ERROR");
+    check_quiet();
+
+    // both resets together with an ERROR bit, both enables and irq high
+    for (int offset = -2; offset <= 7; offset++)
+      both_resets_in_start(offset, offset % 2 != 0);
+    note_check($sformatf("both resets at their minimum length with an ERROR bit set, both enables set and irq high, the core reset first seen at each of 10 cycles around a START (-2 to +7), either reset released first, from random parameters and ERROR bits (%0d START write responses before the cfg reset): irq low from the edge at which the cfg logic enters reset, no job, no done, IRQ_ENABLE and ERROR cleared, a query beat, a read and an IRQ_ENABLE write in the first cycle after each reset, then a START and a STATUS read",
+                         both_reset_start_writes));
+    for (int offset = 0; offset <= 7; offset++)
+      both_resets_in_done(offset, (offset % 2 == 0) ? 6 : 0);
+    note_check("both resets at their minimum length with an ERROR bit set, both enables set and irq high, the core reset first seen at each of 8 cycles from a job's last beat, either reset released first: the beats complete, DONE only where the model allows it, irq low from the cfg reset until a new error meets the enable written after it");
+    start_after_both_resets(24, 1);
+    start_after_both_resets(24, 3);
+    start_after_both_resets(25, 2);
+    start_after_both_resets(25, 4);
+    note_check("START written to take effect 1 to 4 core cycles after the last edge that samples core_rst_n low, a cfg reset inside the core reset having left ROW_COUNT at 0: START_BUSY at the first cycle, START_NO_TILE and ZERO_ROWS from the second");
+
+    // stream drain after a core reset, with the driver sleeping on irq
+    load_tiles(tk1, tv1);
+    clear_sticky();
+    reg_write(reg_irq_enable, enable_both);
+    base = out_rows_compared;
+    start_job(8, 16'h0100);
+    push_random_rows(8);
+    wait_rows_compared(base + 2);
+    from = core_cycle;
+    fork
+      core_reset_pulse(40);
+      begin
+        cfg_wait(4);
+        reg_write(reg_irq_enable, enable_done);
+      end
+    join
+    rows_planned += out_rows_compared - base;
+    if (input_queue.size() == 0)
+      fail("test construction: no query beat left to drain after the core reset");
+    push_k(tk2);
+    push_v(tv2);
+
+    // every poll is compared with the model
+    stop = core_cycle + 20000;
+    polls = 0;
+    do begin
+      reg_read(reg_tile_count, data);
+      polls++;
+    end while ((data[15:0] == 16'd0 || data[31:16] == 16'd0) && core_cycle < stop);
+    reg_check(reg_tile_count);
+    reg_read(reg_error, data);
+    if (data[err_query_dropped] !== 1'b1)
+      fail("test construction: no query beat dropped after the core reset");
+    clear_sticky();
+    reg_write(reg_irq_enable, enable_both);
+    start_job(2, 16'h0100);
+    push_random_rows(2);
+    rows_planned += 2;
+    wait_job_done();
+    rise = irq_first_high(from);
+    if (rise >= 0 && rise <= last_out_cycle)
+      fail($sformatf("irq high at cycle %0d in the drain procedure, the new job's done at %0d", rise, last_out_cycle));
+    cfg_wait(8);
+    if (irq !== 1'b1)
+      fail("irq not raised by the done of the job after the drain");
+    check_quiet();
+    note_check($sformatf("core reset in a job with the error enable set, IRQ_ENABLE.ERROR written 0 during it, the stream drained by new tiles with TILE_COUNT polled and every poll compared (%0d polls), ERROR and IRQ_STATUS cleared, both enables set: irq low until the new job's done",
+                         polls));
+    clear_sticky();
+    check_quiet();
+
+    // TILE_COUNT and STATUS read at the edge at which a tile completes, and a cfg cycle later
+    measure_read_latency();
+    for (int i = 0; i < 3; i++) begin
+      logic [15:0] count_before;
+      logic [31:0] expected;
+      count_before = (i == 1) ? 16'(v_tiles) : 16'(k_tiles);
+      if (i == 1)
+        push_v_part(tv1, 0, 511, -1);
+      else
+        push_k_part(tk1, 0, 511, -1);
+      wait_input_drained();
+      input_pause = 1'b1;
+      if (i == 1)
+        push_v_part(tv1, 511, 1, 511);
+      else
+        push_k_part(tk1, 511, 1, 511);
+      @(posedge cfg_clk);
+      target = core_cycle + 30;
+      fork
+        queued_beat_at(target - 1);
+        read_at(target + 2 * (i / 2), (i == 1) ? reg_status : reg_tile_count, data);
+      join
+      case (i)
+        0: expected = {16'(v_tiles), count_before};
+        1: expected = {28'd0, 1'b0, 1'b0, 1'b1, 1'b0};
+        default: expected = {16'(v_tiles), count_before + 16'd1};
+      endcase
+      if (data !== expected)
+        fail($sformatf("%s read %0d cycles after the edge at which a tile completes: %h, expected %h",
+                       (i == 1) ? "STATUS" : "TILE_COUNT", 2 * (i / 2), data, expected));
+      wait_input_drained();
+    end
+    check_quiet();
+    note_check("TILE_COUNT and STATUS read at the core edge at which a tile's last beat leaves the input register return the count and valid bit from before it, and a cfg cycle later the new ones");
+    note_check($sformatf("irq equal to the model at every cfg edge at which the model knows it (%0d edges), and to the bits read at the edge of every ERROR and IRQ_STATUS read (%0d reads)",
+                         irq_edges_checked, irq_reads_checked));
+  endtask
+
   // run selection
   initial begin
     $timeformat(-9, 3, " ns", 0);
@@ -2540,6 +3407,7 @@
       "vectors": test_vectors();
       "registers": test_registers();
       "slots": test_slots();
+      "irq_error": test_irq_error();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     core_wait(100);
diff -ru a/tb/attn_tb_pkg.sv b/tb/attn_tb_pkg.sv
--- a/tb/attn_tb_pkg.sv
+++ b/tb/attn_tb_pkg.sv
@@ -13,7 +13,7 @@
   localparam logic [11:0] reg_cycles = 12'h024;
   localparam logic [11:0] reg_tile_count = 12'h028;
 
-  localparam logic [31:0] id_value = 32'h4154_4E01;
+  localparam logic [31:0] id_value = 32'h4154_4E02;
   localparam int lanes_default = 16;
   localparam logic [31:0] capability_value = {8'd0, 8'd16, 8'd32, 8'(lanes_default)};
 
