module attn_engine
  import attn_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // the value array needs 64 / LANES whole passes, and a K word must hold whole key groups
  if (LANES != 8 && LANES != 16) begin : g_lanes_check
    $error("attn_engine: LANES must be 8 or 16, not %0d", LANES);
  end

  // resets
  logic rst;
  logic core_rst_early;
  logic cfg_rst;
  logic cfg_rst_early;

  attn_reset_dist u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rst(rst),
    .rst_early(core_rst_early)
  );

  attn_reset_dist u_cfg_reset (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .rst(cfg_rst),
    .rst_early(cfg_rst_early)
  );

  // stream, query buffer and tile signals
  logic         row_complete;
  logic         tile_loading;
  logic         qbuf_room_next;
  logic         qbuf_wr_en;
  logic [1:0]   qbuf_wr_beat;
  logic [127:0] qbuf_wr_data;
  logic         qbuf_row_valid;
  logic [5:0]   qbuf_rd_dim;
  logic [7:0]   qbuf_rd_data;
  logic         qbuf_row_done;
  logic         k0_wr_en;
  logic         k1_wr_en;
  logic [7:0]   k_wr_addr;
  logic [127:0] k_wr_data;
  logic         v0_wr_en;
  logic         v1_wr_en;
  logic [7:0]   v_wr_addr;
  logic [127:0] v_wr_data;
  logic         k_valid;
  logic         v_valid;
  logic [15:0]  k_tiles;
  logic [15:0]  v_tiles;
  logic         reserved_error;
  logic         tlast_error;
  logic         dropped_error;
  logic         k0_rd_en;
  logic         k1_rd_en;
  logic [7:0]   k_rd_addr;
  logic [127:0] k0_rd_data;
  logic [127:0] k1_rd_data;
  logic         v0_rd_en;
  logic         v1_rd_en;
  logic [7:0]   v_rd_addr;
  logic [127:0] v0_rd_data;
  logic [127:0] v1_rd_data;

  // job control and registers
  logic        start;
  logic [15:0] row_count;
  logic [15:0] reg_score_scale;
  logic        job_start;
  logic        job_active;
  logic        busy;
  logic        busy_next;
  logic        query_open_next;
  logic [15:0] score_scale;
  logic [31:0] cycles;
  logic        done_pulse;
  logic [ERR_COUNT-1:0] error_pulse;

  attn_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk(cfg_clk),
    .rst(cfg_rst),
    .rst_early(cfg_rst_early),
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
    .core_rst(core_rst_early),
    .busy(busy),
    .k_valid(k_valid),
    .v_valid(v_valid),
    .cycles(cycles),
    .k_tiles(k_tiles),
    .v_tiles(v_tiles),
    .done_pulse(done_pulse),
    .error_pulse(error_pulse),
    .start(start),
    .row_count(row_count),
    .score_scale(reg_score_scale)
  );

  attn_job_ctrl u_job_ctrl (
    .clk(core_clk),
    .rst(rst),
    .cfg_rst(cfg_rst_early),
    .start(start),
    .row_count(row_count),
    .scale(reg_score_scale),
    .k_valid(k_valid),
    .v_valid(v_valid),
    .tile_loading(tile_loading),
    .row_complete(row_complete),
    .reserved_error(reserved_error),
    .tlast_error(tlast_error),
    .dropped_error(dropped_error),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .job_start(job_start),
    .job_active(job_active),
    .busy(busy),
    .busy_next(busy_next),
    .query_open_next(query_open_next),
    .score_scale(score_scale),
    .cycles(cycles),
    .done_pulse(done_pulse),
    .error_pulse(error_pulse)
  );

  // input stream and query buffer
  attn_stream_in u_stream_in (
    .clk(core_clk),
    .rst(rst),
    .rst_early(core_rst_early),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .busy(busy),
    .busy_next(busy_next),
    .query_open_next(query_open_next),
    .row_complete(row_complete),
    .tile_loading(tile_loading),
    .qbuf_room_next(qbuf_room_next),
    .qbuf_wr_en(qbuf_wr_en),
    .qbuf_wr_beat(qbuf_wr_beat),
    .qbuf_wr_data(qbuf_wr_data),
    .k0_wr_en(k0_wr_en),
    .k1_wr_en(k1_wr_en),
    .k_wr_addr(k_wr_addr),
    .k_wr_data(k_wr_data),
    .v0_wr_en(v0_wr_en),
    .v1_wr_en(v1_wr_en),
    .v_wr_addr(v_wr_addr),
    .v_wr_data(v_wr_data),
    .k_valid(k_valid),
    .v_valid(v_valid),
    .k_tiles(k_tiles),
    .v_tiles(v_tiles),
    .reserved_error(reserved_error),
    .tlast_error(tlast_error),
    .dropped_error(dropped_error)
  );

  attn_query_buffer u_query_buffer (
    .clk(core_clk),
    .rst(rst),
    .wr_en(qbuf_wr_en),
    .wr_beat(qbuf_wr_beat),
    .wr_data(qbuf_wr_data),
    .wr_commit(row_complete),
    .room_next(qbuf_room_next),
    .row_valid(qbuf_row_valid),
    .rd_dim(qbuf_rd_dim),
    .rd_data(qbuf_rd_data),
    .row_done(qbuf_row_done)
  );

  // tile memories
  attn_tile_ram k_ram0 (
    .clk(core_clk),
    .wr_en(k0_wr_en),
    .wr_addr(k_wr_addr),
    .wr_data(k_wr_data),
    .rd_en(k0_rd_en),
    .rd_addr(k_rd_addr),
    .rd_data(k0_rd_data)
  );

  attn_tile_ram k_ram1 (
    .clk(core_clk),
    .wr_en(k1_wr_en),
    .wr_addr(k_wr_addr),
    .wr_data(k_wr_data),
    .rd_en(k1_rd_en),
    .rd_addr(k_rd_addr),
    .rd_data(k1_rd_data)
  );

  attn_tile_ram v_ram0 (
    .clk(core_clk),
    .wr_en(v0_wr_en),
    .wr_addr(v_wr_addr),
    .wr_data(v_wr_data),
    .rd_en(v0_rd_en),
    .rd_addr(v_rd_addr),
    .rd_data(v0_rd_data)
  );

  attn_tile_ram v_ram1 (
    .clk(core_clk),
    .wr_en(v1_wr_en),
    .wr_addr(v_wr_addr),
    .wr_data(v_wr_data),
    .rd_en(v1_rd_en),
    .rd_addr(v_rd_addr),
    .rd_data(v1_rd_data)
  );

  // clock gates, held open by reset and by the start of a job
  logic score_clk_en;
  logic softmax_clk_en;
  logic value_clk_en;
  logic score_gate_en;
  logic softmax_gate_en;
  logic value_gate_en;
  logic score_clk;
  logic softmax_clk;
  logic value_clk;

  assign score_gate_en = score_clk_en | job_start | rst;
  assign softmax_gate_en = softmax_clk_en | job_start | rst;
  assign value_gate_en = value_clk_en | job_start | rst;

  attn_clock_gate u_score_gate (
    .clk(core_clk),
    .en(score_gate_en),
    .test_en(scan_en),
    .gclk(score_clk)
  );

  attn_clock_gate u_softmax_gate (
    .clk(core_clk),
    .en(softmax_gate_en),
    .test_en(scan_en),
    .gclk(softmax_clk)
  );

  attn_clock_gate u_value_gate (
    .clk(core_clk),
    .en(value_gate_en),
    .test_en(scan_en),
    .gclk(value_clk)
  );

  // the chains are stitched in the layout
  assign scan_out = 8'd0;

  // score group
  logic score_slot_free;
  logic score_row_start;
  logic score_cap_valid;
  logic [LANES*22-1:0] score_cap_scores;
  logic score_cap_release;
  logic score_busy;
  logic writer_busy;
  logic writer_max_pending;

  // bank requests
  logic wr_req;
  logic [1:0] wr_bank;
  logic [7:0] wr_addr;
  logic [63:0] wr_wdata;
  logic wr_gnt;
  logic sr_req;
  logic [1:0] sr_bank;
  logic [7:0] sr_addr;
  logic sr_gnt;
  logic sr_rvalid;
  logic [63:0] sr_rdata;
  logic sw_req;
  logic [1:0] sw_bank;
  logic [7:0] sw_addr;
  logic [63:0] sw_wdata;
  logic vr_req;
  logic [1:0] vr_bank;
  logic [7:0] vr_addr;
  logic vr_gnt;
  logic vr_rvalid;
  logic [31:0] vr_rdata;
  logic [3:0] bank_ce;
  logic [3:0] bank_we;
  logic [3:0][7:0] bank_addr;
  logic [3:0][63:0] bank_wdata;
  logic [3:0][63:0] bank_rdata;

  // slot table
  logic max_wr_en;
  logic [4:0] max_wr_slot;
  logic [15:0] max_wr_data;
  logic sum_wr_en;
  logic [4:0] sum_wr_slot;
  logic [14:0] sum_wr_data;
  logic [4:0] max_rd_slot;
  logic [15:0] max_rd_data;
  logic [4:0] sum_rd_slot;
  logic [14:0] sum_rd_data;

  // softmax group
  logic softmax_row_ready;
  logic softmax_busy;
  logic recip_busy;
  logic [16:0] recip;

  // value group
  logic value_row_ready;
  logic value_row_start;
  logic value_row_done;
  logic value_cap_valid;
  logic [LANES*24-1:0] value_cap_acc;
  logic [16:0] value_cap_recip;
  logic value_cap_release;
  logic value_busy;
  logic out_push;
  logic [63:0] out_push_data;
  logic out_push_last;
  logic out_fifo_full;
  logic output_busy;
  logic fifo_busy;

  attn_score_array #(.LANES(LANES)) u_score_array (
    .clk(score_clk),
    .rst(rst),
    .job_active(job_active),
    .qbuf_row_valid(qbuf_row_valid),
    .qbuf_rd_dim(qbuf_rd_dim),
    .qbuf_rd_data(qbuf_rd_data),
    .qbuf_row_done(qbuf_row_done),
    .k0_rd_en(k0_rd_en),
    .k1_rd_en(k1_rd_en),
    .k_rd_addr(k_rd_addr),
    .k0_rd_data(k0_rd_data),
    .k1_rd_data(k1_rd_data),
    .slot_free(score_slot_free),
    .row_start(score_row_start),
    .cap_valid(score_cap_valid),
    .cap_scores(score_cap_scores),
    .cap_release(score_cap_release),
    .busy(score_busy)
  );

  attn_score_writer #(.LANES(LANES)) u_score_writer (
    .clk(score_clk),
    .rst(rst),
    .job_start(job_start),
    .score_scale(score_scale),
    .cap_valid(score_cap_valid),
    .cap_scores(score_cap_scores),
    .cap_release(score_cap_release),
    .wr_req(wr_req),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_wdata(wr_wdata),
    .wr_gnt(wr_gnt),
    .max_wr_en(max_wr_en),
    .max_wr_slot(max_wr_slot),
    .max_wr_data(max_wr_data),
    .busy(writer_busy),
    .max_pending(writer_max_pending)
  );

  attn_bank_arbiter u_bank_arbiter (
    .clk(core_clk),
    .rst(rst),
    .wr_req(wr_req),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_wdata(wr_wdata),
    .wr_gnt(wr_gnt),
    .sr_req(sr_req),
    .sr_bank(sr_bank),
    .sr_addr(sr_addr),
    .sr_gnt(sr_gnt),
    .sr_rvalid(sr_rvalid),
    .sr_rdata(sr_rdata),
    .sw_req(sw_req),
    .sw_bank(sw_bank),
    .sw_addr(sw_addr),
    .sw_wdata(sw_wdata),
    .vr_req(vr_req),
    .vr_bank(vr_bank),
    .vr_addr(vr_addr),
    .vr_gnt(vr_gnt),
    .vr_rvalid(vr_rvalid),
    .vr_rdata(vr_rdata),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .bank_rdata(bank_rdata)
  );

  attn_score_bank s_bank0 (
    .clk(core_clk),
    .ce(bank_ce[0]),
    .we(bank_we[0]),
    .addr(bank_addr[0]),
    .wdata(bank_wdata[0]),
    .rdata(bank_rdata[0])
  );

  attn_score_bank s_bank1 (
    .clk(core_clk),
    .ce(bank_ce[1]),
    .we(bank_we[1]),
    .addr(bank_addr[1]),
    .wdata(bank_wdata[1]),
    .rdata(bank_rdata[1])
  );

  attn_score_bank s_bank2 (
    .clk(core_clk),
    .ce(bank_ce[2]),
    .we(bank_we[2]),
    .addr(bank_addr[2]),
    .wdata(bank_wdata[2]),
    .rdata(bank_rdata[2])
  );

  attn_score_bank s_bank3 (
    .clk(core_clk),
    .ce(bank_ce[3]),
    .we(bank_we[3]),
    .addr(bank_addr[3]),
    .wdata(bank_wdata[3]),
    .rdata(bank_rdata[3])
  );

  attn_slot_table u_slot_table (
    .clk(softmax_clk),
    .max_wr_en(max_wr_en),
    .max_wr_slot(max_wr_slot),
    .max_wr_data(max_wr_data),
    .sum_wr_en(sum_wr_en),
    .sum_wr_slot(sum_wr_slot),
    .sum_wr_data(sum_wr_data),
    .max_rd_slot(max_rd_slot),
    .max_rd_data(max_rd_data),
    .sum_rd_slot(sum_rd_slot),
    .sum_rd_data(sum_rd_data)
  );

  attn_softmax u_softmax (
    .clk(softmax_clk),
    .rst(rst),
    .job_start(job_start),
    .row_ready(softmax_row_ready),
    .max_rd_slot(max_rd_slot),
    .max_rd_data(max_rd_data),
    .sr_req(sr_req),
    .sr_bank(sr_bank),
    .sr_addr(sr_addr),
    .sr_gnt(sr_gnt),
    .sr_rvalid(sr_rvalid),
    .sr_rdata(sr_rdata),
    .sw_req(sw_req),
    .sw_bank(sw_bank),
    .sw_addr(sw_addr),
    .sw_wdata(sw_wdata),
    .sum_wr_en(sum_wr_en),
    .sum_wr_slot(sum_wr_slot),
    .sum_wr_data(sum_wr_data),
    .busy(softmax_busy)
  );

  attn_reciprocal u_reciprocal (
    .clk(softmax_clk),
    .rst(rst),
    .start(value_row_start),
    .sum(sum_rd_data),
    .recip(recip),
    .busy(recip_busy)
  );

  attn_value_array #(.LANES(LANES)) u_value_array (
    .clk(value_clk),
    .rst(rst),
    .job_start(job_start),
    .row_ready(value_row_ready),
    .row_start(value_row_start),
    .row_done(value_row_done),
    .slot(sum_rd_slot),
    .vr_req(vr_req),
    .vr_bank(vr_bank),
    .vr_addr(vr_addr),
    .vr_gnt(vr_gnt),
    .vr_rvalid(vr_rvalid),
    .vr_rdata(vr_rdata),
    .v0_rd_en(v0_rd_en),
    .v1_rd_en(v1_rd_en),
    .v_rd_addr(v_rd_addr),
    .v0_rd_data(v0_rd_data),
    .v1_rd_data(v1_rd_data),
    .recip(recip),
    .cap_valid(value_cap_valid),
    .cap_acc(value_cap_acc),
    .cap_recip(value_cap_recip),
    .cap_release(value_cap_release),
    .busy(value_busy)
  );

  attn_output_stage #(.LANES(LANES)) u_output_stage (
    .clk(value_clk),
    .rst(rst),
    .cap_valid(value_cap_valid),
    .cap_acc(value_cap_acc),
    .cap_recip(value_cap_recip),
    .cap_release(value_cap_release),
    .push(out_push),
    .push_data(out_push_data),
    .push_last(out_push_last),
    .fifo_full(out_fifo_full),
    .busy(output_busy)
  );

  attn_out_fifo u_out_fifo (
    .clk(value_clk),
    .rst(rst),
    .rst_early(core_rst_early),
    .push(out_push),
    .push_data(out_push_data),
    .push_last(out_push_last),
    .full(out_fifo_full),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .busy(fifo_busy)
  );

  attn_row_sequencer u_row_sequencer (
    .clk(core_clk),
    .rst(rst),
    .job_start(job_start),
    .score_row_start(score_row_start),
    .score_slot_free(score_slot_free),
    .writer_row_done(max_wr_en),
    .softmax_row_ready(softmax_row_ready),
    .softmax_row_done(sum_wr_en),
    .value_row_ready(value_row_ready),
    .value_row_start(value_row_start),
    .value_row_done(value_row_done),
    .score_busy(score_busy),
    .writer_busy(writer_busy),
    .writer_max_pending(writer_max_pending),
    .softmax_busy(softmax_busy),
    .recip_busy(recip_busy),
    .value_busy(value_busy),
    .output_busy(output_busy),
    .fifo_busy(fifo_busy),
    .score_clk_en(score_clk_en),
    .softmax_clk_en(softmax_clk_en),
    .value_clk_en(value_clk_en)
  );

endmodule
