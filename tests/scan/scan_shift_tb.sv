`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 10.0;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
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

  attn_engine dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .s_axis_tdata('0),
    .s_axis_tuser('0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .s_axil_awaddr('0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata('0),
    .s_axil_wstrb('0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b0),
    .s_axil_araddr('0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b0),
    .irq(irq),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift mode: both clocks at the same period and in phase
  always begin
    #(PERIOD_NS / 2);
    core_clk = ~core_clk;
    cfg_clk = ~cfg_clk;
  end

  int longest;
  int pattern_length;
  int cycles;
  bit pattern [CHAINS][];
  int checked [CHAINS];
  int errors [CHAINS];
  int seed = 1;

  function automatic bit stimulus(int chain, int cycle);
    if (cycle < pattern_length) begin
      return pattern[chain][cycle];
    end
    if (cycle < 2 * pattern_length) begin
      return ~pattern[chain][cycle - pattern_length];
    end
    return 1'b0;
  endfunction

  initial begin
    int failed;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end

    // a pattern as long as the longest chain, then its complement, then the flush
    pattern_length = longest;
    cycles = 2 * pattern_length + longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[pattern_length];
      for (int bit_index = 0; bit_index < pattern_length; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1, 0);
      end
    end

    // The input bit of a cycle is set, and the output sampled, on the falling
    // edge. A chain of L flops returns the input of cycle n in cycle n + L.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic observed;
        logic expected;

        scan_in[chain] = stimulus(chain, cycle);
        source = cycle - CHAIN_LENGTH[chain];
        if (source >= 0 && source < 2 * pattern_length) begin
          observed = scan_out[CHAIN_OUTPUT[chain]];
          expected = stimulus(chain, source) ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (observed !== expected) begin
            if (errors[chain] < 4) begin
              $display("scan_in[%0d] to scan_out[%0d]: cycle %0d gave %b, expected %b", chain,
                       CHAIN_OUTPUT[chain], cycle, observed, expected);
            end
            errors[chain]++;
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_in[%0d] to scan_out[%0d]: %0d flops, %s, %0d bits checked, %0d wrong", chain,
               CHAIN_OUTPUT[chain], CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "not inverting", checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != 2 * pattern_length) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("scan shift: PASS, %0d chains, %0d shift cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
