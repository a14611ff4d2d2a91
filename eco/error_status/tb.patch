diff -ru a/tb/attn_engine_tb.sv b/tb/attn_engine_tb.sv
--- a/tb/attn_engine_tb.sv
+++ b/tb/attn_engine_tb.sv
@@ -139,6 +139,11 @@
   int reset_cycles_checked = 0;
   int rows_planned = 0;
   int reads_at_tile_edge = 0;
+  int status_error_bits_compared = 0;
+  int status_reads_checked = 0;
+  int status_reads_error_set = 0;
+  int same_edge_reads = 0;
+  int held_edges_checked = 0;
 
   function automatic int unsigned rnd(int unsigned n);
     return next_random(rng) % n;
@@ -159,6 +164,9 @@
     if (test_name == "vectors")
       $display("vector beats compared %0d, model rows against vector files %0d",
                file_beats_compared, model_rows_against_file);
+    if (test_name == "irq_status")
+      $display("IRQ_STATUS reads with a stated value %0d (%0d with ERROR set), reads at the edge of an error %0d, held read data edges %0d, IRQ_STATUS.ERROR compared with the model in %0d reads",
+               status_reads_checked, status_reads_error_set, same_edge_reads, held_edges_checked, status_error_bits_compared);
     if (out_rows_compared != rows_planned) begin
       $display("check failed: %0d rows compared, %0d planned", out_rows_compared, rows_planned);
       failures++;
