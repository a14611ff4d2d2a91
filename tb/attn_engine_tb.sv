module attn_engine_tb;

  import attn_tb_pkg::*;
  import attn_tb_stim_pkg::*;

  // clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  longint core_cycle = 0;
  longint cfg_cycle = 0;
  int half_high_ps = 471;
  int half_low_ps = 472;

  // input stream
  logic [127:0] s_axis_tdata = '0;
  logic [1:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;

  // output stream
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;

  // registers
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic irq;

  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  attn_engine dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // core_clk from +period_ns, cfg_clk at half its rate with rising edges aligned
  initial begin
    real period_ns;
    int period_ps;
    period_ns = 0.943;
    if ($value$plusargs("period_ns=%f", period_ns))
      period_ps = int'(period_ns * 1000.0);
    else
      period_ps = 943;
    half_high_ps = period_ps / 2;
    half_low_ps = period_ps - half_high_ps;
    forever begin
      #(half_low_ps * 1ps);
      core_cycle++;
      if (!cfg_clk)
        cfg_cycle++;
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(half_high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  // run state and reporting
  string test_name = "workload";
  int unsigned seed = 1;
  int unsigned rng = 32'h1234_5678;
  int unsigned rng_in = 32'h2345_6789;
  int unsigned rng_out = 32'h3456_789A;
  int unsigned rng_axil = 32'h4567_89AB;
  int failures = 0;
  int max_failures = 12;
  longint watchdog_cycles = 400000;
  bit run_done = 1'b0;
  bit known_outputs = 1'b0;
  string checks_made [$];

  // counters printed at the end
  int out_beats_compared = 0;
  int out_rows_compared = 0;
  int out_beats_flushed = 0;
  int file_beats_compared = 0;
  int model_rows_against_file = 0;
  int in_beats_accepted = 0;
  int tready_probes = 0;
  int held_off_cycles = 0;
  int stall_cycles_checked = 0;
  int reg_reads_checked = 0;
  int reg_writes_done = 0;
  int reset_cycles_checked = 0;
  int rows_planned = 0;
  int reads_at_tile_edge = 0;

  function automatic int unsigned rnd(int unsigned n);
    return next_random(rng) % n;
  endfunction

  task automatic summary_and_finish();
    $display("test %s seed %0d: %0d core cycles", test_name, seed, core_cycle);
    foreach (checks_made[i])
      $display("check: %s", checks_made[i]);
    $display("output beats compared %0d, rows %0d of %0d planned, beats flushed by core reset %0d",
             out_beats_compared, out_rows_compared, rows_planned, out_beats_flushed);
    $display("input beats accepted %0d, tready probes %0d, held-off cycles %0d, output stall cycles %0d",
             in_beats_accepted, tready_probes, held_off_cycles, stall_cycles_checked);
    $display("register reads checked %0d, writes %0d, reset cycles checked %0d, STATUS or TILE_COUNT reads at an edge that changes them %0d",
             reg_reads_checked, reg_writes_done, reset_cycles_checked, reads_at_tile_edge);
    if (test_name == "vectors")
      $display("vector beats compared %0d, model rows against vector files %0d",
               file_beats_compared, model_rows_against_file);
    if (out_rows_compared != rows_planned) begin
      $display("check failed: %0d rows compared, %0d planned", out_rows_compared, rows_planned);
      failures++;
    end
    run_done = 1'b1;
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d checks failed", failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void fail(string message);
    failures++;
    $display("check failed at %t, core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  function automatic void note_check(string name);
    checks_made.push_back(name);
  endfunction

  always @(posedge core_clk) begin
    if (!run_done && (failures >= max_failures || core_cycle > watchdog_cycles)) begin
      if (core_cycle > watchdog_cycles)
        fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
      summary_and_finish();
    end
  end

  function automatic logic [127:0] random_word();
    return {next_random(rng_in), next_random(rng_in), next_random(rng_in), next_random(rng_in)};
  endfunction

  int input_gap_pct = 0;
  bit input_pause = 1'b0;
  bit probe_enable = 1'b1;

  // handshakes are sampled at the rising edge and the next beat is driven at
  // the falling edge, so that no extra time step is needed
  bit in_accepted = 1'b0;
  bit in_waiting = 1'b0;
  int unsigned rng_probe = 32'h5678_9ABC;

  always @(posedge core_clk) begin
    in_accepted = (s_axis_tvalid && s_axis_tready) === 1'b1;
    in_waiting = (s_axis_tvalid && !s_axis_tready) !== 1'b0;
    if (probe_enable && stimulus::draw(rng_probe, 0, 3) == 0) begin
      #50ps;
      probe_tready();
    end
  end

  always @(negedge core_clk) begin
    if (in_accepted && input_queue.size() > 0)
      void'(input_queue.pop_front());
    if (!in_waiting || in_accepted) begin
      if (input_queue.size() > 0 && !input_pause && (input_gap_pct == 0 || stimulus::draw(rng_in, 0, 99) >= input_gap_pct)) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = input_queue[0].data;
        s_axis_tuser = input_queue[0].user;
        s_axis_tlast = input_queue[0].last;
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata = random_word();
        s_axis_tuser = 2'(stimulus::draw(rng_in, 0, 3));
        s_axis_tlast = 1'(stimulus::draw(rng_in, 0, 1));
      end
    end
  end

  // s_axis_tready must come from registered state only: the inputs are changed
  // while the clock is high, between edges, and tready must not move
  task automatic probe_tready();
    logic ready_seen;
    logic [1:0] user_now;
    logic last_now;
    logic valid_now;
    logic [127:0] data_now;
    ready_seen = s_axis_tready;
    user_now = s_axis_tuser;
    last_now = s_axis_tlast;
    valid_now = s_axis_tvalid;
    data_now = s_axis_tdata;
    for (int k = 1; k < 4; k++) begin
      s_axis_tuser = user_now ^ 2'(k);
      if (k == 3) begin
        s_axis_tlast = ~last_now;
        s_axis_tvalid = ~valid_now;
        s_axis_tdata = ~data_now;
      end
      #1ps;
      if (s_axis_tready !== ready_seen)
        fail($sformatf("s_axis_tready moved from %b to %b in mid-cycle when the inputs changed (tuser %b to %b%s)",
                       ready_seen, s_axis_tready, user_now, s_axis_tuser, (k == 3) ? ", tlast, tvalid and tdata inverted" : ""));
    end
    s_axis_tuser = user_now;
    s_axis_tlast = last_now;
    s_axis_tvalid = valid_now;
    s_axis_tdata = data_now;
    tready_probes++;
  endtask

  function automatic void push_beat(logic [127:0] data, logic [1:0] user, logic last);
    stimulus::push_beat(data, user, last);
  endfunction

  function automatic void push_row(vec_t q);
    stimulus::push_row(q);
  endfunction

  // tiles of the tests
  localparam int tk1 = 0;
  localparam int tv1 = 1;
  localparam int tk2 = 2;
  localparam int tv2 = 3;
  localparam int tk3 = 4;
  localparam int tv3 = 5;
  localparam int tk4 = 6;
  localparam int tv4 = 7;

  function automatic void random_tile(int index);
    stimulus::tile_random(rng, index, -128, 127);
  endfunction

  function automatic void push_k_part(int index, int first, int count, int last_at);
    stimulus::push_k_part(index, first, count, last_at);
  endfunction

  function automatic void push_v_part(int index, int first, int count, int last_at);
    stimulus::push_v_part(index, first, count, last_at);
  endfunction

  function automatic void push_k(int index);
    stimulus::push_k_part(index, 0, 512, 511);
  endfunction

  function automatic void push_v(int index);
    stimulus::push_v_part(index, 0, 512, 511);
  endfunction

  // output ready: always, a random share, or held low until a given cycle
  int out_ready_pct = 100;
  longint out_hold_until = 0;

  always @(posedge core_clk) begin
    if (core_cycle < out_hold_until)
      m_axis_tready <= 1'b0;
    else if (out_ready_pct >= 100)
      m_axis_tready <= 1'b1;
    else
      m_axis_tready <= (stimulus::draw(rng_out, 0, 99) < out_ready_pct);
  end

  // reference model, core side: the stream, tile and job rules on the beats taken
  localparam int cause_done = 6;

  typedef struct {
    int cause;
    longint cycle;
    longint value;
    bit unsure;
  } event_t;

  logic [127:0] k_words [512];
  logic [127:0] v_words [512];
  bit k_valid = 1'b0;
  bit v_valid = 1'b0;
  int k_tiles = 0;
  int v_tiles = 0;
  int unit_kind = -1;
  int unit_pos = 0;
  bit unit_in_job = 1'b0;
  logic [127:0] unit_query [4];
  bit held_full = 1'b0;
  beat_t held_beat;
  bit job_running = 1'b0;
  int job_rows = 0;
  int job_rows_done = 0;
  int job_scale = 0;
  int job_beats_left = 0;
  longint job_start_cycle = 0;
  longint job_first_query_cycle = -1;
  longint last_out_cycle = 0;
  longint last_in_cycle = 0;
  longint in_cycle_history [$];
  bit watch_in = 1'b0;
  longint watched_in_cycle = -1;
  logic [64:0] expected_beats [$];
  logic [63:0] file_beats [$];
  row_result_t last_row_result;
  int row_maxima [$];
  bit core_status_reset = 1'b1;
  int core_reset_edges = 0;
  // the state before the first reset is random, so its first two edges are not judged
  bit core_powered_up = 1'b0;
  longint last_core_low_cycle = 0;
  longint last_cfg_low_cycle = 0;
  event_t pending_events [$];

  // reference model, register side
  logic [15:0] m_row_count = 16'h0000;
  logic [15:0] m_scale = 16'h0100;
  bit m_irq_enable = 1'b0;
  bit m_irq_done = 1'b0;
  bit m_irq_done_dc = 1'b0;
  logic [5:0] m_error = '0;
  logic [5:0] m_error_dc = '0;
  longint m_cycles = 0;
  bit start_uncertain = 1'b0;
  longint last_start_write_cycle = -1;

  function automatic void raise_event(int cause, longint value = 0);
    event_t e;
    e.cause = cause;
    e.cycle = core_cycle;
    e.value = value;
    e.unsure = 1'b0;
    pending_events.push_back(e);
  endfunction

  // an event reaches its sticky bit within two cfg cycles; one raised near a
  // cfg reset may be lost there, so its bit becomes don't-care
  function automatic void resolve_events();
    event_t e;
    bit unsure;
    while (pending_events.size() > 0 && pending_events[0].cycle + 8 <= core_cycle) begin
      e = pending_events.pop_front();
      unsure = e.unsure || (last_cfg_low_cycle >= e.cycle - 8);
      if (e.cause == cause_done) begin
        if (!unsure) begin
          m_irq_done = 1'b1;
          m_irq_done_dc = 1'b0;
        end else if (!m_irq_done)
          m_irq_done_dc = 1'b1;
      end else if (!unsure) begin
        m_error[e.cause] = 1'b1;
        m_error_dc[e.cause] = 1'b0;
      end else if (!m_error[e.cause])
        m_error_dc[e.cause] = 1'b1;
    end
  endfunction

  // a write of one to clear meets events still on their way
  function automatic void clear_pending(logic [5:0] errors, bit done);
    foreach (pending_events[i])
      if ((pending_events[i].cause == cause_done) ? done : errors[pending_events[i].cause])
        pending_events[i].unsure = 1'b1;
  endfunction

  function automatic bit beat_may_proceed(beat_t b);
    case (b.user)
      kind_query: return job_running ? (job_rows_done < job_rows) : !(k_valid && v_valid);
      kind_k, kind_v: return !job_running;
      default: return 1'b1;
    endcase
  endfunction

  function automatic void unit_complete(int kind);
    vec_t q;
    row_result_t res;
    if (kind == int'(kind_query)) begin
      if (unit_in_job && job_running) begin
        for (int b = 0; b < 4; b++)
          for (int i = 0; i < 16; i++)
            q[16 * b + i] = byte'(unit_query[b][8 * i +: 8]);
        res = attn_row(tile_model_k, tile_model_v, q, job_scale);
        for (int b = 0; b < 8; b++)
          expected_beats.push_back({b == 7, o_word(res.o, b)});
        last_row_result = res;
        row_maxima.push_back(res.row_max);
        job_rows_done++;
      end
    end else if (kind == int'(kind_k)) begin
      k_valid = 1'b1;
      k_tiles = (k_tiles + 1) % 65536;
      k_from_words(k_words, tile_model_k);
    end else begin
      v_valid = 1'b1;
      v_tiles = (v_tiles + 1) % 65536;
      v_from_words(v_words, tile_model_v);
    end
  endfunction

  // a reserved beat belongs to no unit
  function automatic void process_beat(beat_t b);
    int kind;
    int length;
    kind = int'(b.user);
    if (kind == int'(kind_reserved)) begin
      raise_event(err_reserved_tuser);
      return;
    end
    if (unit_pos > 0 && unit_kind != kind) begin
      raise_event(err_bad_tlast);
      unit_pos = 0;
    end
    if (unit_pos == 0) begin
      unit_kind = kind;
      unit_in_job = job_running;
      if (kind == int'(kind_k))
        k_valid = 1'b0;
      if (kind == int'(kind_v))
        v_valid = 1'b0;
    end
    if (kind == int'(kind_query)) begin
      if (!job_running)
        raise_event(err_query_dropped);
      unit_query[unit_pos] = b.data;
    end else if (kind == int'(kind_k))
      k_words[unit_pos] = b.data;
    else
      v_words[unit_pos] = b.data;
    unit_pos++;
    length = (kind == int'(kind_query)) ? 4 : 512;
    if (b.last && unit_pos < length) begin
      raise_event(err_bad_tlast);
      unit_pos = 0;
      unit_kind = -1;
    end else if (unit_pos == length) begin
      unit_pos = 0;
      unit_kind = -1;
      if (!b.last)
        raise_event(err_bad_tlast);
      else
        unit_complete(kind);
    end
  endfunction

  // a beat leaves the input register at the earliest one edge after it was taken
  function automatic void release_held();
    if (held_full && beat_may_proceed(held_beat)) begin
      held_full = 1'b0;
      process_beat(held_beat);
    end
  endfunction

  function automatic void input_beat();
    in_beats_accepted++;
    last_in_cycle = core_cycle;
    in_cycle_history.push_back(core_cycle);
    if (watch_in && watched_in_cycle < 0)
      watched_in_cycle = core_cycle;
    if (in_cycle_history.size() > 64)
      void'(in_cycle_history.pop_front());
    if (held_full)
      fail($sformatf("input beat taken while the input register holds a beat of kind %0d that must wait", held_beat.user));
    held_beat.data = s_axis_tdata;
    held_beat.user = s_axis_tuser;
    held_beat.last = s_axis_tlast;
    held_full = 1'b1;
    if (job_running && s_axis_tuser == kind_query && job_first_query_cycle < 0)
      job_first_query_cycle = core_cycle;
  endfunction

  function automatic void job_end();
    job_running = 1'b0;
    m_cycles = core_cycle - job_start_cycle;
    raise_event(cause_done);
  endfunction

  function automatic void output_beat();
    logic [64:0] expected;
    logic [63:0] from_file;
    last_out_cycle = core_cycle;
    if (expected_beats.size() == 0) begin
      fail($sformatf("output beat %h with no beat expected", m_axis_tdata));
      return;
    end
    expected = expected_beats.pop_front();
    out_beats_compared++;
    if (m_axis_tdata !== expected[63:0] || m_axis_tlast !== expected[64])
      fail($sformatf("output beat %0d: %h last %b, expected %h last %b", out_beats_compared - 1,
                     m_axis_tdata, m_axis_tlast, expected[63:0], expected[64]));
    if (expected[64])
      out_rows_compared++;
    if (file_beats.size() > 0) begin
      from_file = file_beats.pop_front();
      file_beats_compared++;
      if (m_axis_tdata !== from_file)
        fail($sformatf("output beat %h, vector file gives %h", m_axis_tdata, from_file));
    end
    if (job_running) begin
      job_beats_left--;
      if (job_beats_left == 0)
        job_end();
    end
  endfunction

  // the reset reaches the core logic at the second edge that samples core_rst_n
  // low, and the registers clear at the third
  function automatic void core_reset_enter();
    job_running = 1'b0;
    k_valid = 1'b0;
    v_valid = 1'b0;
    k_tiles = 0;
    v_tiles = 0;
    m_cycles = 0;
    unit_kind = -1;
    unit_pos = 0;
    held_full = 1'b0;
  endfunction

  function automatic void core_reset_leave();
    core_status_reset = 1'b0;
    core_reset_edges = 0;
    out_beats_flushed += expected_beats.size();
    expected_beats.delete();
  endfunction

  // core state as it stood before the latest core edge; a read accepted at
  // that edge returns it, whichever monitor runs first
  longint tile_state_cycle = -1;
  logic [15:0] k_tiles_before = '0;
  logic [15:0] v_tiles_before = '0;
  bit k_valid_before = 1'b0;
  bit v_valid_before = 1'b0;
  bit job_running_before = 1'b0;

  bit prev_out_valid = 1'b0;
  bit prev_out_ready = 1'b0;
  logic [63:0] prev_out_data = '0;
  logic prev_out_last = 1'b0;

  // core monitor: resets, output beats, the input register, new input beats
  always @(posedge core_clk) begin
    bit in_handshake;
    bit out_handshake;
    in_handshake = (s_axis_tvalid && s_axis_tready) === 1'b1;
    out_handshake = (m_axis_tvalid && m_axis_tready) === 1'b1;
    tile_state_cycle = core_cycle;
    k_tiles_before = 16'(k_tiles);
    v_tiles_before = 16'(v_tiles);
    k_valid_before = k_valid;
    v_valid_before = v_valid;
    job_running_before = job_running;
    resolve_events();
    if (known_outputs) begin
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid))
        fail("s_axis_tready or m_axis_tvalid unknown after reset");
      else if (m_axis_tvalid && $isunknown({m_axis_tlast, m_axis_tdata}))
        fail("m_axis_tdata or m_axis_tlast unknown while m_axis_tvalid is high");
    end
    if (core_rst_n !== 1'b1) begin
      core_reset_edges++;
      core_status_reset = 1'b1;
      last_core_low_cycle = core_cycle;
      if (core_reset_edges >= 3) begin
        if (core_reset_edges == 3)
          core_reset_enter();
        reset_cycles_checked++;
        if (s_axis_tready !== 1'b0)
          fail($sformatf("s_axis_tready is %b at the edge %0d of a core reset", s_axis_tready, core_reset_edges));
        if (m_axis_tvalid !== 1'b0)
          fail($sformatf("m_axis_tvalid is %b at the edge %0d of a core reset", m_axis_tvalid, core_reset_edges));
        if (out_handshake)
          output_beat();
        if (in_handshake)
          in_beats_accepted++;
      end else if (core_powered_up) begin
        if (out_handshake)
          output_beat();
        release_held();
        if (in_handshake)
          input_beat();
      end
    end else begin
      core_powered_up = 1'b1;
      if (core_status_reset)
        core_reset_leave();
      if (prev_out_valid && !prev_out_ready && core_cycle - last_core_low_cycle > 2) begin
        stall_cycles_checked++;
        if (m_axis_tvalid !== 1'b1)
          fail("m_axis_tvalid fell before its beat was accepted");
        else if (m_axis_tdata !== prev_out_data || m_axis_tlast !== prev_out_last)
          fail("m_axis_tdata or m_axis_tlast changed while m_axis_tvalid was high and m_axis_tready low");
      end
      if (out_handshake)
        output_beat();
      release_held();
      if (in_handshake)
        input_beat();
      else if (held_full && s_axis_tvalid === 1'b1)
        held_off_cycles++;
    end
    prev_out_valid = (m_axis_tvalid === 1'b1);
    prev_out_ready = (m_axis_tready === 1'b1);
    prev_out_data = m_axis_tdata;
    prev_out_last = m_axis_tlast;
  end

  // a START goes no further while CORE_RESET reads 1; the core's refusals are core events
  function automatic void model_start();
    logic [5:0] causes;
    last_start_write_cycle = core_cycle;
    if (start_uncertain) begin
      m_error_dc[err_start_busy] = 1'b1;
      m_error_dc[err_start_no_tile] = 1'b1;
      m_error_dc[err_zero_rows] = 1'b1;
      return;
    end
    if (core_status_reset || core_cycle - last_core_low_cycle < 4) begin
      if (core_status_reset && core_reset_edges >= 4)
        m_error[err_start_busy] = 1'b1;
      else begin
        m_error_dc[err_start_busy] = 1'b1;
        m_error_dc[err_start_no_tile] = 1'b1;
        if (m_row_count == 16'd0)
          m_error_dc[err_zero_rows] = 1'b1;
      end
      return;
    end
    causes = '0;
    if (job_running)
      causes[err_start_busy] = 1'b1;
    if (!k_valid || !v_valid)
      causes[err_start_no_tile] = 1'b1;
    if (m_row_count == 16'd0)
      causes[err_zero_rows] = 1'b1;
    for (int i = 0; i < 6; i++)
      if (causes[i])
        raise_event(i);
    if (causes == '0)
      job_begin(int'(m_row_count), int'(m_scale));
  endfunction

  // the core takes a START one core cycle after the write
  function automatic void job_begin(int rows, int scale);
    job_running = 1'b1;
    job_rows = rows;
    job_scale = scale;
    job_rows_done = 0;
    job_beats_left = 8 * rows;
    job_start_cycle = last_start_write_cycle + 1;
    job_first_query_cycle = -1;
  endfunction

  function automatic void registers_to_defaults();
    m_row_count = 16'h0000;
    m_scale = 16'h0100;
    m_irq_enable = 1'b0;
    m_irq_done = 1'b0;
    m_irq_done_dc = 1'b0;
    m_error = '0;
    m_error_dc = '0;
  endfunction

  // byte strobes apply to every writable byte
  function automatic void apply_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    case (addr)
      reg_ctrl:
        if (data[0] && strb[0])
          model_start();
      reg_row_count: begin
        if (strb[0])
          m_row_count[7:0] = data[7:0];
        if (strb[1])
          m_row_count[15:8] = data[15:8];
      end
      reg_score_scale: begin
        if (strb[0])
          m_scale[7:0] = data[7:0];
        if (strb[1])
          m_scale[15:8] = data[15:8];
      end
      reg_irq_enable:
        if (strb[0])
          m_irq_enable = data[0];
      reg_irq_status:
        if (strb[0] && data[0]) begin
          m_irq_done = 1'b0;
          m_irq_done_dc = 1'b0;
          clear_pending('0, 1'b1);
        end
      reg_error:
        if (strb[0]) begin
          m_error = m_error & ~data[5:0];
          m_error_dc = m_error_dc & ~data[5:0];
          clear_pending(data[5:0], 1'b0);
        end
      default: ;
    endcase
  endfunction

  typedef struct {
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] mask;
  } read_expect_t;

  // the value at the edge that accepts the read; bits of events still on their way are don't-care
  bit reads_unchecked = 1'b0;

  function automatic read_expect_t expected_read(logic [11:0] addr);
    read_expect_t e;
    logic [5:0] errors_pending;
    bit done_pending;
    errors_pending = '0;
    done_pending = 1'b0;
    foreach (pending_events[i])
      if (pending_events[i].cause == cause_done)
        done_pending = 1'b1;
      else
        errors_pending[pending_events[i].cause] = 1'b1;
    e.addr = addr;
    e.value = '0;
    e.mask = '1;
    case (addr)
      reg_id: e.value = id_value;
      reg_capability: e.value = capability_value;
      reg_status:
        if (tile_state_cycle == core_cycle) begin
          e.value = {28'd0, core_status_reset, v_valid_before, k_valid_before, job_running_before};
          if ({v_valid_before, k_valid_before, job_running_before} != {v_valid, k_valid, job_running})
            reads_at_tile_edge++;
        end else
          e.value = {28'd0, core_status_reset, v_valid, k_valid, job_running};
      reg_row_count: e.value = {16'd0, m_row_count};
      reg_score_scale: e.value = {16'd0, m_scale};
      reg_irq_enable: e.value = {31'd0, m_irq_enable};
      reg_irq_status: begin
        e.value = {31'd0, m_irq_done};
        if (m_irq_done_dc || done_pending)
          e.mask[0] = 1'b0;
      end
      reg_error: begin
        e.value = {26'd0, m_error};
        e.mask[5:0] = ~(m_error_dc | errors_pending);
      end
      reg_cycles: begin
        e.value = 32'(m_cycles);
        if (done_pending)
          e.mask = '0;
      end
      reg_tile_count:
        if (tile_state_cycle == core_cycle) begin
          e.value = {v_tiles_before, k_tiles_before};
          if (e.value != {16'(v_tiles), 16'(k_tiles)})
            reads_at_tile_edge++;
        end else
          e.value = {16'(v_tiles), 16'(k_tiles)};
      default: e.value = '0;
    endcase
    if (reads_unchecked)
      e.mask = '0;
    return e;
  endfunction

  read_expect_t read_expects [$];
  bit aw_held = 1'b0;
  bit w_held = 1'b0;
  logic [11:0] aw_addr_held;
  logic [31:0] w_data_held;
  logic [3:0] w_strb_held;
  int writes_waiting_b = 0;
  int cfg_reset_edges = 0;
  bit cfg_powered_up = 1'b0;
  longint last_write_cycle = -1;
  int reads_beside_write = 0;
  bit prev_b_valid = 1'b0;
  bit prev_b_ready = 1'b0;
  logic [1:0] prev_b_resp = '0;
  bit prev_r_valid = 1'b0;
  bit prev_r_ready = 1'b0;
  logic [31:0] prev_r_data = '0;
  logic [1:0] prev_r_resp = '0;

  function automatic void check_read_data();
    read_expect_t e;
    if (read_expects.size() == 0) begin
      fail("read data returned with no read outstanding");
      return;
    end
    e = read_expects.pop_front();
    reg_reads_checked++;
    if (s_axil_rresp !== 2'b00)
      fail($sformatf("read of %h: rresp %b", e.addr, s_axil_rresp));
    if ((s_axil_rdata & e.mask) !== (e.value & e.mask))
      fail($sformatf("read of %h: %h, expected %h (mask %h)", e.addr, s_axil_rdata, e.value, e.mask));
  endfunction

  // handshakes of one cfg edge: reads see the state before a write of the same edge
  function automatic void cfg_edge();
    bit aw_handshake;
    bit w_handshake;
    bit ar_handshake;
    bit b_handshake;
    bit r_handshake;
    aw_handshake = (s_axil_awvalid && s_axil_awready) === 1'b1;
    w_handshake = (s_axil_wvalid && s_axil_wready) === 1'b1;
    ar_handshake = (s_axil_arvalid && s_axil_arready) === 1'b1;
    b_handshake = (s_axil_bvalid && s_axil_bready) === 1'b1;
    r_handshake = (s_axil_rvalid && s_axil_rready) === 1'b1;
    if (prev_b_valid && !prev_b_ready) begin
      stall_cycles_checked++;
      if (s_axil_bvalid !== 1'b1 || s_axil_bresp !== prev_b_resp)
        fail("s_axil_bvalid or bresp changed before the response was taken");
    end
    if (prev_r_valid && !prev_r_ready) begin
      stall_cycles_checked++;
      if (s_axil_rvalid !== 1'b1 || s_axil_rdata !== prev_r_data || s_axil_rresp !== prev_r_resp)
        fail("s_axil_rvalid, rdata or rresp changed before the data was taken");
    end
    if (r_handshake)
      check_read_data();
    if (ar_handshake)
      read_expects.push_back(expected_read(s_axil_araddr));
    if (b_handshake) begin
      if (writes_waiting_b == 0)
        fail("write response with no write done");
      else
        writes_waiting_b--;
      if (s_axil_bresp !== 2'b00)
        fail($sformatf("bresp %b", s_axil_bresp));
    end

    // a write takes effect at the first edge at which both halves are already held
    if (aw_held && w_held && writes_waiting_b == 0) begin
      apply_write(aw_addr_held, w_data_held, w_strb_held);
      aw_held = 1'b0;
      w_held = 1'b0;
      writes_waiting_b++;
      last_write_cycle = core_cycle;
      if (ar_handshake)
        reads_beside_write++;
    end
    if (aw_handshake) begin
      if (aw_held)
        fail("a second write address taken before the first write took effect");
      aw_held = 1'b1;
      aw_addr_held = s_axil_awaddr;
    end
    if (w_handshake) begin
      if (w_held)
        fail("a second write data taken before the first write took effect");
      w_held = 1'b1;
      w_data_held = s_axil_wdata;
      w_strb_held = s_axil_wstrb;
    end
    prev_b_valid = (s_axil_bvalid === 1'b1);
    prev_b_ready = (s_axil_bready === 1'b1);
    prev_b_resp = s_axil_bresp;
    prev_r_valid = (s_axil_rvalid === 1'b1);
    prev_r_ready = (s_axil_rready === 1'b1);
    prev_r_data = s_axil_rdata;
    prev_r_resp = s_axil_rresp;
  endfunction

  // register monitor; the cfg registers clear at the third edge that samples cfg_rst_n low
  always @(posedge cfg_clk) begin
    if (known_outputs && $isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq}))
      fail("an AXI4-Lite ready or valid output, or irq, is unknown after reset");
    if (cfg_rst_n !== 1'b1) begin
      cfg_reset_edges++;
      last_cfg_low_cycle = core_cycle;
      if (cfg_reset_edges <= 2) begin
        if (cfg_powered_up)
          cfg_edge();
      end
      else begin
        registers_to_defaults();
        aw_held = 1'b0;
        w_held = 1'b0;
        writes_waiting_b = 0;
        read_expects.delete();
        prev_b_valid = 1'b0;
        prev_r_valid = 1'b0;
      end
      if (cfg_reset_edges >= 3) begin
        reset_cycles_checked++;
        if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b00000)
          fail($sformatf("AXI4-Lite ready and valid outputs %b at the edge %0d of a cfg reset",
                         {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}, cfg_reset_edges));
        if (irq !== 1'b0)
          fail($sformatf("irq is %b at the edge %0d of a cfg reset", irq, cfg_reset_edges));
      end
    end else begin
      cfg_powered_up = 1'b1;
      cfg_reset_edges = 0;
      cfg_edge();
    end
  end

  // register master: one write and one read at a time, each channel held until ready
  bit axil_backpressure = 1'b0;

  always @(posedge cfg_clk) begin
    s_axil_bready <= axil_backpressure ? (stimulus::draw(rng_axil, 0, 99) < 40) : 1'b1;
    s_axil_rready <= axil_backpressure ? (stimulus::draw(rng_axil, 0, 99) < 40) : 1'b1;
  end

  // requests are driven 1 ps after an edge and sampled at the edge
  task automatic axil_aw(input logic [11:0] addr, output bit ok);
    #1ps;
    s_axil_awaddr = addr;
    s_axil_awvalid = 1'b1;
    do
      @(posedge cfg_clk);
    while (cfg_rst_n === 1'b1 && s_axil_awready !== 1'b1);
    ok = (cfg_rst_n === 1'b1);
    #1ps;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = 12'(stimulus::draw(rng_axil, 0, 4095));
  endtask

  task automatic axil_w(input logic [31:0] data, input logic [3:0] strb, output bit ok);
    #1ps;
    s_axil_wdata = data;
    s_axil_wstrb = strb;
    s_axil_wvalid = 1'b1;
    do
      @(posedge cfg_clk);
    while (cfg_rst_n === 1'b1 && s_axil_wready !== 1'b1);
    ok = (cfg_rst_n === 1'b1);
    #1ps;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = next_random(rng_axil);
    s_axil_wstrb = 4'(stimulus::draw(rng_axil, 0, 15));
  endtask

  // one process serves the writes and one the reads, so that the channel
  // handshakes are built once rather than at every call
  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    int order;
    int gap;
  } write_request_t;

  write_request_t write_requests [$];
  logic [11:0] read_requests [$];
  int writes_issued = 0;
  int writes_finished = 0;
  bit write_last_ok = 1'b0;
  int reads_issued = 0;
  int reads_finished = 0;
  bit read_last_ok = 1'b0;
  logic [31:0] read_last_data = '0;
  event write_kick;
  event read_kick;

  // the callers wait on these two events rather than on their own tickets,
  // since each wait on a caller's variable costs every time step an
  // evaluation of its own in the simulator
  event write_done;
  event read_done;

  // order 0: address and data together, 1: address first, 2: data first
  initial begin
    write_request_t r;
    bit ok_aw;
    bit ok_w;
    bit ok;
    forever begin
      while (write_requests.size() == 0)
        @(write_kick);
      r = write_requests.pop_front();
      ok_aw = 1'b1;
      ok_w = 1'b1;
      case (r.order)
        1: begin
          axil_aw(r.addr, ok_aw);
          if (ok_aw) begin
            repeat (r.gap) @(posedge cfg_clk);
            axil_w(r.data, r.strb, ok_w);
          end
        end
        2: begin
          axil_w(r.data, r.strb, ok_w);
          if (ok_w) begin
            repeat (r.gap) @(posedge cfg_clk);
            axil_aw(r.addr, ok_aw);
          end
        end
        default:
          fork
            axil_aw(r.addr, ok_aw);
            axil_w(r.data, r.strb, ok_w);
          join
      endcase
      ok = ok_aw && ok_w;
      if (ok) begin
        while (cfg_rst_n === 1'b1 && (s_axil_bvalid && s_axil_bready) !== 1'b1)
          @(posedge cfg_clk);
        ok = (cfg_rst_n === 1'b1);
      end
      if (ok)
        reg_writes_done++;
      write_last_ok = ok;
      writes_finished++;
      ->write_done;
    end
  end

  initial begin
    logic [11:0] addr;
    forever begin
      while (read_requests.size() == 0)
        @(read_kick);
      addr = read_requests.pop_front();
      #1ps;
      s_axil_araddr = addr;
      s_axil_arvalid = 1'b1;
      do
        @(posedge cfg_clk);
      while (cfg_rst_n === 1'b1 && s_axil_arready !== 1'b1);
      read_last_ok = (cfg_rst_n === 1'b1);
      fork
        begin
          #1ps;
          s_axil_arvalid = 1'b0;
          s_axil_araddr = 12'(stimulus::draw(rng_axil, 0, 4095));
        end
      join_none
      read_last_data = 'x;
      if (read_last_ok) begin
        while (cfg_rst_n === 1'b1 && (s_axil_rvalid && s_axil_rready) !== 1'b1)
          @(posedge cfg_clk);
        read_last_ok = (cfg_rst_n === 1'b1);
        read_last_data = s_axil_rdata;
      end
      reads_finished++;
      ->read_done;
    end
  end

  task automatic reg_write_ok(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              input int order, input int gap, output bit ok);
    write_request_t r;
    int ticket;
    r.addr = addr;
    r.data = data;
    r.strb = strb;
    r.order = order;
    r.gap = gap;
    write_requests.push_back(r);
    writes_issued++;
    ticket = writes_issued;
    ->write_kick;
    while (writes_finished < ticket)
      @(write_done);
    ok = write_last_ok;
  endtask

  task automatic reg_read_ok(input logic [11:0] addr, output logic [31:0] data, output bit ok);
    int ticket;
    read_requests.push_back(addr);
    reads_issued++;
    ticket = reads_issued;
    ->read_kick;
    while (reads_finished < ticket)
      @(read_done);
    ok = read_last_ok;
    data = read_last_data;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                           input int order = 0, input int gap = 0);
    bit ok;
    reg_write_ok(addr, data, strb, order, gap, ok);
    if (!ok)
      fail($sformatf("write of %h cut by a register reset", addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit ok;
    reg_read_ok(addr, data, ok);
    if (!ok)
      fail($sformatf("read of %h cut by a register reset", addr));
  endtask

  task automatic reg_check(input logic [11:0] addr);
    logic [31:0] data;
    reg_read(addr, data);
  endtask

  // resets, each driven from its own clock over a window of core cycles: the
  // port is sampled low at the edges after from up to until
  longint core_reset_from = 0;
  longint core_reset_until = core_reset_min;
  longint cfg_reset_from = -1;
  longint cfg_reset_until = 2 * cfg_reset_min - 1;

  always @(posedge core_clk)
    core_rst_n <= !(core_cycle >= core_reset_from && core_cycle < core_reset_until);

  always @(posedge cfg_clk)
    cfg_rst_n <= !(core_cycle >= cfg_reset_from && core_cycle < cfg_reset_until);

  // core reset first sampled low at core edge first_low, for cycles edges; returns at its release edge
  task automatic core_reset_at(longint first_low, int cycles);
    if (first_low <= core_cycle + 1)
      fail("core reset planned too late");
    core_reset_from = first_low - 1;
    core_reset_until = first_low - 1 + cycles;
    while (core_cycle < core_reset_until)
      @(posedge core_clk);
  endtask

  // cfg edges fall on odd core cycles
  task automatic cfg_reset_at(longint first_low, int cycles);
    if (first_low <= core_cycle + 2 || first_low % 2 != 1)
      fail("cfg reset planned too late or off a cfg edge");
    cfg_reset_from = first_low - 2;
    cfg_reset_until = first_low - 2 + 2 * cycles;
    while (core_cycle < cfg_reset_until)
      @(posedge core_clk);
  endtask

  task automatic core_reset_pulse(int cycles);
    core_reset_at(core_cycle + 2, cycles);
  endtask

  task automatic cfg_reset_pulse(int cycles);
    cfg_reset_at(core_cycle + ((core_cycle % 2 == 1) ? 4 : 3), cycles);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic cfg_wait(int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  // every register against the model once events have crossed, then irq
  task automatic check_quiet();
    logic [31:0] data;
    logic [11:0] offsets [11] = '{reg_id, reg_capability, reg_ctrl, reg_status, reg_row_count,
                                  reg_score_scale, reg_irq_enable, reg_irq_status, reg_error,
                                  reg_cycles, reg_tile_count};
    cfg_wait(24);
    foreach (offsets[i]) begin
      reg_read(offsets[i], data);
      if (offsets[i] == reg_error) begin
        m_error = (m_error & ~m_error_dc) | (data[5:0] & m_error_dc);
        m_error_dc = '0;
      end
      if (offsets[i] == reg_irq_status && m_irq_done_dc) begin
        m_irq_done = data[0];
        m_irq_done_dc = 1'b0;
      end
    end
    if (irq !== (m_irq_done & m_irq_enable))
      fail($sformatf("irq %b with DONE %b and its enable %b", irq, m_irq_done, m_irq_enable));
  endtask

  // the error bits that the model expects, for a test to state its outcome
  task automatic expect_errors(logic [5:0] bits, string label);
    logic [31:0] data;
    cfg_wait(24);
    if ((m_error | m_error_dc) != bits || m_error_dc != '0)
      fail($sformatf("%s: model gives error bits %b (don't-care %b), the test expects %b", label, m_error, m_error_dc, bits));
    reg_read(reg_error, data);
    note_check(label);
  endtask

  task automatic clear_sticky();
    reg_write(reg_error, 32'h3F);
    reg_write(reg_irq_status, 32'h1);
  endtask

  task automatic wait_input_drained(int limit = 40000);
    longint stop;
    stop = core_cycle + limit;
    while ((input_queue.size() > 0 || s_axis_tvalid === 1'b1) && core_cycle < stop)
      @(posedge core_clk);
    if (core_cycle >= stop)
      fail($sformatf("input stream did not drain in %0d cycles (%0d beats left)", limit, input_queue.size()));
    core_wait(4);
  endtask

  task automatic wait_job_done(int limit = 100000);
    longint stop;
    stop = core_cycle + limit;
    while ((job_running || expected_beats.size() > 0) && core_cycle < stop)
      @(posedge core_clk);
    if (core_cycle >= stop)
      fail($sformatf("job not done in %0d cycles: %0d of %0d rows taken, %0d beats pending",
                     limit, job_rows_done, job_rows, expected_beats.size()));
  endtask

  task automatic wait_rows_compared(int rows, int limit = 100000);
    longint stop;
    stop = core_cycle + limit;
    while (out_rows_compared < rows && core_cycle < stop)
      @(posedge core_clk);
    if (core_cycle >= stop)
      fail($sformatf("only %0d rows compared, waiting for %0d", out_rows_compared, rows));
  endtask

  task automatic load_tiles(int k, int v);
    push_k(k);
    push_v(v);
    wait_input_drained();
  endtask

  task automatic start_job(int rows, int scale, int order = 0);
    reg_write(reg_row_count, rows, 4'hF, order);
    reg_write(reg_score_scale, scale, 4'hF, order);
    reg_write(reg_ctrl, 1);
  endtask

  function automatic void push_random_rows(int rows);
    stimulus::push_random_rows(rng, rows, -128, 127);
  endfunction

  task automatic run_random_job(int rows, int scale);
    start_job(rows, scale);
    push_random_rows(rows);
    rows_planned += rows;
    wait_job_done();
  endtask

  task automatic test_workload();
    logic [31:0] data;
    int lanes;
    int row_cycles;
    int distinct;
    longint span;
    watchdog_cycles = 80000;
    random_tile(tk1);
    random_tile(tv1);
    reg_read(reg_capability, data);
    lanes = int'(data[7:0]);
    load_tiles(tk1, tv1);
    check_quiet();
    reg_write(reg_irq_enable, 32'h1);
    start_job(64, 16'h0200);
    push_random_rows(64);
    rows_planned += 64;
    row_maxima.delete();
    wait_job_done();
    check_quiet();
    span = last_out_cycle - job_first_query_cycle;
    row_cycles = int'((span + 63) / 64);
    distinct = 0;
    for (int i = 1; i < row_maxima.size(); i++)
      if (row_maxima[i] != row_maxima[i - 1])
        distinct++;
    if (distinct < 32)
      fail($sformatf("only %0d of 63 neighbouring rows have different maxima", distinct));
    note_check($sformatf("64-row job on one tile pair, output always ready, every beat bit-exact (%0d neighbouring rows with different maxima)", distinct));
    note_check("done, irq, CYCLES and every register after the job");
    $display("workload: first query beat at cycle %0d, last output beat at cycle %0d", job_first_query_cycle, last_out_cycle);
    $display("FIGURE row_cycles %0d", row_cycles);
    $display("FIGURE lanes %0d", lanes);
  endtask

  task automatic test_random();
    int rows;
    int base;
    int scales [4] = '{16'h0100, 16'h0300, 16'h0080, 16'h0040};
    watchdog_cycles = 150000;
    input_gap_pct = 30;
    out_ready_pct = 70;
    axil_backpressure = 1'b1;
    random_tile(tk1);
    random_tile(tv1);
    load_tiles(tk1, tv1);
    check_quiet();

    // first job longer than the 32 slots, with the next K tile queued behind its rows
    rows = (seed == 1) ? 40 : 34;
    base = out_rows_compared;
    start_job(rows, scales[rnd(4)], int'(rnd(3)));
    push_random_rows(rows);
    rows_planned += rows;
    random_tile(tk2);
    push_k(tk2);
    wait_rows_compared(base + 6);
    out_hold_until = core_cycle + 6000;
    cfg_wait(100);
    reg_check(reg_status);
    reg_check(reg_id);
    reg_check(reg_row_count);
    reg_check(reg_tile_count);
    wait_job_done();
    wait_input_drained();
    check_quiet();
    note_check($sformatf("%0d-row job with input gaps, random output ready and m_axis_tready low for 6000 cycles after row 6, bit-exact", rows));
    note_check("K tile queued behind the job's rows held off until the job ended, then loaded");

    // second job on the new K and the old V, with both tiles queued behind it
    out_ready_pct = 40;
    start_job(10, scales[rnd(4)], int'(rnd(3)));
    push_random_rows(10);
    rows_planned += 10;
    random_tile(tv2);
    random_tile(tk3);
    push_v(tv2);
    push_k(tk3);
    wait_job_done();
    wait_input_drained();
    check_quiet();
    note_check("job on a reloaded K tile with the earlier V tile, TILE_COUNT advancing by kind");

    // third job with long input gaps
    input_gap_pct = 60;
    out_ready_pct = 90;
    start_job(12, scales[rnd(4)], int'(rnd(3)));
    push_random_rows(12);
    rows_planned += 12;
    wait_job_done();
    check_quiet();
    note_check("third job with both tiles reloaded, 60% input gaps");
    axil_backpressure = 1'b0;
  endtask

  localparam logic [5:0] e_reserved = 6'b000001;
  localparam logic [5:0] e_tlast = 6'b000010;
  localparam logic [5:0] e_no_tile = 6'b000100;
  localparam logic [5:0] e_busy = 6'b001000;
  localparam logic [5:0] e_zero = 6'b010000;
  localparam logic [5:0] e_dropped = 6'b100000;

  // one-row job whose output is held until every beat is in the FIFO
  task automatic one_row_held();
    out_hold_until = core_cycle + 1000000;
    start_job(1, 16'h0100);
    push_random_rows(1);
    rows_planned += 1;
    while (m_axis_tvalid !== 1'b1)
      @(posedge core_clk);
    core_wait(700);
  endtask

  // START whose core edge accepts the job's last output beat
  task automatic start_at_last_beat();
    longint issue;
    if (start_write_latency == 0)
      measure_write_latency();
    one_row_held();
    @(posedge cfg_clk);
    issue = core_cycle + 20;
    out_hold_until = issue + start_write_latency + 1 - 8;
    while (core_cycle < issue)
      @(posedge core_clk);
    reg_write(reg_ctrl, 32'h1);
    if (last_write_cycle != issue + start_write_latency)
      fail("START write did not take effect where measured");
    wait_job_done();
    if (last_out_cycle != issue + start_write_latency + 1)
      fail($sformatf("last beat at cycle %0d, the START edge at %0d", last_out_cycle, issue + start_write_latency + 1));
    expect_errors(e_busy, "START at the edge that takes the job's last beat refused with START_BUSY, the job ends normally");
    check_quiet();
    clear_sticky();
  endtask

  // START whose core edge sees the first beat of a V tile leave the input register
  task automatic start_at_tile_beat();
    longint issue;
    logic [31:0] data;
    if (start_write_latency == 0)
      measure_write_latency();
    input_pause = 1'b1;
    push_v(tv2);
    reg_write(reg_row_count, 32'd1);
    @(posedge cfg_clk);
    issue = core_cycle + 20;
    start_uncertain = 1'b1;
    fork
      begin
        while (core_cycle < issue)
          @(posedge core_clk);
        reg_write(reg_ctrl, 32'h1);
      end
      begin
        while (core_cycle < issue + start_write_latency - 1)
          @(posedge core_clk);
        watched_in_cycle = -1;
        watch_in = 1'b1;
        input_pause = 1'b0;
      end
    join
    start_uncertain = 1'b0;
    watch_in = 1'b0;
    if (watched_in_cycle != issue + start_write_latency)
      fail($sformatf("first V beat taken at cycle %0d, not at the START write's edge %0d", watched_in_cycle, issue + start_write_latency));
    cfg_wait(24);
    reads_unchecked = 1'b1;
    reg_read(reg_error, data);
    reads_unchecked = 1'b0;
    if (data[5:0] != e_no_tile)
      fail($sformatf("START at the edge of a tile beat: ERROR %b, START_NO_TILE alone expected", data[5:0]));
    reg_read(reg_status, data);
    wait_input_drained();
    check_quiet();
    clear_sticky();
    note_check("START at the edge at which the first beat of a V tile is written refused with START_NO_TILE");
  endtask

  // two beats offered back to back, starting on an even or odd core cycle
  task automatic two_beats_back_to_back(int phase, logic [1:0] user, logic last, string label);
    longint first;
    int accepted_before;
    @(posedge cfg_clk);
    core_wait(phase);
    accepted_before = in_beats_accepted;
    push_beat(random_word(), user, last);
    push_beat(random_word(), user, last);
    first = core_cycle;
    wait_input_drained();
    if (in_beats_accepted != accepted_before + 2 || last_in_cycle - first > 8)
      fail($sformatf("%s: beats not taken in time", label));
  endtask

  task automatic test_errors();
    vec_t q;
    int base;
    watchdog_cycles = 120000;
    random_tile(tk1);
    random_tile(tv1);
    random_tile(tk2);
    random_tile(tv2);

    // starts refused with no tile
    reg_write(reg_ctrl, 32'h1);
    expect_errors(e_no_tile | e_zero, "START with no tile and ROW_COUNT 0 refused with both causes");
    check_quiet();
    clear_sticky();
    reg_write(reg_row_count, 32'd2);
    reg_write(reg_ctrl, 32'h1);
    expect_errors(e_no_tile, "START with no valid tile refused");
    check_quiet();
    clear_sticky();

    // query beats with no job and no tile are dropped
    push_random_rows(3);
    wait_input_drained();
    expect_errors(e_dropped, "query beats with no job and no valid tile dropped, no output");
    check_quiet();
    clear_sticky();

    // a write of one to clear while events of the same bit keep coming
    base = in_beats_accepted;
    push_random_rows(64);
    while (in_beats_accepted < base + 60)
      @(posedge core_clk);
    reg_write(reg_error, 32'(e_dropped));
    reg_check(reg_error);
    reg_check(reg_error);
    wait_input_drained();
    expect_errors(e_dropped, "QUERY_DROPPED cleared while dropped beats keep coming reads set again");
    clear_sticky();


    // reserved kind between units
    push_beat(random_word(), kind_reserved, 1'b0);
    push_beat(random_word(), kind_reserved, 1'b1);
    wait_input_drained();
    expect_errors(e_reserved, "reserved TUSER beats accepted and dropped, no count changed");
    check_quiet();
    clear_sticky();

    // two error events on consecutive core cycles, at both phases of cfg_clk
    for (int phase = 0; phase < 2; phase++) begin
      in_cycle_history.delete();
      two_beats_back_to_back(phase, kind_reserved, 1'b0, "reserved beats");
      if (in_cycle_history.size() != 2 || in_cycle_history[1] != in_cycle_history[0] + 1)
        fail("two reserved beats were not taken on consecutive core cycles");
      expect_errors(e_reserved, $sformatf("two RESERVED_TUSER events on consecutive core cycles (first on %s cycle) set the bit", phase ? "an odd" : "an even"));
      clear_sticky();
      in_cycle_history.delete();
      two_beats_back_to_back(phase, kind_k, 1'b1, "one-beat K units");
      if (in_cycle_history.size() != 2 || in_cycle_history[1] != in_cycle_history[0] + 1)
        fail("two one-beat K units were not taken on consecutive core cycles");
      expect_errors(e_tlast, $sformatf("two BAD_TLAST events on consecutive core cycles (first on %s cycle) set the bit", phase ? "an odd" : "an even"));
      clear_sticky();
    end
    check_quiet();

    // K tile with an early TLAST, then with none on its last beat
    push_k_part(tk1, 0, 100, 99);
    wait_input_drained();
    expect_errors(e_tlast, "K tile with TLAST on beat 99 dropped, K invalid, count unchanged");
    check_quiet();
    clear_sticky();
    push_k_part(tk1, 0, 512, -1);
    wait_input_drained();
    expect_errors(e_tlast, "K tile without TLAST on beat 511 dropped");
    check_quiet();
    clear_sticky();
    push_k(tk1);
    wait_input_drained();
    check_quiet();
    note_check("complete K tile after the bad ones: K valid, K_TILES 1");

    // reserved beat inside a K tile
    push_k_part(tk1, 0, 256, -1);
    push_beat(random_word(), kind_reserved, 1'b1);
    push_k_part(tk1, 256, 256, 511);
    wait_input_drained();
    expect_errors(e_reserved, "reserved beat with TLAST inside a K tile dropped, the tile completes");
    check_quiet();
    clear_sticky();


    // V tile cut by a K tile, then a start on the stale pair
    push_v_part(tv1, 0, 300, -1);
    push_k(tk2);
    wait_input_drained();
    expect_errors(e_tlast, "V tile cut by a K tile dropped, the K tile loaded");
    check_quiet();
    clear_sticky();
    reg_write(reg_row_count, 32'd1);
    reg_write(reg_ctrl, 32'h1);
    expect_errors(e_no_tile, "START with K valid and V invalid refused");
    clear_sticky();

    // query row cut by a tile, outside a job
    q = stimulus::vec_random(rng, -128, 127);
    push_beat(q_word(q, 0), kind_query, 1'b0);
    push_beat(q_word(q, 1), kind_query, 1'b0);
    push_v(tv1);
    wait_input_drained();
    expect_errors(e_dropped | e_tlast, "query row cut by a V tile: dropped with BAD_TLAST, the V tile loaded");
    check_quiet();
    clear_sticky();

    // zero rows refused, then a normal job
    reg_write(reg_row_count, 32'd0);
    reg_write(reg_ctrl, 32'h1);
    expect_errors(e_zero, "START with ROW_COUNT 0 refused, BUSY stays clear");
    check_quiet();
    clear_sticky();
    run_random_job(2, 16'h0100);
    check_quiet();
    note_check("normal job after the zero-row START");
    clear_sticky();

    // start while busy, with ROW_COUNT changed in between
    base = out_rows_compared;
    start_job(3, 16'h0100);
    push_random_rows(3);
    rows_planned += 3;
    wait_rows_compared(base + 1);
    reg_write(reg_row_count, 32'd5);
    reg_write(reg_ctrl, 32'h1);
    expect_errors(e_busy, "START while busy refused, the job keeps its 3 rows");
    wait_job_done();
    check_quiet();
    clear_sticky();

    // wrong TLAST on query rows in a job: early, then missing; good rows still count
    start_job(2, 16'h0100);
    q = stimulus::vec_random(rng, -128, 127);
    push_beat(q_word(q, 0), kind_query, 1'b0);
    push_beat(q_word(q, 1), kind_query, 1'b1);
    push_random_rows(1);
    for (int b = 0; b < 4; b++)
      push_beat(q_word(q, b), kind_query, 1'b0);
    push_random_rows(1);
    rows_planned += 2;
    wait_job_done();
    expect_errors(e_tlast, "query rows with early and missing TLAST dropped in a job, the two good rows used");
    check_quiet();
    clear_sticky();

    // reserved beat between rows of a job
    start_job(2, 16'h0100);
    push_random_rows(1);
    push_beat(random_word(), kind_reserved, 1'b0);
    push_random_rows(1);
    rows_planned += 2;
    wait_job_done();
    expect_errors(e_reserved, "reserved beat between the rows of a job dropped, the job unchanged");
    check_quiet();
    clear_sticky();

    // query rows beyond ROW_COUNT wait for the next job
    start_job(1, 16'h0100);
    push_random_rows(2);
    rows_planned += 2;
    wait_job_done();
    core_wait(300);
    if (input_queue.size() < 3 || !held_full)
      fail($sformatf("second row not waiting after a one-row job (%0d beats left)", input_queue.size()));
    check_quiet();
    start_job(1, 16'h0100);
    wait_job_done();
    wait_input_drained();
    check_quiet();
    note_check("row beyond ROW_COUNT waited in the input register, then served the next job");

    // tile beat offered during a job is held off, and loads after it
    base = out_rows_compared;
    start_job(3, 16'h0100);
    push_random_rows(3);
    rows_planned += 3;
    push_k(tk1);
    wait_rows_compared(base + 1);
    if (!(held_full && held_beat.user == kind_k))
      fail("K beat not yet waiting in the input register during the job");
    reg_check(reg_status);
    reg_check(reg_tile_count);
    wait_job_done();
    wait_input_drained();
    check_quiet();
    run_random_job(1, 16'h0100);
    check_quiet();
    note_check("K tile offered during a job held off with K valid kept, loaded after the job, used by the next");

    // start during a partly loaded tile
    push_v_part(tv2, 0, 100, -1);
    wait_input_drained();
    check_quiet();
    start_job(1, 16'h0100);
    expect_errors(e_no_tile, "START during a partly loaded V tile refused");
    clear_sticky();
    push_v_part(tv2, 100, 412, 511);
    wait_input_drained();
    check_quiet();
    run_random_job(1, 16'h0100);
    check_quiet();
    note_check("rest of the V tile completed the unit, V_TILES advanced, a job used it");

    // starts at the edges where requests meet
    start_at_last_beat();
    start_at_tile_beat();
    out_hold_until = 0;
    note_check("TILE_COUNT and K and V valid read after every tile");
  endtask

  // reset tests share these
  localparam int reset_k = tk1;
  localparam int reset_v = tv1;
  int start_write_latency = 0;

  task automatic reload_if_needed();
    if (!k_valid || !v_valid) begin
      load_tiles(reset_k, reset_v);
      if (!k_valid || !v_valid)
        fail("tiles not valid after loading");
    end
  endtask

  // cycles from a cfg edge to the edge where a CTRL write takes effect
  task automatic measure_write_latency();
    longint begin_cycle;
    @(posedge cfg_clk);
    begin_cycle = core_cycle;
    reg_write(reg_ctrl, 32'h0);
    start_write_latency = int'(last_write_cycle - begin_cycle);
    $display("CTRL write takes effect %0d core cycles after it is issued", start_write_latency);
  endtask

  // a core reset at a given cycle of a START: no job may survive, no done is raised
  task automatic core_reset_in_start(int offset);
    longint begin_cycle;
    bit ok;
    reload_if_needed();
    reg_write(reg_row_count, 32'd1);
    reg_write(reg_score_scale, 32'h0200);
    check_quiet();
    clear_sticky();
    start_uncertain = 1'b1;
    @(posedge cfg_clk);
    begin_cycle = core_cycle;
    fork
      begin
        cfg_wait(2);
        reg_write_ok(reg_ctrl, 32'h1, 4'hF, 0, 0, ok);
      end
      core_reset_at(begin_cycle + 4 + start_write_latency + offset, 8);
    join
    start_uncertain = 1'b0;
    if (!ok || last_write_cycle != begin_cycle + 4 + start_write_latency)
      fail($sformatf("START write at offset %0d did not take effect where measured", offset));
    check_quiet();
  endtask

  // a cfg reset at a given cfg cycle of a START: the job runs with its parameters or not at all
  task automatic cfg_reset_in_start(int offset, output int started);
    longint begin_cycle;
    logic [31:0] data;
    bit ok;
    reload_if_needed();
    reg_write(reg_row_count, 32'd1);
    reg_write(reg_score_scale, 32'h0200);
    check_quiet();
    clear_sticky();
    start_uncertain = 1'b1;
    @(posedge cfg_clk);
    begin_cycle = core_cycle;
    fork
      begin
        cfg_wait(2);
        reg_write_ok(reg_ctrl, 32'h1, 4'hF, 0, 0, ok);
      end
      cfg_reset_at(begin_cycle + 4 + start_write_latency + 2 * offset, cfg_reset_min);
    join
    start_uncertain = 1'b0;
    cfg_wait(20);
    reads_unchecked = 1'b1;
    reg_read(reg_status, data);
    reads_unchecked = 1'b0;
    started = int'(data[0]);
    if (data[0]) begin
      last_start_write_cycle = begin_cycle + 4 + start_write_latency;
      job_begin(1, 16'h0200);
      push_random_rows(1);
      rows_planned += 1;
      wait_job_done();
    end
    check_quiet();
  endtask

  // one-row job whose last output beat is taken at a known cycle, then a reset
  // of one domain that starts at offset from that cycle
  task automatic reset_in_done(bit core_side, int offset);
    longint hold;
    longint last_beat;
    int base;
    reload_if_needed();
    clear_sticky();
    reg_write(reg_irq_enable, 32'h1);
    base = out_rows_compared;
    out_hold_until = core_cycle + 1000000;
    start_job(1, 16'h0100);
    push_random_rows(1);
    rows_planned += 1;
    while (m_axis_tvalid !== 1'b1)
      @(posedge core_clk);
    core_wait(700);
    @(posedge cfg_clk);
    hold = core_cycle + 20 + (offset % 2);
    out_hold_until = hold;
    last_beat = hold + 8;
    if (core_side)
      core_reset_at(last_beat + offset, 8);
    else
      cfg_reset_at(last_beat + ((last_beat % 2 == 1) ? 0 : 1) + 2 * offset, cfg_reset_min);
    wait_rows_compared(base + 1, 2000);
    if (last_out_cycle != last_beat)
      fail($sformatf("last beat taken at cycle %0d, planned for %0d", last_out_cycle, last_beat));
    check_quiet();
    clear_sticky();
    cfg_wait(40);
    check_quiet();
  endtask

  task automatic test_resets();
    longint release_cycle;
    int base;
    int started;
    int started_count;
    logic [31:0] data;
    watchdog_cycles = 200000;
    random_tile(reset_k);
    random_tile(reset_v);
    load_tiles(reset_k, reset_v);
    check_quiet();

    // core reset alone in mid-traffic, a beat and register accesses in the first cycle after it
    input_gap_pct = 20;
    out_ready_pct = 60;
    reg_write(reg_irq_enable, 32'h1);
    base = out_rows_compared;
    start_job(10, 16'h0100);
    push_random_rows(10);
    wait_rows_compared(base + 3);
    core_wait(int'(rnd(300)));
    input_pause = 1'b1;
    core_reset_pulse(8);
    release_cycle = core_cycle;
    watched_in_cycle = -1;
    watch_in = 1'b1;
    input_pause = 1'b0;
    fork
      reg_write(reg_row_count, 32'd3);
      reg_check(reg_score_scale);
    join
    watch_in = 1'b0;
    if (watched_in_cycle < 0 || watched_in_cycle > release_cycle + 3)
      fail($sformatf("first beat after the core reset taken at cycle %0d, the reset ended at %0d", watched_in_cycle, release_cycle + 2));
    rows_planned += out_rows_compared - base;
    $display("core reset after %0d of 10 rows", out_rows_compared - base);
    wait_input_drained();
    check_quiet();
    if (!m_error[err_query_dropped])
      fail("no query beat was left to drain after the core reset");
    note_check("core reset alone in a job: job aborted, BUSY clear, tiles and counts cleared, no done, registers kept");
    note_check("query beat in the first cycle after the core reset dropped, register write and read in its first cfg cycle");
    clear_sticky();

    // register refusal while the core is in reset
    fork
      core_reset_pulse(60);
      begin
        cfg_wait(10);
        reg_check(reg_status);
        reg_write(reg_ctrl, 32'h1);
      end
    join
    expect_errors(e_busy, "START while the core is in reset refused with START_BUSY, CORE_RESET read as 1");
    check_quiet();
    clear_sticky();

    // cfg reset alone in mid-traffic, accesses in the first cycle after it
    load_tiles(reset_k, reset_v);
    base = out_rows_compared;
    start_job(6, 16'h0180);
    push_random_rows(6);
    rows_planned += 6;
    wait_rows_compared(base + 2);
    @(posedge cfg_clk);
    input_pause = 1'b1;
    cfg_reset_pulse(6);
    release_cycle = core_cycle;
    input_pause = 1'b0;
    fork
      reg_write(reg_irq_enable, 32'h1);
      reg_check(reg_row_count);
    join
    if (last_write_cycle > release_cycle + 8)
      fail($sformatf("first write after the cfg reset took effect at cycle %0d, the reset ended at %0d", last_write_cycle, release_cycle + 4));
    wait_job_done();
    check_quiet();
    note_check("cfg reset alone in a job: registers to defaults, the job completes bit-exactly, DONE after it");
    note_check("query beat in the first cycle after the cfg reset, register write and read in its first cycle");
    clear_sticky();

    // each cycle of a START transfer
    input_gap_pct = 0;
    out_ready_pct = 100;
    measure_write_latency();
    for (int offset = -2; offset <= 7; offset++)
      core_reset_in_start(offset);
    note_check("core reset first seen at each of 10 cycles around a START (-2 to +7): no job, no done, BUSY clear");
    started_count = 0;
    for (int offset = -1; offset <= 3; offset++) begin
      cfg_reset_in_start(offset, started);
      started_count += started;
    end
    note_check($sformatf("cfg reset first seen at each of 5 cfg cycles around a START (-1 to +3): %0d jobs ran with their parameters, no other start", started_count));

    // each cycle of a done transfer
    for (int offset = 0; offset <= 7; offset++)
      reset_in_done(1'b1, offset);
    note_check("core reset first seen at each of 8 cycles from a job's last beat: beats complete, no second done, no late done");
    for (int offset = -1; offset <= 3; offset++)
      reset_in_done(1'b0, offset);
    note_check("cfg reset first seen at each of 5 cfg cycles around a job's last beat: registers to defaults, no late done");

    // normal job at the end
    reload_if_needed();
    input_gap_pct = 0;
    out_ready_pct = 100;
    run_random_job(2, 16'h0100);
    check_quiet();
    note_check("normal job after the reset sweeps");
  endtask

  // a job with traffic on every port, cut by resets at their minimum length
  task automatic traffic_job(int rows, int scale);
    int base;
    base = out_rows_compared;
    input_gap_pct = 20;
    out_ready_pct = 50;
    start_job(rows, scale, int'(rnd(3)));
    push_random_rows(rows);
    wait_rows_compared(base + 1);
    core_wait(int'(rnd(400)));
  endtask

  task automatic test_reset_min();
    logic [31:0] data;
    int base;
    bit ok;
    watchdog_cycles = 100000;
    random_tile(reset_k);
    random_tile(reset_v);
    random_tile(tk2);
    load_tiles(reset_k, reset_v);
    check_quiet();

    // core reset alone, with a K tile queued behind the job's rows
    base = out_rows_compared;
    traffic_job(6, 16'h0100);
    push_k(tk2);
    core_reset_pulse(core_reset_min);
    rows_planned += out_rows_compared - base;
    wait_input_drained();
    check_quiet();
    note_check($sformatf("core reset of %0d cycles in a job: aborted, rows drained, the K tile behind them loaded alone", core_reset_min));
    clear_sticky();
    push_v(reset_v);
    wait_input_drained();
    run_random_job(2, 16'h0100);
    check_quiet();
    note_check("normal job after the minimum core reset");

    // cfg reset alone, with a register read in flight
    traffic_job(4, 16'h0140);
    rows_planned += 4;
    @(posedge cfg_clk);
    fork
      reg_read_ok(reg_id, data, ok);
      begin
        cfg_wait(1);
        cfg_reset_pulse(cfg_reset_min);
      end
    join
    wait_job_done();
    check_quiet();
    note_check($sformatf("cfg reset of %0d cfg cycles in a job with a read in flight: job completes, registers to defaults", cfg_reset_min));
    run_random_job(2, 16'h0100);
    check_quiet();
    note_check("normal job after the minimum cfg reset");

    // both together, from traffic
    base = out_rows_compared;
    traffic_job(5, 16'h0100);
    @(posedge cfg_clk);
    fork
      core_reset_pulse(core_reset_min);
      cfg_reset_pulse(cfg_reset_min);
    join
    rows_planned += out_rows_compared - base;
    wait_input_drained();
    check_quiet();
    clear_sticky();
    load_tiles(reset_k, reset_v);
    run_random_job(2, 16'h0100);
    check_quiet();
    note_check("both resets at their minimum length together in a job, then a normal job");

    // core reset from an odd core cycle in a tile load, cfg reset overlapping it
    base = in_beats_accepted;
    push_k(tk2);
    while (in_beats_accepted < base + 200)
      @(posedge core_clk);
    @(posedge cfg_clk);
    core_wait(1);
    fork
      core_reset_pulse(core_reset_min);
      begin
        core_wait(1);
        cfg_reset_pulse(cfg_reset_min);
      end
    join
    wait_input_drained();
    check_quiet();
    clear_sticky();
    load_tiles(reset_k, reset_v);
    run_random_job(2, 16'h0100);
    check_quiet();
    note_check("minimum core reset from an odd cycle in a tile load with an overlapping cfg reset, then a normal job");
    input_gap_pct = 0;
    out_ready_pct = 100;
  endtask

  // true once the input stream has taken no beat for quiet cycles while beats wait
  function automatic bit input_blocked(int quiet);
    return input_queue.size() > 0 && core_cycle - last_in_cycle > quiet;
  endfunction

  // output held until the score side has filled every slot and stopped taking rows,
  // then released for a few rows at a time, so that slots are reused at many row counts
  task automatic test_slots();
    int rows;
    int base;
    int holds;
    int release_rows;
    longint stop;
    watchdog_cycles = 150000;
    random_tile(tk1);
    random_tile(tv1);
    load_tiles(tk1, tv1);
    check_quiet();

    rows = 64 + int'(rnd(16));
    base = out_rows_compared;
    holds = 0;
    out_hold_until = core_cycle + 1000000;
    start_job(rows, 16'h0100 + int'(rnd(16'h0300)), int'(rnd(3)));
    push_random_rows(rows);
    rows_planned += rows;
    last_in_cycle = core_cycle;
    while (out_rows_compared < base + rows && !run_done) begin

      // hold until rows stop being taken, or every row is in
      stop = core_cycle + 40000;
      while (!input_blocked(1500) && input_queue.size() > 0 && core_cycle < stop)
        @(posedge core_clk);
      if (core_cycle >= stop)
        fail("input stream neither blocked nor drained under output back-pressure");
      if (input_queue.size() > 0) begin
        holds++;
        $display("slots: stream blocked after %0d rows taken, %0d rows out",
                 job_rows_done, out_rows_compared - base);
        if (job_rows_done - (out_rows_compared - base) < 32)
          fail($sformatf("stream blocked with only %0d rows between input and output",
                         job_rows_done - (out_rows_compared - base)));
      end

      // release for one to twelve rows with random ready
      release_rows = 1 + int'(rnd(12));
      out_ready_pct = 30 + int'(rnd(71));
      out_hold_until = 0;
      wait_rows_compared(((out_rows_compared + release_rows) < (base + rows)) ?
                         (out_rows_compared + release_rows) : (base + rows), 40000);
      if (out_rows_compared < base + rows && input_queue.size() > 0)
        out_hold_until = core_cycle + 1000000;
    end
    out_hold_until = 0;
    out_ready_pct = 100;
    wait_job_done();
    if (holds < 4)
      fail($sformatf("test construction: the stream blocked only %0d times", holds));
    check_quiet();
    note_check($sformatf("%0d-row job with the output held until every slot was full, %0d times, then released a few rows at a time: slots reused, bit-exact", rows, holds));
  endtask

  task automatic push_rows_planned(vec_t q);
    push_row(q);
    rows_planned += 1;
  endtask

  task automatic test_extreme();
    vec_t q;
    vec_t mixed;
    watchdog_cycles = 100000;

    // SCORE_SCALE 0xFFFF with K, V and Q at the rails
    stimulus::tile_extreme_k(rng, tk1);
    stimulus::tile_extreme_v(rng, tv1);
    load_tiles(tk1, tv1);
    start_job(8, 16'hFFFF);
    for (int d = 0; d < 64; d++)
      mixed[d] = (d < 32) ? 8'sd127 : -8'sd128;
    push_rows_planned(stimulus::vec_fill(127));
    push_rows_planned(stimulus::vec_fill(-128));
    push_rows_planned(stimulus::vec_fill(0));
    push_rows_planned(mixed);
    push_rows_planned(stimulus::vec_random(rng, -128, 127));
    push_rows_planned(stimulus::vec_random(rng, -3, 3));
    q = stimulus::vec_fill(0);
    q[5] = 8'sd127;
    push_rows_planned(q);
    q = stimulus::vec_fill(0);
    q[40] = -8'sd128;
    push_rows_planned(q);
    wait_job_done();
    check_quiet();
    note_check("SCORE_SCALE 0xFFFF, K, V and Q at -128 and 127: saturated scores, equal scores in key groups, zero row");

    // SCORE_SCALE 0: every score 0, every probability 255
    start_job(3, 16'h0000);
    push_rows_planned(stimulus::vec_random(rng, -128, 127));
    push_rows_planned(stimulus::vec_fill(127));
    push_rows_planned(stimulus::vec_fill(-128));
    wait_job_done();
    check_quiet();
    note_check("SCORE_SCALE 0: all scores 0, all probabilities 255");

    // every key equal
    stimulus::tile_equal_keys(rng, tk2);
    random_tile(tv2);
    load_tiles(tk2, tv2);
    start_job(3, 16'h0100);
    push_rows_planned(stimulus::vec_random(rng, -128, 127));
    push_rows_planned(stimulus::vec_fill(127));
    push_rows_planned(stimulus::vec_fill(-128));
    wait_job_done();
    check_quiet();
    note_check("equal scores across a row");

    // one dominant key
    q = stimulus::vec_random(rng, -128, 127);
    stimulus::tile_dominant(rng, tk3, q, 37);
    push_k(tk3);
    wait_input_drained();
    start_job(3, 16'h0400);
    push_rows_planned(q);
    wait_rows_compared(out_rows_compared + 1);
    for (int d = 0; d < 64; d++)
      if (last_row_result.o[d] != tiles[tv2][37][d])
        fail("test construction: the dominant row does not return its key's value row");
    for (int d = 0; d < 64; d++)
      q[d] = byte'(-int'(q[d]) / 2);
    push_rows_planned(q);
    push_rows_planned(stimulus::vec_random(rng, -128, 127));
    wait_job_done();
    check_quiet();
    note_check("one dominant score: the output is that key's value row");

    // V at each rail
    random_tile(tk4);
    stimulus::tile_fill(tv3, 127);
    stimulus::tile_fill(tv4, -128);
    push_k(tk4);
    push_v(tv3);
    wait_input_drained();
    start_job(2, 16'hFFFF);
    push_rows_planned(stimulus::vec_random(rng, -128, 127));
    push_rows_planned(stimulus::vec_fill(127));
    wait_job_done();
    push_v(tv4);
    wait_input_drained();
    start_job(2, 16'h0001);
    push_rows_planned(stimulus::vec_random(rng, -128, 127));
    push_rows_planned(stimulus::vec_fill(-128));
    wait_job_done();
    check_quiet();
    note_check("V all 127 and all -128: outputs at the rails, SCORE_SCALE 1");
  endtask

  task automatic test_recovery();
    int base;
    longint stop;
    watchdog_cycles = 80000;
    random_tile(tk1);
    random_tile(tv1);
    random_tile(tk2);
    random_tile(tv2);
    load_tiles(tk1, tv1);

    // core reset in a job, while the stream still offers the job's rows
    input_gap_pct = 10;
    base = out_rows_compared;
    start_job(8, 16'h0100);
    push_random_rows(8);
    wait_rows_compared(base + 3);
    out_hold_until = core_cycle + 1000000;
    core_wait(300);
    core_reset_pulse(8);
    out_hold_until = 0;
    rows_planned += out_rows_compared - base;
    $display("core reset with %0d beats still offered", input_queue.size());
    wait_input_drained();
    check_quiet();
    if (!m_error[err_query_dropped])
      fail("test construction: no query beat drained after the core reset");
    note_check("core reset in a job: the remaining query rows drain as dropped beats with QUERY_DROPPED");
    clear_sticky();

    // new tiles with the rows right behind them: the rows wait for START
    push_k(tk2);
    push_v(tv2);
    push_random_rows(3);
    stop = core_cycle + 5000;
    while (!(k_valid && v_valid && held_full) && core_cycle < stop)
      @(posedge core_clk);
    core_wait(200);
    start_job(3, 16'h0100);
    rows_planned += 3;
    wait_job_done();
    check_quiet();
    note_check("new K and V after the recovery, rows queued behind V waited for START, the job is bit-exact");

    // a tile beat ahead of the job's last query row blocks the stream until a core reset
    base = out_rows_compared;
    start_job(3, 16'h0100);
    push_random_rows(2);
    push_k(tk1);
    push_random_rows(1);
    wait_rows_compared(base + 2);
    core_wait(3000);
    if (out_rows_compared != base + 2 || !job_running || !(held_full && held_beat.user == kind_k))
      fail("test construction: the stream is not blocked by the K beat");
    reg_check(reg_status);
    core_reset_pulse(8);
    rows_planned += 2;
    wait_input_drained();
    check_quiet();
    note_check("K tile ahead of the last query row blocks the job, a core reset drains the rest with BAD_TLAST and QUERY_DROPPED");
    clear_sticky();
    load_tiles(tk1, tv1);

    // K tile cut by a core reset, then resynchronised at its TLAST
    base = in_beats_accepted;
    push_k(tk1);
    push_v(tv1);
    push_k(tk1);
    while (in_beats_accepted < base + 200)
      @(posedge core_clk);
    core_reset_pulse(6);
    wait_input_drained();
    check_quiet();
    if (!m_error[err_bad_tlast])
      fail("test construction: the cut tile gave no BAD_TLAST");
    note_check("K tile cut by a core reset: its rest dropped at its TLAST with BAD_TLAST, the next V and K loaded");
    clear_sticky();
    run_random_job(2, 16'h0100);
    check_quiet();

    // V tile cut the same way
    base = in_beats_accepted;
    push_v(tv2);
    push_v(tv2);
    while (in_beats_accepted < base + 450)
      @(posedge core_clk);
    core_reset_pulse(6);
    push_k(tk2);
    wait_input_drained();
    check_quiet();
    clear_sticky();
    run_random_job(2, 16'h0100);
    check_quiet();
    note_check("V tile cut by a core reset resynchronised, then a job on the reloaded pair");
    input_gap_pct = 0;
  endtask

  // vector set from the project's model
  logic [31:0] vector_jobs [0:16];
  logic [127:0] vector_k [0:4095];
  logic [127:0] vector_v [0:4095];
  logic [127:0] vector_q [0:1023];
  logic [63:0] vector_out [0:2047];
  logic [15:0] vector_max [0:255];
  logic [15:0] vector_sum [0:255];
  logic [19:0] vector_recip [0:255];

  task automatic test_vectors();
    int jobs;
    int rows_total;
    int row;
    int scale;
    int rows;
    logic [127:0] words [512];
    vec_t q;
    row_result_t res;
    int mismatches;
    watchdog_cycles = 300000;
    foreach (vector_jobs[i])
      vector_jobs[i] = '0;
    $readmemh("tests/cases/vectors/jobs.hex", vector_jobs);
    $readmemh("tests/cases/vectors/k_tile.hex", vector_k);
    $readmemh("tests/cases/vectors/v_tile.hex", vector_v);
    $readmemh("tests/cases/vectors/query.hex", vector_q);
    $readmemh("tests/cases/vectors/expected.hex", vector_out);
    $readmemh("tests/cases/vectors/row_max.hex", vector_max);
    $readmemh("tests/cases/vectors/row_sum.hex", vector_sum);
    $readmemh("tests/cases/vectors/row_recip.hex", vector_recip);
    if ($isunknown(vector_jobs[0]) || vector_jobs[0] < 1 || vector_jobs[0] > 8 || $isunknown(vector_jobs[2 * vector_jobs[0]])) begin
      fail("tests/cases/vectors/jobs.hex missing or with a bad job count");
      return;
    end
    jobs = int'(vector_jobs[0]);
    rows_total = 0;
    for (int j = 0; j < jobs; j++) begin
      if ($isunknown(vector_jobs[2 + 2 * j]) || vector_jobs[2 + 2 * j] < 1) begin
        fail($sformatf("job %0d of the vector set has no row count", j));
        return;
      end
      rows_total += int'(vector_jobs[2 + 2 * j]);
    end
    if (rows_total > 256) begin
      fail($sformatf("vector set holds %0d rows, more than 256", rows_total));
      return;
    end
    $display("vector set: %0d jobs, %0d rows", jobs, rows_total);

    // the bench's model against the project's model
    row = 0;
    mismatches = 0;
    for (int j = 0; j < jobs; j++) begin
      scale = int'(vector_jobs[1 + 2 * j][15:0]);
      rows = int'(vector_jobs[2 + 2 * j]);
      for (int b = 0; b < 512; b++)
        words[b] = vector_k[512 * j + b];
      k_from_words(words, tk1);
      for (int b = 0; b < 512; b++)
        words[b] = vector_v[512 * j + b];
      v_from_words(words, tv1);
      for (int r = 0; r < rows; r++) begin
        for (int b = 0; b < 4; b++)
          for (int i = 0; i < 16; i++)
            q[16 * b + i] = byte'(vector_q[4 * row + b][8 * i +: 8]);
        res = attn_row(tk1, tv1, q, scale);
        model_rows_against_file++;
        if (16'(res.row_max) !== vector_max[row] || 16'(res.row_sum) !== vector_sum[row] ||
            20'(res.recip) !== vector_recip[row])
          mismatches++;
        for (int b = 0; b < 8; b++)
          if (o_word(res.o, b) !== vector_out[8 * row + b])
            mismatches++;
        if (mismatches > 0 && mismatches < 4)
          fail($sformatf("vector row %0d: the bench model gives max %0d sum %0d recip %0d, the file %h %h %h",
                         row, res.row_max, res.row_sum, res.recip, vector_max[row], vector_sum[row], vector_recip[row]));
        row++;
      end
    end
    if (mismatches > 0)
      fail($sformatf("%0d mismatches between the bench model and the vector files", mismatches));
    note_check($sformatf("bench model equals the vector files in every output beat, row max, sum and reciprocal (%0d rows)", rows_total));

    // the design against the project's model
    row = 0;
    for (int j = 0; j < jobs; j++) begin
      scale = int'(vector_jobs[1 + 2 * j][15:0]);
      rows = int'(vector_jobs[2 + 2 * j]);
      for (int b = 0; b < 512; b++)
        push_beat(vector_k[512 * j + b], kind_k, b == 511);
      for (int b = 0; b < 512; b++)
        push_beat(vector_v[512 * j + b], kind_v, b == 511);
      wait_input_drained();
      check_quiet();
      start_job(rows, scale);
      for (int r = 0; r < rows; r++) begin
        for (int b = 0; b < 4; b++)
          push_beat(vector_q[4 * row + b], kind_query, b == 3);
        for (int b = 0; b < 8; b++)
          file_beats.push_back(vector_out[8 * row + b]);
        row++;
      end
      rows_planned += rows;
      wait_job_done();
      check_quiet();
    end
    if (file_beats_compared != 8 * rows_total)
      fail($sformatf("%0d beats compared against the vector files, %0d expected", file_beats_compared, 8 * rows_total));
    note_check($sformatf("design equals the vector files in every output beat (%0d jobs)", jobs));
  endtask

  task automatic test_registers();
    longint release_cycle;
    logic [31:0] data;
    logic [11:0] unmapped [12] = '{12'h02C, 12'h030, 12'h03C, 12'h040, 12'h100, 12'h110, 12'h208,
                                   12'h408, 12'h414, 12'h810, 12'hC20, 12'hFFC};
    logic [11:0] read_only [5] = '{reg_id, reg_capability, reg_status, reg_cycles, reg_tile_count};
    int orders [3] = '{0, 1, 2};
    int gaps [3] = '{0, 1, 3};
    int value;
    watchdog_cycles = 60000;

    // reset values
    check_quiet();
    note_check("every register at its reset value");

    // unmapped offsets read 0 and ignore writes
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_check(unmapped[i]);
    end
    check_quiet();
    note_check("12 unmapped offsets read 0 and ignore writes, including offsets that alias mapped ones in their low bits");

    // read-only registers and CTRL ignore writes
    foreach (read_only[i])
      reg_write(read_only[i], 32'h5A5A_A5A5);
    reg_write(reg_ctrl, 32'hFFFF_FFFE);
    check_quiet();
    note_check("writes to ID, CAPABILITY, STATUS, CYCLES and TILE_COUNT ignored, CTRL reads 0");

    // every write order
    value = 1;
    foreach (orders[o])
      foreach (gaps[g]) begin
        reg_write(reg_row_count, 32'(value * 32'h0101), 4'hF, orders[o], gaps[g]);
        reg_check(reg_row_count);
        reg_write(reg_score_scale, 32'(value * 32'h0203), 4'hF, orders[o], gaps[g]);
        reg_check(reg_score_scale);
        value++;
      end
    note_check("writes with address and data together, address first and data first, 0 to 3 cycles apart");

    // byte strobes
    reg_write(reg_row_count, 32'h0000_1234);
    reg_write(reg_row_count, 32'hFFFF_ABCD, 4'b0001);
    reg_check(reg_row_count);
    reg_write(reg_row_count, 32'hFFFF_5678, 4'b0010);
    reg_check(reg_row_count);
    reg_write(reg_row_count, 32'hFFFF_FFFF, 4'b1100);
    reg_check(reg_row_count);
    reg_write(reg_row_count, 32'hFFFF_FFFF, 4'b0000);
    reg_check(reg_row_count);
    reg_write(reg_score_scale, 32'hFFFF_FFFF);
    reg_check(reg_score_scale);
    reg_write(reg_irq_enable, 32'hFFFF_FFFF);
    reg_check(reg_irq_enable);
    reg_write(reg_irq_enable, 32'h0000_0000, 4'b1110);
    reg_check(reg_irq_enable);
    reg_write(reg_irq_enable, 32'h0000_0000);
    check_quiet();
    note_check("byte strobes on ROW_COUNT, SCORE_SCALE and IRQ_ENABLE, unused bits read 0");

    // a read and a write together
    reg_write(reg_row_count, 32'h1111);
    fork
      reg_write(reg_row_count, 32'h2222);
      reg_read(reg_row_count, data);
    join
    $display("read beside a write of the same register returned %h", data);
    fork
      reg_write(reg_score_scale, 32'h0333, 4'hF, 1, 0);
      reg_check(reg_score_scale);
    join
    fork
      reg_write(reg_score_scale, 32'h0444, 4'hF, 2, 0);
      reg_check(reg_score_scale);
      begin
        cfg_wait(1);
        reg_check(reg_row_count);
      end
    join
    check_quiet();
    note_check($sformatf("read and write issued together (%0d reads taken in the cycle of a write), each read as the state before it", reads_beside_write));

    // responses held off by the master
    axil_backpressure = 1'b1;
    for (int i = 0; i < 12; i++) begin
      reg_write(reg_row_count, next_random(rng), 4'(rnd(16)), int'(rnd(3)), int'(rnd(3)));
      reg_check(reg_row_count);
      reg_check(reg_capability);
    end
    axil_backpressure = 1'b0;
    note_check("bready and rready held low at random: response, data and valid stable until taken");

    // sticky errors, write one to clear
    reg_write(reg_row_count, 32'd0);
    reg_write(reg_ctrl, 32'h1);
    expect_errors(e_no_tile | e_zero, "START refused with two causes");
    reg_write(reg_error, 32'(e_zero));
    reg_check(reg_error);
    reg_write(reg_error, 32'h0);
    reg_check(reg_error);
    reg_write(reg_error, 32'hFFFF_FFFF);
    check_quiet();
    note_check("ERROR bits clear one at a time by writing one, writing zero changes nothing");

    // done status, its enable and irq
    random_tile(tk1);
    random_tile(tv1);
    load_tiles(tk1, tv1);
    run_random_job(1, 16'h0100);
    check_quiet();
    reg_write(reg_irq_enable, 32'h1);
    check_quiet();
    reg_write(reg_irq_status, 32'h0);
    check_quiet();
    reg_write(reg_irq_status, 32'h1);
    check_quiet();
    note_check("DONE with irq masked, then enabled, then cleared by writing one; CYCLES of the job");

    // accesses in the first cycle after a cfg reset
    reg_write(reg_score_scale, 32'h0777);
    @(posedge cfg_clk);
    cfg_reset_pulse(cfg_reset_min);
    release_cycle = core_cycle;
    fork
      reg_write(reg_row_count, 32'd7);
      reg_check(reg_score_scale);
    join
    if (last_write_cycle > release_cycle + 8)
      fail($sformatf("first write after the cfg reset took effect at cycle %0d, the reset ended at %0d", last_write_cycle, release_cycle + 4));
    check_quiet();
    note_check("register write and read issued in the first cycle after a cfg reset");
  endtask

  // run selection
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = rng ^ (seed * 32'h9E37_79B9);
    rng_in = rng_in ^ (seed * 32'h85EB_CA6B);
    rng_out = rng_out ^ (seed * 32'hC2B2_AE35);
    rng_axil = rng_axil ^ (seed * 32'h27D4_EB2F);
    rng_probe = rng_probe ^ (seed * 32'h1656_67B1);

    // both resets at their minimum length from an unknown start
    while (core_cycle < cfg_reset_until)
      @(posedge core_clk);
    cfg_wait(4);
    known_outputs = 1'b1;
    note_check("no X on tready, tvalid, AXI4-Lite ready and valid, or irq after reset");

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "errors": test_errors();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "extreme": test_extreme();
      "recovery": test_recovery();
      "vectors": test_vectors();
      "registers": test_registers();
      "slots": test_slots();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    core_wait(100);
    if (expected_beats.size() != 0)
      fail($sformatf("%0d expected output beats never came", expected_beats.size()));
    note_check("every output beat and register read checked against the model, AXI stability, tready independent of same-cycle inputs");
    summary_and_finish();
  end

endmodule
