module attn_value_array #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 job_start,

  input  logic                 row_ready,
  output logic                 row_start,
  output logic                 row_done,
  output logic [4:0]           slot,

  output logic                 vr_req,
  output logic [1:0]           vr_bank,
  output logic [7:0]           vr_addr,
  input  logic                 vr_gnt,
  input  logic                 vr_rvalid,
  input  logic [31:0]          vr_rdata,

  output logic                 v0_rd_en,
  output logic                 v1_rd_en,
  output logic [7:0]           v_rd_addr,
  input  logic [127:0]         v0_rd_data,
  input  logic [127:0]         v1_rd_data,

  input  logic [16:0]          recip,

  output logic                 cap_valid,
  output logic [LANES*24-1:0]  cap_acc,
  output logic [16:0]          cap_recip,
  input  logic                 cap_release,

  output logic                 busy
);

  localparam int PASSES = 64 / LANES;
  localparam int PASS_W = $clog2(PASSES);
  localparam int PARTS = 16 / LANES;
  localparam int PART_W = $clog2(PARTS);
  localparam int PROB_DEPTH = 4;

  // probability prefetch
  logic              fetch_active;
  logic [PASS_W-1:0] fetch_pass;
  logic [4:0]        fetch_word;
  logic [2:0]        fetch_used;
  logic              fetch_load;
  logic              prob_pop;

  logic [31:0]       prob_fifo [PROB_DEPTH];
  logic [1:0]        prob_wr_ptr;
  logic [1:0]        prob_rd_ptr;
  logic [2:0]        prob_count;

  // issue
  logic [6:0]        key;
  logic [PASS_W-1:0] pass;
  logic              fire;
  logic [7:0]        prob_head;
  logic [1:0]        v_word;

  // pipeline
  logic              s1_valid;
  logic              s1_first;
  logic              s1_last;
  logic              s1_pass0;
  logic              s1_high;
  logic              s1_part;
  logic [7:0]        s1_prob;
  logic              s2_valid;
  logic              s2_first;
  logic              s2_last;
  logic              s2_pass0;
  logic [7:0]        s2_prob;
  logic [LANES*8-1:0] s2_v;
  logic              s3_valid;
  logic              s3_first;
  logic              s3_last;
  logic              s3_pass0;
  logic signed [16:0] s3_prod [LANES];
  logic signed [23:0] acc [LANES];
  logic              acc_done;
  logic              acc_pass0;
  logic [LANES*8-1:0] v_lanes;
  logic [127:0]      v_data;

  assign row_start = !fetch_active && row_ready;
  assign fetch_load = fetch_active && (!vr_req || vr_gnt) && fetch_used != 3'(PROB_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active <= 1'b0;
      fetch_pass <= '0;
      fetch_word <= 5'd0;
      slot <= 5'd0;
      vr_req <= 1'b0;
      fetch_used <= 3'd0;
    end else begin
      if (row_start) begin
        fetch_active <= 1'b1;
        fetch_pass <= '0;
        fetch_word <= 5'd0;
      end
      if (vr_gnt) begin
        vr_req <= 1'b0;
      end
      if (fetch_load) begin
        vr_req <= 1'b1;
        fetch_word <= fetch_word + 5'd1;
        if (fetch_word == 5'd31) begin
          fetch_pass <= fetch_pass + 1'b1;
          if (fetch_pass == PASS_W'(PASSES - 1)) begin
            fetch_active <= 1'b0;
            slot <= slot + 5'd1;
          end
        end
      end
      if (fetch_load && !prob_pop) begin
        fetch_used <= fetch_used + 3'd1;
      end else if (!fetch_load && prob_pop) begin
        fetch_used <= fetch_used - 3'd1;
      end
      if (job_start) begin
        slot <= 5'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_load) begin
      vr_bank <= slot[1:0];
      vr_addr <= {slot[4:2], fetch_word};
    end
  end

  // probability words
  always_ff @(posedge clk) begin
    if (rst) begin
      prob_wr_ptr <= 2'd0;
      prob_rd_ptr <= 2'd0;
      prob_count <= 3'd0;
    end else begin
      if (vr_rvalid) begin
        prob_wr_ptr <= prob_wr_ptr + 2'd1;
      end
      if (prob_pop) begin
        prob_rd_ptr <= prob_rd_ptr + 2'd1;
      end
      if (vr_rvalid && !prob_pop) begin
        prob_count <= prob_count + 3'd1;
      end else if (!vr_rvalid && prob_pop) begin
        prob_count <= prob_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vr_rvalid) begin
      prob_fifo[prob_wr_ptr] <= vr_rdata;
    end
  end

  // one key a cycle, a pass starts only while the capture register is empty
  assign fire = prob_count != 3'd0 && (key != 7'd0 || !cap_valid);
  assign prob_pop = fire && key[1:0] == 2'd3;
  assign prob_head = prob_fifo[prob_rd_ptr][8*key[1:0] +: 8];
  assign v_word = 2'(pass >> PART_W);
  assign v_rd_addr = {key[5:0], v_word};
  assign v0_rd_en = fire && !key[6];
  assign v1_rd_en = fire && key[6];
  assign row_done = fire && key == 7'd127 && pass == PASS_W'(PASSES - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      key <= 7'd0;
      pass <= '0;
    end else if (fire) begin
      key <= key + 7'd1;
      if (key == 7'd127) begin
        pass <= pass + 1'b1;
      end
    end
  end

  // stage 1: v read in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_last <= 1'b0;
      s1_pass0 <= 1'b0;
      s1_high <= 1'b0;
      s1_part <= 1'b0;
    end else begin
      s1_valid <= fire;
      if (fire) begin
        s1_first <= key == 7'd0;
        s1_last <= key == 7'd127;
        s1_pass0 <= pass == '0;
        s1_high <= key[6];
        s1_part <= PARTS == 2 && pass[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      s1_prob <= prob_head;
    end
  end

  // stage 2: v word registered beside the macros
  assign v_data = s1_high ? v1_rd_data : v0_rd_data;

  assign v_lanes = v_data[LANES*8*s1_part +: LANES*8];

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      s2_last <= 1'b0;
      s2_pass0 <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      if (s1_valid) begin
        s2_first <= s1_first;
        s2_last <= s1_last;
        s2_pass0 <= s1_pass0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_prob <= s1_prob;
      s2_v <= v_lanes;
    end
  end

  // stage 3: products
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_first <= 1'b0;
      s3_last <= 1'b0;
      s3_pass0 <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      if (s2_valid) begin
        s3_first <= s2_first;
        s3_last <= s2_last;
        s3_pass0 <= s2_pass0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      for (int d = 0; d < LANES; d++) begin
        s3_prod[d] <= $signed(s2_v[8*d +: 8]) * $signed({1'b0, s2_prob});
      end
    end
  end

  // accumulate
  always_ff @(posedge clk) begin
    if (s3_valid) begin
      for (int d = 0; d < LANES; d++) begin
        if (s3_first) begin
          acc[d] <= 24'(s3_prod[d]);
        end else begin
          acc[d] <= acc[d] + 24'(s3_prod[d]);
        end
      end
    end
  end

  // capture
  always_ff @(posedge clk) begin
    if (rst) begin
      acc_done <= 1'b0;
      cap_valid <= 1'b0;
    end else begin
      if (cap_release) begin
        cap_valid <= 1'b0;
      end
      if (acc_done && !cap_valid) begin
        acc_done <= 1'b0;
        cap_valid <= 1'b1;
      end
      if (s3_valid && s3_last) begin
        acc_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_pass0 <= 1'b0;
    end else if (s3_valid && s3_last) begin
      acc_pass0 <= s3_pass0;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_done && !cap_valid) begin
      for (int d = 0; d < LANES; d++) begin
        cap_acc[24*d +: 24] <= acc[d];
      end
      // The next row's division can end before this row's last pass is captured, so the
      // reciprocal is taken at the first pass and kept for the rest of the row.
      if (acc_pass0) begin
        cap_recip <= recip;
      end
    end
  end

  assign busy = fetch_active || row_ready || vr_req || fetch_used != 3'd0 || s1_valid || s2_valid || s3_valid || acc_done || cap_valid;

endmodule
