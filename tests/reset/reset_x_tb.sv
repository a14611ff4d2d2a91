`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_NS = 0.943;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 600;

  // Both resets are held for their minimum length, the core reset starting
  // from one cfg cycle ahead of the cfg reset to six core cycles behind it.
  // Offsets count core cycles, and a cfg offset is even. Each alignment runs
  // once with every ready input low and once with every one high.
  localparam int ALIGNMENTS = 8;
  localparam int CORE_OFFSET [ALIGNMENTS] = '{0, 0, 1, 2, 3, 4, 5, 6};
  localparam int CFG_OFFSET [ALIGNMENTS] = '{2, 0, 0, 0, 0, 0, 0, 0};
  localparam int COPIES = 2 * ALIGNMENTS;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  int   core_edges = 0;

  // cfg_clk is core_clk divided by two, so cfg edge m falls on core edge 2m - 1
  always begin
    #(CORE_NS / 2);
    core_clk = ~core_clk;
    if (core_clk) begin
      cfg_clk = ~cfg_clk;
      core_edges++;
    end
  end

  string setting [COPIES];
  int    last_release [COPIES];
  int    unknown [COPIES];
  int    unknown_outputs [COPIES][string];

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    localparam int CORE_FIRST = CORE_OFFSET[copy % ALIGNMENTS] + 1;
    localparam int CORE_RELEASE = CORE_FIRST + CORE_RESET_CYCLES;
    localparam int CFG_FIRST = CFG_OFFSET[copy % ALIGNMENTS] + 1;
    localparam int CFG_RELEASE = CFG_FIRST + 2 * CFG_RESET_CYCLES;
    localparam bit READY = copy >= ALIGNMENTS;

    logic         core_rst_n;
    logic         cfg_rst_n;
    logic         s_axis_tready;
    logic [63:0]  m_axis_tdata;
    logic         m_axis_tlast;
    logic         m_axis_tvalid;
    logic         s_axil_awready;
    logic         s_axil_wready;
    logic [1:0]   s_axil_bresp;
    logic         s_axil_bvalid;
    logic         s_axil_arready;
    logic [31:0]  s_axil_rdata;
    logic [1:0]   s_axil_rresp;
    logic         s_axil_rvalid;
    logic         irq;
    logic [7:0]   scan_out;

    // idle inputs: no valid, data and scan_in unknown
    attn_engine dut (
      .core_clk(core_clk),
      .cfg_clk(cfg_clk),
      .core_rst_n(core_rst_n),
      .cfg_rst_n(cfg_rst_n),
      .s_axis_tdata('x),
      .s_axis_tuser('x),
      .s_axis_tlast(1'bx),
      .s_axis_tvalid(1'b0),
      .s_axis_tready(s_axis_tready),
      .m_axis_tdata(m_axis_tdata),
      .m_axis_tlast(m_axis_tlast),
      .m_axis_tvalid(m_axis_tvalid),
      .m_axis_tready(READY),
      .s_axil_awaddr('x),
      .s_axil_awvalid(1'b0),
      .s_axil_awready(s_axil_awready),
      .s_axil_wdata('x),
      .s_axil_wstrb('x),
      .s_axil_wvalid(1'b0),
      .s_axil_wready(s_axil_wready),
      .s_axil_bresp(s_axil_bresp),
      .s_axil_bvalid(s_axil_bvalid),
      .s_axil_bready(READY),
      .s_axil_araddr('x),
      .s_axil_arvalid(1'b0),
      .s_axil_arready(s_axil_arready),
      .s_axil_rdata(s_axil_rdata),
      .s_axil_rresp(s_axil_rresp),
      .s_axil_rvalid(s_axil_rvalid),
      .s_axil_rready(READY),
      .irq(irq),
      .scan_en(1'b0),
      .scan_in('x),
      .scan_out(scan_out)
    );

    // Before each core edge both ports are set for it, the first time at
    // time 0. cfg_rst_n is set for the next cfg edge.
    function automatic void drive_resets();
      int next_core;
      int next_cfg;

      next_core = core_edges + 1;
      next_cfg = next_core % 2 == 1 ? next_core : next_core + 1;
      core_rst_n = !(next_core >= CORE_FIRST && next_core < CORE_RELEASE);
      cfg_rst_n = !(next_cfg >= CFG_FIRST && next_cfg < CFG_RELEASE);
    endfunction

    function automatic void check(string name, logic [7:0] value, int width, bit released);
      if (released && $isunknown(value)) begin
        if (unknown[copy] < 4) begin
          $display("copy %0d, core cycle %0d: %s is %s", copy, core_edges, name,
                   $sformatf("%b", value).substr(8 - width, 7));
        end
        unknown[copy]++;
        unknown_outputs[copy][name]++;
      end
    endfunction

    initial begin
      setting[copy] = $sformatf("core reset on core edges %0d to %0d, cfg reset on core edges %0d to %0d, readies %s",
                                CORE_FIRST, CORE_RELEASE - 1, CFG_FIRST, CFG_RELEASE - 2, READY ? "high" : "low");
      last_release[copy] = CORE_RELEASE > CFG_RELEASE ? CORE_RELEASE : CFG_RELEASE;
      drive_resets();
    end

    // Outputs are sampled in the middle of each core cycle, from the cycle in
    // which the reset port of their domain is raised.
    always @(negedge core_clk) begin
      bit core_out;
      bit cfg_out;

      core_out = core_edges >= CORE_RELEASE - 1;
      cfg_out = core_edges >= CFG_RELEASE - 2;
      check("s_axis_tready", 8'(s_axis_tready), 1, core_out);
      check("m_axis_tvalid", 8'(m_axis_tvalid), 1, core_out);
      check("m_axis_tlast", 8'(m_axis_tlast), 1, core_out);
      check("s_axil_awready", 8'(s_axil_awready), 1, cfg_out);
      check("s_axil_wready", 8'(s_axil_wready), 1, cfg_out);
      check("s_axil_bvalid", 8'(s_axil_bvalid), 1, cfg_out);
      check("s_axil_bresp", 8'(s_axil_bresp), 2, cfg_out);
      check("s_axil_arready", 8'(s_axil_arready), 1, cfg_out);
      check("s_axil_rvalid", 8'(s_axil_rvalid), 1, cfg_out);
      check("s_axil_rresp", 8'(s_axil_rresp), 2, cfg_out);
      check("irq", 8'(irq), 1, cfg_out);
      check("scan_out", scan_out, 8, core_out && cfg_out);
      drive_resets();
    end
  end

  initial begin
    int last;
    int failed;

    @(negedge core_clk);
    last = 0;
    foreach (last_release[copy]) begin
      if (last_release[copy] > last) begin
        last = last_release[copy];
      end
    end
    wait (core_edges == last + IDLE_CYCLES);
    @(negedge core_clk);

    failed = 0;
    for (int copy = 0; copy < COPIES; copy++) begin
      string names;

      names = "";
      foreach (unknown_outputs[copy][name]) begin
        names = {names, names == "" ? " (" : ", ", name};
      end
      if (names != "") begin
        names = {names, ")"};
      end
      $display("copy %0d: %s, unknown samples %0d%s", copy, setting[copy], unknown[copy], names);
      if (unknown[copy] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("reset from X: %0d of %0d copies have unknown control outputs", failed, COPIES);
    end else begin
      $display("reset from X: PASS, %0d copies, %0d core cycles after the last release", COPIES, IDLE_CYCLES);
    end
    $finish;
  end

endmodule
