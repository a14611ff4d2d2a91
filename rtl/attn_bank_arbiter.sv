module attn_bank_arbiter (
  input  logic             clk,
  input  logic             rst,

  input  logic             wr_req,
  input  logic [1:0]       wr_bank,
  input  logic [7:0]       wr_addr,
  input  logic [63:0]      wr_wdata,
  output logic             wr_gnt,

  input  logic             sr_req,
  input  logic [1:0]       sr_bank,
  input  logic [7:0]       sr_addr,
  output logic             sr_gnt,
  output logic             sr_rvalid,
  output logic [63:0]      sr_rdata,

  input  logic             sw_req,
  input  logic [1:0]       sw_bank,
  input  logic [7:0]       sw_addr,
  input  logic [63:0]      sw_wdata,

  input  logic             vr_req,
  input  logic [1:0]       vr_bank,
  input  logic [7:0]       vr_addr,
  output logic             vr_gnt,
  output logic             vr_rvalid,
  output logic [31:0]      vr_rdata,

  output logic [3:0]       bank_ce,
  output logic [3:0]       bank_we,
  output logic [3:0][7:0]  bank_addr,
  output logic [3:0][63:0] bank_wdata,
  input  logic [3:0][63:0] bank_rdata
);

  logic [1:0] sr_bank_q;
  logic [1:0] vr_bank_q;

  // grants by fixed priority: write-back, value read, writer, softmax read
  always_comb begin
    vr_gnt = vr_req;
    if (sw_req && sw_bank == vr_bank) begin
      vr_gnt = 1'b0;
    end

    wr_gnt = wr_req;
    if (sw_req && sw_bank == wr_bank) begin
      wr_gnt = 1'b0;
    end
    if (vr_req && vr_bank == wr_bank) begin
      wr_gnt = 1'b0;
    end

    sr_gnt = sr_req;
    if (sw_req && sw_bank == sr_bank) begin
      sr_gnt = 1'b0;
    end
    if (vr_req && vr_bank == sr_bank) begin
      sr_gnt = 1'b0;
    end
    if (wr_req && wr_bank == sr_bank) begin
      sr_gnt = 1'b0;
    end
  end

  // bank pins
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_ce[b] = 1'b0;
      bank_we[b] = 1'b0;
      bank_addr[b] = sr_addr;
      bank_wdata[b] = wr_wdata;
      if (sr_req && sr_bank == 2'(b)) begin
        bank_ce[b] = 1'b1;
      end
      if (wr_req && wr_bank == 2'(b)) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[b] = wr_addr;
      end
      if (vr_req && vr_bank == 2'(b)) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b0;
        bank_addr[b] = vr_addr;
      end
      if (sw_req && sw_bank == 2'(b)) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[b] = sw_addr;
        bank_wdata[b] = sw_wdata;
      end
    end
  end

  // read return
  always_ff @(posedge clk) begin
    if (rst) begin
      sr_rvalid <= 1'b0;
      vr_rvalid <= 1'b0;
      sr_bank_q <= 2'd0;
      vr_bank_q <= 2'd0;
    end else begin
      sr_rvalid <= sr_gnt;
      vr_rvalid <= vr_gnt;
      if (sr_gnt) begin
        sr_bank_q <= sr_bank;
      end
      if (vr_gnt) begin
        vr_bank_q <= vr_bank;
      end
    end
  end

  assign sr_rdata = bank_rdata[sr_bank_q];
  // the value array takes only the probability byte of each field
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      vr_rdata[8*i +: 8] = bank_rdata[vr_bank_q][16*i +: 8];
    end
  end

endmodule
