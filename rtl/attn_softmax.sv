module attn_softmax (
  input  logic        clk,
  input  logic        rst,
  input  logic        job_start,

  input  logic        row_ready,
  output logic [4:0]  max_rd_slot,
  input  logic [15:0] max_rd_data,

  output logic        sr_req,
  output logic [1:0]  sr_bank,
  output logic [7:0]  sr_addr,
  input  logic        sr_gnt,
  input  logic        sr_rvalid,
  input  logic [63:0] sr_rdata,

  output logic        sw_req,
  output logic [1:0]  sw_bank,
  output logic [7:0]  sw_addr,
  output logic [63:0] sw_wdata,

  output logic        sum_wr_en,
  output logic [4:0]  sum_wr_slot,
  output logic [14:0] sum_wr_data,

  output logic        busy
);

  // latency of attn_exp2
  localparam int EXP2_STAGES = 7;

  logic        active;
  logic [4:0]  slot;
  logic [4:0]  read_word;
  logic [4:0]  write_word;
  logic [15:0] row_max;
  logic        score_valid;
  logic [63:0] score_word;
  logic [EXP2_STAGES-1:0] stage_valid;
  logic [3:0][7:0] prob;
  logic [14:0] row_sum;
  logic        row_end;
  logic        start;

  assign start = !active && row_ready;

  // row control and read requests
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      slot <= 5'd0;
      sr_req <= 1'b0;
      read_word <= 5'd0;
    end else begin
      if (start) begin
        active <= 1'b1;
        sr_req <= 1'b1;
        read_word <= 5'd0;
      end
      if (sr_req && sr_gnt) begin
        read_word <= read_word + 5'd1;
        if (read_word == 5'd31) begin
          sr_req <= 1'b0;
        end
      end
      if (row_end) begin
        active <= 1'b0;
        slot <= slot + 5'd1;
      end
      if (job_start) begin
        slot <= 5'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      row_max <= max_rd_data;
    end
  end

  assign max_rd_slot = slot;
  assign sr_bank = slot[1:0];
  assign sr_addr = {slot[4:2], read_word};

  // score word register
  always_ff @(posedge clk) begin
    if (rst) begin
      score_valid <= 1'b0;
      stage_valid <= '0;
    end else begin
      score_valid <= sr_rvalid;
      stage_valid <= {stage_valid[EXP2_STAGES-2:0], score_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (sr_rvalid) begin
      score_word <= sr_rdata;
    end
  end

  // four exp2 lanes
  for (genvar i = 0; i < 4; i++) begin : g_lane
    attn_exp2 u_exp2 (
      .clk(clk),
      .row_max(row_max),
      .score(score_word[16*i +: 16]),
      .prob(prob[i])
    );
  end

  // write-back, first in bank priority so it is never refused
  assign sw_req = stage_valid[EXP2_STAGES-1];
  assign sw_bank = slot[1:0];
  assign sw_addr = {slot[4:2], write_word};
  assign sw_wdata = {8'd0, prob[3], 8'd0, prob[2], 8'd0, prob[1], 8'd0, prob[0]};

  // row sum
  always_ff @(posedge clk) begin
    if (rst) begin
      write_word <= 5'd0;
      row_end <= 1'b0;
    end else begin
      row_end <= sw_req && write_word == 5'd31;
      if (sw_req) begin
        write_word <= write_word + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      row_sum <= 15'd0;
    end else if (sw_req) begin
      row_sum <= row_sum + 15'(prob[0]) + 15'(prob[1]) + 15'(prob[2]) + 15'(prob[3]);
    end
  end

  assign sum_wr_en = row_end;
  assign sum_wr_slot = slot;
  assign sum_wr_data = row_sum;

  assign busy = active || row_ready;

endmodule