@@ -812,9 +820,11 @@
       reg_score_scale: e.value = {16'd0, m_scale};
       reg_irq_enable: e.value = {30'd0, m_irq_enable};
       reg_irq_status: begin
-        e.value = {31'd0, m_irq_done};
+        e.value = {30'd0, m_error != '0, m_irq_done};
         if (m_irq_done_dc || done_pending)
           e.mask[0] = 1'b0;
+        if (m_error == '0 && (m_error_dc | errors_pending) != '0)
+          e.mask[1] = 1'b0;
       end
       reg_error: begin
         e.value = {26'd0, m_error};
@@ -873,12 +883,19 @@
     if ((s_axil_rdata & e.mask) !== (e.value & e.mask))
       fail($sformatf("read of %h: %h, expected %h (mask %h)", e.addr, s_axil_rdata, e.value, e.mask));
 
-    // irq at the accepting edge follows the bits read there
-    if ((e.addr == reg_error || e.addr == reg_irq_status) && e.other_known) begin
-      if (e.addr == reg_error)
-        own = e.enables[1] && (s_axil_rdata[5:0] != '0);
-      else
-        own = e.enables[0] && s_axil_rdata[0];
+    if (e.addr == reg_irq_status && e.mask[1])
+      status_error_bits_compared++;
+
+    // irq at the accepting edge follows the bits read there; IRQ_STATUS holds
+    // a bit for each source of irq, so its read alone decides it
+    if (e.addr == reg_irq_status) begin
+      own = (e.enables[0] && s_axil_rdata[0]) || (e.enables[1] && s_axil_rdata[1]);
+      irq_reads_checked++;
+      if (e.irq_seen !== own)
+        fail($sformatf("irq %b at the edge that accepted a read of IRQ_STATUS returning %h, with IRQ_ENABLE %b",
+                       e.irq_seen, s_axil_rdata, e.enables));
+    end else if (e.addr == reg_error && e.other_known) begin
+      own = e.enables[1] && (s_axil_rdata[5:0] != '0);
       irq_reads_checked++;
       if (e.irq_seen !== (own || e.other_term))
         fail($sformatf("irq %b at the edge that accepted a read of %h returning %h, with IRQ_ENABLE %b",
@@ -1054,10 +1071,11 @@
 
   // register master: one write and one read at a time, each channel held until ready
   bit axil_backpressure = 1'b0;
+  bit rready_hold = 1'b0;
 
   always @(posedge cfg_clk) begin
     s_axil_bready <= axil_backpressure ? (stimulus::draw(rng_axil, 0, 99) < 40) : 1'b1;
-    s_axil_rready <= axil_backpressure ? (stimulus::draw(rng_axil, 0, 99) < 40) : 1'b1;
+    s_axil_rready <= rready_hold ? 1'b0 : (axil_backpressure ? (stimulus::draw(rng_axil, 0, 99) < 40) : 1'b1);
   end
 
   // requests are driven 1 ps after an edge and sampled at the edge
@@ -3127,10 +3145,10 @@
     random_tile(tv2);
     measure_write_latency();
     reg_read(reg_id, data);
-    if (data !== 32'h4154_4E02)
+    if (data !== 32'h4154_4E03)
       fail($sformatf("ID reads %h", data));
     check_quiet();
-    note_check("ID reads 0x41544E02, revision 2");
+    note_check("ID reads 0x41544E03, revision 3");
 
     // IRQ_ENABLE fields
     reg_write(reg_irq_enable, enable_error);
@@ -3378,6 +3396,495 @@
                          irq_edges_checked, irq_reads_checked));
   endtask
 
+  // IRQ_STATUS read against the value that the test states
+  task automatic expect_status(logic [1:0] bits, string label);
+    logic [31:0] data;
+    reg_read(reg_irq_status, data);
+    status_reads_checked++;
+    if (bits[1])
+      status_reads_error_set++;
+    if (data !== {30'd0, bits})
+      fail($sformatf("%s: IRQ_STATUS reads %h, expected %h", label, data, {30'd0, bits}));
+  endtask
+
+  // one cause with both enables clear: IRQ_STATUS.ERROR follows the bit,
+  // ignores writes and the error enable, and clears with the bit
+  task automatic status_round(int cause, logic [5:0] bits, string name, bit clear_enabled);
+    int high_before;
+    logic done;
+    reg_write(reg_irq_enable, enable_none);
+    done = m_irq_done;
+    expect_status({1'b0, done}, {name, ": before the cause"});
+    high_before = irq_high_edges;
+    raise_cause(cause);
+    cfg_wait(8);
+    if (irq_high_edges != high_before)
+      fail($sformatf("%s with both enables clear: irq high at %0d cfg edges", name, irq_high_edges - high_before));
+    expect_error_bits(bits, name);
+    expect_status({1'b1, done}, {name, " with both enables clear"});
+
+    // writes to IRQ_STATUS leave the bit
+    reg_write(reg_irq_status, 32'h2);
+    expect_status({1'b1, done}, {name, ": 1 written to IRQ_STATUS.ERROR"});
+    reg_write(reg_irq_status, 32'h0);
+    expect_status({1'b1, done}, {name, ": 0 written to IRQ_STATUS"});
+    reg_write(reg_irq_status, 32'hFFFF_FFFE);
+    expect_status({1'b1, done}, {name, ": every bit but DONE written 1 to IRQ_STATUS"});
+
+    // the error enable moves irq, not the bit
+    reg_write(reg_irq_enable, enable_error);
+    expect_irq_step(1'b0, 1'b1, {name, ": IRQ_ENABLE.ERROR written 1"});
+    expect_status({1'b1, done}, {name, " with IRQ_ENABLE.ERROR set"});
+    reg_write(reg_irq_enable, enable_none);
+    expect_irq_step(1'b1, 1'b0, {name, ": IRQ_ENABLE.ERROR written 0"});
+    expect_status({1'b1, done}, {name, " with IRQ_ENABLE.ERROR cleared"});
+
+    // clears that must not act: strobe 0 low, zero, the other bits
+    reg_write(reg_error, 32'hFFFF_FFFF, 4'b1110);
+    expect_status({1'b1, done}, {name, ": ERROR written all ones with wstrb[0] low"});
+    reg_write(reg_error, 32'h0);
+    reg_write(reg_error, 32'h3F & ~32'(bits));
+    expect_error_bits(bits, {name, ", after clears of other bits"});
+    expect_status({1'b1, done}, {name, ": ERROR written 0, then 1 to every other bit"});
+
+    // the bit cleared with strobe 0 alone
+    if (clear_enabled) begin
+      reg_write(reg_irq_enable, enable_error);
+      expect_irq_step(1'b0, 1'b1, {name, ": IRQ_ENABLE.ERROR written 1 before the clear"});
+    end
+    reg_write(reg_error, 32'(bits), 4'b0001);
+    if (clear_enabled)
+      expect_irq_step(1'b1, 1'b0, {name, ": write 1 to clear with IRQ_ENABLE.ERROR set"});
+    expect_status({1'b0, done}, {name, ": after the write 1 to clear"});
+    expect_error_bits('0, {name, ", cleared"});
+    reg_write(reg_irq_enable, enable_none);
+    note_check($sformatf("%s: IRQ_STATUS.ERROR set with both enables clear, kept through writes of 0 and 1 to IRQ_STATUS, through IRQ_ENABLE.ERROR set and cleared (irq following it) and through clears with wstrb[0] low, of 0 and of the other bits, and cleared with the bit by a write of 1 to ERROR with wstrb[0] alone%s",
+                         name, clear_enabled ? ", irq falling at that write" : ""));
+  endtask
+
+  // every ERROR cause set; tiles are left invalid
+  task automatic raise_every_cause();
+    reg_write(reg_row_count, 32'd0);
+    raise_cause(trigger_busy_in_reset);
+    cfg_wait(4);
+    raise_cause(err_start_no_tile);
+    raise_cause(err_reserved_tuser);
+    raise_cause(err_bad_tlast);
+    raise_cause(err_query_dropped);
+    cfg_wait(8);
+    expect_error_bits(6'h3F, "every cause raised");
+    expect_status(2'b10, "every ERROR bit set");
+  endtask
+
+  // a read of ERROR or IRQ_STATUS accepted offset cycles from the edge at
+  // which a reserved beat sets ERROR[0]; returns the bit that shows it
+  task automatic read_at_error_edge(logic [11:0] addr, int offset, logic [31:0] enables, output logic seen);
+    logic [31:0] data;
+    longint target;
+    reg_write(reg_error, 32'h3F);
+    reg_write(reg_irq_enable, enables);
+    cfg_wait(2);
+    @(posedge cfg_clk);
+    target = core_cycle + 30;
+    fork
+      read_at(target + offset, addr, data);
+      beat_at(target - reserved_to_bit, kind_reserved);
+    join
+    same_edge_reads++;
+    seen = (addr == reg_error) ? data[err_reserved_tuser] : data[1];
+    cfg_wait(8);
+    if (addr == reg_irq_status)
+      expect_status({1'b1, m_irq_done}, "read after the reserved beat");
+  endtask
+
+  // IRQ_STATUS read offset cycles from the edge at which a START written
+  // during a core reset takes effect and sets START_BUSY
+  task automatic status_at_refused_start(int offset, output logic seen);
+    logic [31:0] data;
+    longint target;
+    reg_write(reg_error, 32'h3F);
+    fork
+      core_reset_pulse(48);
+      begin
+        cfg_wait(6);
+        @(posedge cfg_clk);
+        target = core_cycle + 12;
+        fork
+          write_at(target, reg_ctrl, 32'h1);
+          read_at(target + offset, reg_irq_status, data);
+        join
+      end
+    join
+    same_edge_reads++;
+    seen = data[1];
+    cfg_wait(4);
+    expect_error_bits(e_busy, "START during a core reset");
+  endtask
+
+  // IRQ_STATUS read offset cycles from the edge at which a write 1 to clear
+  // of the only ERROR bit set takes effect
+  task automatic status_at_clear(int offset, output logic seen);
+    logic [31:0] data;
+    longint target;
+    raise_cause(err_reserved_tuser);
+    cfg_wait(8);
+    @(posedge cfg_clk);
+    target = core_cycle + 20;
+    fork
+      write_at(target, reg_error, 32'(e_reserved));
+      read_at(target + offset, reg_irq_status, data);
+    join
+    same_edge_reads++;
+    seen = data[1];
+    expect_status({1'b0, m_irq_done}, "after the write 1 to clear");
+  endtask
+
+  // a read whose data is held with rready low while a read of IRQ_STATUS
+  // waits with arvalid high; the held data must not move until it is taken
+  task automatic read_behind_held(logic [11:0] first, int hold, output logic [31:0] held, output logic [31:0] status);
+    int edges;
+    bit first_taken;
+    bit status_accepted;
+    bit status_taken;
+    held = 'x;
+    status = 'x;
+    @(posedge cfg_clk);
+    #1ps;
+    rready_hold = 1'b1;
+    @(posedge cfg_clk);
+    #1ps;
+    s_axil_araddr = first;
+    s_axil_arvalid = 1'b1;
+    do
+      @(posedge cfg_clk);
+    while (s_axil_arready !== 1'b1);
+    #1ps;
+    s_axil_araddr = reg_irq_status;
+
+    // rready rises one cfg cycle after hold edges
+    edges = 0;
+    first_taken = 1'b0;
+    status_accepted = 1'b0;
+    status_taken = 1'b0;
+    while (!status_taken && edges < hold + 40) begin
+      @(posedge cfg_clk);
+      if (status_accepted && (s_axil_rvalid && s_axil_rready) === 1'b1) begin
+        status = s_axil_rdata;
+        status_taken = 1'b1;
+      end
+      if (!status_accepted && s_axil_arready === 1'b1) begin
+        status_accepted = 1'b1;
+        if (!first_taken && s_axil_rready !== 1'b1)
+          fail($sformatf("read of IRQ_STATUS accepted while the data of the read of %h was held, with one read allowed outstanding", first));
+      end
+      if (!first_taken) begin
+        if (s_axil_rvalid !== 1'b1)
+          fail($sformatf("rvalid low before the data of the read of %h was taken", first));
+        if (edges == 0)
+          held = s_axil_rdata;
+        else begin
+          held_edges_checked++;
+          if (s_axil_rdata !== held)
+            fail($sformatf("held data of the read of %h changed from %h to %h with a read of IRQ_STATUS waiting",
+                           first, held, s_axil_rdata));
+        end
+        first_taken = (s_axil_rready === 1'b1);
+      end
+      edges++;
+      #1ps;
+      if (status_accepted) begin
+        s_axil_arvalid = 1'b0;
+        s_axil_araddr = 12'(stimulus::draw(rng_axil, 0, 4095));
+      end
+      if (edges == hold)
+        rready_hold = 1'b0;
+    end
+    if (!status_taken)
+      fail($sformatf("read of IRQ_STATUS behind a held read of %h did not complete", first));
+    rready_hold = 1'b0;
+    s_axil_arvalid = 1'b0;
+  endtask
+
+  task automatic test_irq_status();
+    logic [31:0] data;
+    logic [31:0] held;
+    logic [31:0] status;
+    logic error_seen;
+    logic status_seen;
+    logic status_seen_masked;
+    logic [5:0] remaining;
+    longint target;
+    longint rise;
+    longint first_low;
+    longint from;
+    int offsets [3] = '{-2, 0, 2};
+    watchdog_cycles = 80000;
+    random_tile(tk1);
+    random_tile(tv1);
+    measure_write_latency();
+    measure_read_latency();
+    reg_read(reg_id, data);
+    if (data !== 32'h4154_4E03)
+      fail($sformatf("ID reads %h", data));
+    check_quiet();
+    note_check("ID reads 0x41544E03, revision 3");
+
+    // nothing set
+    expect_status(2'b00, "after reset");
+    reg_write(reg_irq_status, 32'h2);
+    expect_status(2'b00, "1 written to IRQ_STATUS.ERROR with no ERROR bit");
+    reg_write(reg_irq_status, 32'hFFFF_FFFF);
+    expect_status(2'b00, "every bit of IRQ_STATUS written 1");
+    reg_write(reg_irq_enable, enable_both);
+    expect_status(2'b00, "both enables set, no bit");
+    if (irq !== 1'b0)
+      fail("irq high with both enables set and no bit");
+    reg_write(reg_irq_enable, enable_none);
+    check_quiet();
+    note_check("IRQ_STATUS reads 0 with ERROR clear, writes of 1 to bit 1 alone and to every bit set nothing, both enables set give no bit and no irq");
+
+    // each cause alone, the first four with no tile
+    status_round(err_reserved_tuser, e_reserved, "RESERVED_TUSER", 1'b0);
+    status_round(err_bad_tlast, e_tlast, "BAD_TLAST", 1'b1);
+    status_round(err_query_dropped, e_dropped, "QUERY_DROPPED", 1'b0);
+    reg_write(reg_row_count, 32'd1);
+    status_round(err_start_no_tile, e_no_tile, "START_NO_TILE", 1'b1);
+    load_tiles(tk1, tv1);
+    reg_write(reg_row_count, 32'd0);
+    status_round(err_zero_rows, e_zero, "ZERO_ROWS", 1'b0);
+    out_hold_until = core_cycle + 1000000;
+    start_job(1, 16'h0100);
+    push_random_rows(1);
+    rows_planned += 1;
+    status_round(err_start_busy, e_busy, "START_BUSY from a START during a job", 1'b1);
+    if (!job_running)
+      fail("test construction: the job ended during the START_BUSY round");
+    out_hold_until = 0;
+    wait_job_done();
+    cfg_wait(8);
+    check_quiet();
+
+    // DONE beside ERROR
+    expect_status(2'b01, "DONE set after the job");
+    reg_write(reg_irq_status, 32'h2);
+    expect_status(2'b01, "1 written to IRQ_STATUS.ERROR with DONE set and ERROR clear");
+    raise_cause(err_reserved_tuser);
+    cfg_wait(8);
+    expect_status(2'b11, "RESERVED_TUSER with DONE set");
+    reg_write(reg_irq_status, 32'h2);
+    expect_status(2'b11, "1 written to IRQ_STATUS.ERROR with both bits set");
+    reg_write(reg_irq_status, 32'h0);
+    expect_status(2'b11, "0 written to IRQ_STATUS with both bits set");
+    reg_write(reg_irq_status, 32'h3, 4'b1110);
+    expect_status(2'b11, "3 written to IRQ_STATUS with wstrb[0] low");
+    reg_write(reg_irq_enable, enable_done);
+    expect_irq_step(1'b0, 1'b1, "IRQ_ENABLE.DONE written 1 with both bits set");
+    reg_write(reg_irq_enable, enable_both);
+    expect_irq_step(1'b1, 1'b1, "IRQ_ENABLE.ERROR written 1 beside DONE");
+    reg_write(reg_irq_status, 32'h3);
+    expect_irq_step(1'b1, 1'b1, "3 written to IRQ_STATUS with both enables set");
+    expect_status(2'b10, "3 written to IRQ_STATUS: DONE cleared, ERROR kept");
+    reg_write(reg_irq_enable, enable_done);
+    expect_irq_step(1'b1, 1'b0, "IRQ_ENABLE.ERROR written 0 with DONE clear");
+    expect_status(2'b10, "IRQ_ENABLE.DONE alone with ERROR set");
+    reg_write(reg_error, 32'(e_reserved));
+    expect_status(2'b00, "ERROR cleared with DONE clear");
+    run_random_job(1, 16'h0100);
+    raise_cause(err_reserved_tuser);
+    cfg_wait(8);
+    expect_status(2'b11, "second job's DONE and RESERVED_TUSER");
+    reg_write(reg_irq_status, 32'h1);
+    expect_status(2'b10, "1 written to IRQ_STATUS.DONE with both bits set");
+    reg_write(reg_error, 32'(e_reserved));
+    expect_status(2'b00, "ERROR cleared");
+    reg_write(reg_irq_enable, enable_none);
+    check_quiet();
+    note_check("IRQ_STATUS.DONE and IRQ_STATUS.ERROR together: writes of 2, 0 and of 3 with wstrb[0] low change neither, writes of 1 and 3 clear DONE alone, irq follows both terms");
+
+    // edge at which a reserved beat sets its bit, seen on irq
+    reg_write(reg_irq_enable, enable_error);
+    @(posedge cfg_clk);
+    target = core_cycle + 10;
+    beat_at(target, kind_reserved);
+    cfg_wait(8);
+    rise = irq_first_high(target);
+    reserved_to_bit = int'(rise - 2 - target);
+    if (rise < 0 || reserved_to_bit < 1 || reserved_to_bit > 5)
+      fail($sformatf("RESERVED_TUSER from a beat taken at cycle %0d: irq first high at cycle %0d", target, rise));
+
+    // reads accepted a cfg cycle before, at and after that edge
+    foreach (offsets[i]) begin
+      read_at_error_edge(reg_error, offsets[i], enable_error, error_seen);
+      read_at_error_edge(reg_irq_status, offsets[i], enable_error, status_seen);
+      read_at_error_edge(reg_irq_status, offsets[i], enable_none, status_seen_masked);
+      if (error_seen !== 1'(offsets[i] > 0) || status_seen !== error_seen || status_seen_masked !== error_seen)
+        fail($sformatf("read accepted %0d cycles from the edge at which RESERVED_TUSER sets: ERROR[0] %b, IRQ_STATUS.ERROR %b with IRQ_ENABLE.ERROR set and %b with it clear, expected %b",
+                       offsets[i], error_seen, status_seen, status_seen_masked, 1'(offsets[i] > 0)));
+    end
+    reg_write(reg_error, 32'h3F);
+    reg_write(reg_irq_enable, enable_none);
+    check_quiet();
+    note_check("IRQ_STATUS and ERROR read at the edge at which RESERVED_TUSER sets its bit return it clear, a cfg cycle later set, a cfg cycle earlier clear, with IRQ_ENABLE.ERROR set and clear");
+
+    // write 1 to clear of the last bit
+    foreach (offsets[i]) begin
+      status_at_clear(offsets[i], status_seen);
+      if (status_seen !== 1'(offsets[i] <= 0))
+        fail($sformatf("IRQ_STATUS read accepted %0d cycles from the edge at which ERROR's last bit is written 1 to clear: bit 1 is %b",
+                       offsets[i], status_seen));
+    end
+    check_quiet();
+    note_check("IRQ_STATUS read at the edge at which a write 1 to clear of ERROR's last bit takes effect returns bit 1 set, a cfg cycle later clear");
+
+    // START during a core reset: START_BUSY sets at the write's edge
+    foreach (offsets[i]) begin
+      status_at_refused_start(offsets[i], status_seen);
+      if (status_seen !== 1'(offsets[i] > 0))
+        fail($sformatf("IRQ_STATUS read accepted %0d cycles from the edge of a START written during a core reset: bit 1 is %b",
+                       offsets[i], status_seen));
+    end
+    reg_write(reg_error, 32'h3F);
+    check_quiet();
+    note_check("IRQ_STATUS read at the edge at which a START written during a core reset sets START_BUSY returns bit 1 clear, a cfg cycle later set");
+    status_round(trigger_busy_in_reset, e_busy, "START_BUSY from a START during a core reset", 1'b0);
+
+    // every bit set, cleared one at a time upwards, then downwards with the error enable set
+    raise_every_cause();
+    remaining = 6'h3F;
+    for (int b = 0; b < 6; b++) begin
+      reg_write(reg_error, 32'h1 << b);
+      remaining[b] = 1'b0;
+      expect_error_bits(remaining, "clear upwards");
+      expect_status({remaining != '0, 1'b0}, $sformatf("ERROR bits 0 to %0d cleared", b));
+    end
+    raise_every_cause();
+    reg_write(reg_irq_enable, enable_error);
+    remaining = 6'h3F;
+    for (int b = 5; b >= 0; b--) begin
+      reg_write(reg_error, 32'h1 << b);
+      remaining[b] = 1'b0;
+      expect_irq_step(1'b1, 1'(remaining != '0), $sformatf("ERROR bit %0d cleared with IRQ_ENABLE.ERROR set", b));
+      expect_error_bits(remaining, "clear downwards");
+      expect_status({remaining != '0, 1'b0}, $sformatf("ERROR bits 5 to %0d cleared", b));
+    end
+    reg_write(reg_irq_enable, enable_none);
+    check_quiet();
+    note_check("all six ERROR bits set: IRQ_STATUS.ERROR stays set until the last bit is cleared, one bit at a time from bit 0 up and from bit 5 down, irq following with IRQ_ENABLE.ERROR set");
+
+    // every bit set, clears with byte strobes
+    raise_every_cause();
+    reg_write(reg_error, 32'h3F, 4'b0000);
+    expect_status(2'b10, "ERROR written 0x3F with no strobe");
+    reg_write(reg_error, 32'hFFFF_FFFF, 4'b1110);
+    expect_status(2'b10, "ERROR written all ones with wstrb[0] low");
+    reg_write(reg_error, 32'hFFFF_FFC0, 4'b0001);
+    expect_status(2'b10, "ERROR written 1 above bit 5 only");
+    expect_error_bits(6'h3F, "clears that must not act");
+    reg_write(reg_error, 32'h3F, 4'b0001);
+    expect_error_bits('0, "ERROR written 0x3F with wstrb[0] alone");
+    expect_status(2'b00, "ERROR written 0x3F with wstrb[0] alone");
+    check_quiet();
+    note_check("all six ERROR bits set: writes with no strobe, with wstrb[0] low and of ones above bit 5 keep IRQ_STATUS.ERROR, a write of 0x3F with wstrb[0] alone clears it");
+
+    // cfg reset alone with DONE, ERROR and both enables set
+    load_tiles(tk1, tv1);
+    run_random_job(1, 16'h0100);
+    reg_write(reg_row_count, 32'd0);
+    raise_cause(err_zero_rows);
+    raise_cause(err_reserved_tuser);
+    cfg_wait(8);
+    reg_write(reg_irq_enable, enable_both);
+    expect_status(2'b11, "before the cfg reset");
+    if (irq !== 1'b1)
+      fail("test construction: irq low before the cfg reset");
+    @(posedge cfg_clk);
+    first_low = core_cycle + 4;
+    cfg_reset_at(first_low, cfg_reset_min);
+    reg_read(reg_irq_status, data);
+    status_reads_checked++;
+    if (data !== 32'h0)
+      fail($sformatf("IRQ_STATUS read in the first cycle after the cfg reset returns %h", data));
+    if (irq_at(first_low + 4) !== 1'b0 || irq_first_high(first_low + 4) >= 0)
+      fail("irq high after the edge at which the cfg logic enters reset, with no bit set since");
+    expect_error_bits('0, "after the cfg reset");
+    reg_read(reg_irq_enable, data);
+    if (data !== 32'h0)
+      fail($sformatf("IRQ_ENABLE reads %h after the cfg reset", data));
+    raise_cause(err_reserved_tuser);
+    cfg_wait(8);
+    expect_status(2'b10, "RESERVED_TUSER after the cfg reset");
+    reg_write(reg_error, 32'(e_reserved));
+    expect_status(2'b00, "RESERVED_TUSER cleared after the cfg reset");
+    check_quiet();
+    note_check("cfg reset alone with DONE, RESERVED_TUSER, ZERO_ROWS and both enables set: IRQ_STATUS reads 0 in the first cycle after it, ERROR and IRQ_ENABLE 0, irq low, and a new error sets IRQ_STATUS.ERROR again");
+
+    // core reset alone with DONE and ERROR set, read during it and after it
+    run_random_job(1, 16'h0100);
+    raise_cause(err_reserved_tuser);
+    cfg_wait(8);
+    reg_write(reg_irq_enable, enable_error);
+    expect_status(2'b11, "before the core reset");
+    from = core_cycle;
+    fork
+      core_reset_pulse(40);
+      begin
+        cfg_wait(6);
+        reg_read(reg_irq_status, data);
+        status_reads_checked++;
+        status_reads_error_set++;
+        if (data !== 32'h3)
+          fail($sformatf("IRQ_STATUS read during the core reset returns %h", data));
+      end
+    join
+    reg_read(reg_irq_status, data);
+    status_reads_checked++;
+    status_reads_error_set++;
+    if (data !== 32'h3)
+      fail($sformatf("IRQ_STATUS read in the first cycle after the core reset returns %h", data));
+    foreach (irq_samples[i])
+      if (irq_samples[i].cycle >= from && irq_samples[i].value !== 1'b1)
+        fail($sformatf("irq %b at cycle %0d, in or after the core reset with RESERVED_TUSER and IRQ_ENABLE.ERROR set",
+                       irq_samples[i].value, irq_samples[i].cycle));
+    expect_error_bits(e_reserved, "after the core reset");
+    reg_write(reg_error, 32'(e_reserved));
+    reg_write(reg_irq_status, 32'h1);
+    expect_status(2'b00, "bits cleared after the core reset");
+    core_reset_pulse(core_reset_min);
+    expect_status(2'b00, "first read after a core reset with no bit set");
+    check_quiet();
+    note_check("core reset alone with DONE, RESERVED_TUSER and IRQ_ENABLE.ERROR set: IRQ_STATUS reads 3 during it and in the first cycle after it, irq high throughout; with no bit set it reads 0 after it");
+
+    // read data held while a read of IRQ_STATUS waits, with an ERROR bit set
+    raise_cause(err_reserved_tuser);
+    cfg_wait(8);
+    expect_error_bits(e_reserved, "before the held reads");
+    read_behind_held(reg_error, 6, held, status);
+    if (held !== 32'h1 || status !== 32'h2)
+      fail($sformatf("ERROR held for 6 cycles with IRQ_STATUS waiting: %h then %h, expected 1 then 2", held, status));
+    read_behind_held(reg_error, 1, held, status);
+    if (held !== 32'h1 || status !== 32'h2)
+      fail($sformatf("ERROR held for 1 cycle with IRQ_STATUS waiting: %h then %h, expected 1 then 2", held, status));
+    reg_write(reg_irq_enable, enable_none);
+    read_behind_held(reg_irq_enable, 6, held, status);
+    if (held !== 32'h0 || status !== 32'h2)
+      fail($sformatf("IRQ_ENABLE held with IRQ_STATUS waiting: %h then %h, expected 0 then 2", held, status));
+    reg_write(reg_row_count, 32'h0101);
+    reg_write(reg_row_count, 32'd1);
+    raise_cause(err_start_no_tile);
+    cfg_wait(8);
+    read_behind_held(reg_error, 3, held, status);
+    if (held !== 32'(e_reserved | e_no_tile) || status !== 32'h2)
+      fail($sformatf("ERROR with bits 0 and 2 held with IRQ_STATUS waiting: %h then %h, expected 5 then 2", held, status));
+    reg_write(reg_row_count, 32'h0101);
+    read_behind_held(reg_row_count, 4, held, status);
+    if (held !== 32'h0101 || status !== 32'h2)
+      fail($sformatf("ROW_COUNT held with IRQ_STATUS waiting: %h then %h, expected 101 then 2", held, status));
+    reg_write(reg_error, 32'h3F);
+    check_quiet();
+    note_check("read data of ERROR (RESERVED_TUSER alone, and with START_NO_TILE), IRQ_ENABLE 0 and ROW_COUNT 0x0101 held with rready low for 1 to 6 cycles while a read of IRQ_STATUS waits with arvalid high and an ERROR bit set: the held data stays until taken, then IRQ_STATUS reads 2");
+    note_check($sformatf("IRQ_STATUS.ERROR compared with the model in %0d reads of this run, irq with the bits of every IRQ_STATUS read", status_error_bits_compared));
+  endtask
+
   // run selection
   initial begin
     $timeformat(-9, 3, " ns", 0);
@@ -3408,6 +3915,15 @@
       "registers": test_registers();
       "slots": test_slots();
       "irq_error": test_irq_error();
+      "irq_status": begin
+        // release 1.1's error interrupt sequence first, then both resets at
+        // their minimum length, since sign-off takes at most twelve runs
+        test_irq_error();
+        core_reset_pulse(core_reset_min);
+        cfg_reset_pulse(cfg_reset_min);
+        cfg_wait(4);
+        test_irq_status();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     core_wait(100);
diff -ru a/tb/attn_tb_pkg.sv b/tb/attn_tb_pkg.sv
--- a/tb/attn_tb_pkg.sv
+++ b/tb/attn_tb_pkg.sv
@@ -13,7 +13,7 @@
   localparam logic [11:0] reg_cycles = 12'h024;
   localparam logic [11:0] reg_tile_count = 12'h028;
 
-  localparam logic [31:0] id_value = 32'h4154_4E02;
+  localparam logic [31:0] id_value = 32'h4154_4E03;
   localparam int lanes_default = 16;
   localparam logic [31:0] capability_value = {8'd0, 8'd16, 8'd32, 8'(lanes_default)};
 
