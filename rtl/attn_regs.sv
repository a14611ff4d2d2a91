module attn_regs
  import attn_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_early,

  input  logic [11:0]          s_axil_awaddr,
  input  logic                 s_axil_awvalid,
  output logic                 s_axil_awready,
  input  logic [31:0]          s_axil_wdata,
  input  logic [3:0]           s_axil_wstrb,
  input  logic                 s_axil_wvalid,
  output logic                 s_axil_wready,
  output logic [1:0]           s_axil_bresp,
  output logic                 s_axil_bvalid,
  input  logic                 s_axil_bready,
  input  logic [11:0]          s_axil_araddr,
  input  logic                 s_axil_arvalid,
  output logic                 s_axil_arready,
  output logic [31:0]          s_axil_rdata,
  output logic [1:0]           s_axil_rresp,
  output logic                 s_axil_rvalid,
  input  logic                 s_axil_rready,
  output logic                 irq,

  input  logic                 core_rst,
  input  logic                 busy,
  input  logic                 k_valid,
  input  logic                 v_valid,
  input  logic [31:0]          cycles,
  input  logic [15:0]          k_tiles,
  input  logic [15:0]          v_tiles,
  input  logic                 done_pulse,
  input  logic [ERR_COUNT-1:0] error_pulse,

  output logic                 start,
  output logic [15:0]          row_count,
  output logic [15:0]          score_scale
);

  logic                 accept;
  logic                 aw_full;
  logic [11:0]          aw_addr;
  logic                 w_full;
  logic [15:0]          w_data;
  logic [1:0]           w_strb;
  logic                 b_full;
  logic                 r_full;
  logic [31:0]          read_value;
  logic                 write_go;
  logic                 start_write;
  logic                 start_refused;
  logic                 done_clear;
  logic [ERR_COUNT-1:0] error_clear;
  logic [ERR_COUNT-1:0] error_set;
  logic                 irq_enable;
  logic                 irq_done;
  logic [ERR_COUNT-1:0] errors;

  // a local copy of the distributed reset keeps the readies off the reset tree
  always_ff @(posedge clk) begin
    accept <= ~rst_early;
  end

  assign s_axil_awready = accept & ~aw_full;
  assign s_axil_wready = accept & ~w_full;
  assign s_axil_bvalid = accept & b_full;
  assign s_axil_bresp = 2'b00;
  assign s_axil_arready = accept & ~r_full;
  assign s_axil_rvalid = accept & r_full;
  assign s_axil_rresp = 2'b00;

  // write address and data are held until both are present and the response is free
  assign write_go = aw_full & w_full & ~b_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      b_full <= 1'b0;
    end else begin
      if (s_axil_awvalid & s_axil_awready) begin
        aw_full <= 1'b1;
      end else if (write_go) begin
        aw_full <= 1'b0;
      end
      if (s_axil_wvalid & s_axil_wready) begin
        w_full <= 1'b1;
      end else if (write_go) begin
        w_full <= 1'b0;
      end
      if (write_go) begin
        b_full <= 1'b1;
      end else if (s_axil_bvalid & s_axil_bready) begin
        b_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axil_awvalid & s_axil_awready) begin
      aw_addr <= s_axil_awaddr;
    end
    if (s_axil_wvalid & s_axil_wready) begin
      w_data <= s_axil_wdata[15:0];
      w_strb <= s_axil_wstrb[1:0];
    end
  end

  // start, refused here while the core is in reset
  assign start_write = write_go & (aw_addr == REG_CTRL) & w_strb[0] & w_data[0];
  assign start_refused = start_write & core_rst;

  // sticky bits, where a set wins over a clear in the same cycle
  assign done_clear = write_go & (aw_addr == REG_IRQ_STATUS) & w_strb[0] & w_data[0];
  assign error_clear = {ERR_COUNT{write_go & (aw_addr == REG_ERROR) & w_strb[0]}} & w_data[ERR_COUNT-1:0];
  assign error_set = error_pulse | (ERR_COUNT'(start_refused) << ERR_START_BUSY);

  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
      row_count <= 16'd0;
      score_scale <= SCORE_SCALE_RESET;
      irq_enable <= 1'b0;
      irq_done <= 1'b0;
      errors <= '0;
    end else begin
      start <= start_write & ~core_rst;
      if (write_go & (aw_addr == REG_ROW_COUNT)) begin
        if (w_strb[0]) begin
          row_count[7:0] <= w_data[7:0];
        end
        if (w_strb[1]) begin
          row_count[15:8] <= w_data[15:8];
        end
      end
      if (write_go & (aw_addr == REG_SCORE_SCALE)) begin
        if (w_strb[0]) begin
          score_scale[7:0] <= w_data[7:0];
        end
        if (w_strb[1]) begin
          score_scale[15:8] <= w_data[15:8];
        end
      end
      if (write_go & (aw_addr == REG_IRQ_ENABLE) & w_strb[0]) begin
        irq_enable <= w_data[0];
      end
      irq_done <= done_pulse | (irq_done & ~done_clear);
      errors <= error_set | (errors & ~error_clear);
    end
  end

  assign irq = irq_done & irq_enable & accept;

  // read data is taken in the cycle the address is accepted
  always_comb begin
    case (s_axil_araddr)
      REG_ID: read_value = ENGINE_ID;
      REG_CAPABILITY: read_value = {8'd0, 8'(KEYS / 8), 8'(SLOTS), 8'(LANES)};
      REG_STATUS: read_value = {28'd0, core_rst, v_valid, k_valid, busy};
      REG_ROW_COUNT: read_value = {16'd0, row_count};
      REG_SCORE_SCALE: read_value = {16'd0, score_scale};
      REG_IRQ_ENABLE: read_value = {31'd0, irq_enable};
      REG_IRQ_STATUS: read_value = {31'd0, irq_done};
      REG_ERROR: read_value = {{(32 - ERR_COUNT){1'b0}}, errors};
      REG_CYCLES: read_value = cycles;
      REG_TILE_COUNT: read_value = {v_tiles, k_tiles};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r_full <= 1'b0;
      s_axil_rdata <= 32'd0;
    end else if (s_axil_arvalid & s_axil_arready) begin
      r_full <= 1'b1;
      s_axil_rdata <= read_value;
    end else if (s_axil_rvalid & s_axil_rready) begin
      r_full <= 1'b0;
    end
  end

endmodule
