module attn_score_array #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 job_active,

  input  logic                 qbuf_row_valid,
  output logic [5:0]           qbuf_rd_dim,
  input  logic [7:0]           qbuf_rd_data,
  output logic                 qbuf_row_done,

  output logic                 k0_rd_en,
  output logic                 k1_rd_en,
  output logic [7:0]           k_rd_addr,
  input  logic [127:0]         k0_rd_data,
  input  logic [127:0]         k1_rd_data,

  input  logic                 slot_free,
  output logic                 row_start,

  output logic                 cap_valid,
  output logic [LANES*22-1:0]  cap_scores,
  input  logic                 cap_release,

  output logic                 busy
);

  localparam int GROUPS = 128 / LANES;
  localparam int GROUP_W = $clog2(GROUPS);
  localparam int PARTS = 16 / LANES;
  localparam int PART_W = $clog2(PARTS);

  logic [5:0]         dim;
  logic [GROUP_W-1:0] group;
  logic               row_first;
  logic               may_run;
  logic               fire;

  logic               s1_valid;
  logic               s1_first;
  logic               s1_last;
  logic               s1_high;
  logic               s1_part;
  logic [7:0]         s1_query;
  logic               s2_valid;
  logic               s2_first;
  logic               s2_last;
  logic [7:0]         s2_query;
  logic [LANES*8-1:0] s2_k;
  logic               s3_valid;
  logic               s3_first;
  logic               s3_last;
  logic signed [15:0] s3_prod [LANES];
  logic signed [21:0] acc [LANES];
  logic               acc_done;
  logic [LANES*8-1:0] k_lanes;
  logic [127:0]       k_data;

  // A group starts only while the capture register is empty, so the group ahead of it is captured
  // before the first product of the new group reaches the accumulators.
  assign row_first = dim == 6'd0 && group == '0;
  assign may_run = job_active && qbuf_row_valid && (!row_first || slot_free);
  assign fire = may_run && (dim != 6'd0 || !cap_valid);
  assign row_start = fire && row_first;
  assign qbuf_rd_dim = dim;
  assign qbuf_row_done = fire && dim == 6'd63 && group == GROUP_W'(GROUPS - 1);
  assign k_rd_addr = {dim[4:0], 3'(group >> PART_W)};
  assign k0_rd_en = fire && !dim[5];
  assign k1_rd_en = fire && dim[5];

  always_ff @(posedge clk) begin
    if (rst) begin
      dim <= 6'd0;
      group <= '0;
    end else if (fire) begin
      dim <= dim + 6'd1;
      if (dim == 6'd63) begin
        group <= group + 1'b1;
      end
    end
  end

  // stage 1: k read in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_last <= 1'b0;
      s1_high <= 1'b0;
      s1_part <= 1'b0;
    end else begin
      s1_valid <= fire;
      if (fire) begin
        s1_first <= dim == 6'd0;
        s1_last <= dim == 6'd63;
        s1_high <= dim[5];
        s1_part <= PARTS == 2 && group[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      s1_query <= qbuf_rd_data;
    end
  end

  // stage 2: k word registered beside the macros
  assign k_data = s1_high ? k1_rd_data : k0_rd_data;

  assign k_lanes = k_data[LANES*8*s1_part +: LANES*8];

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      s2_last <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      if (s1_valid) begin
        s2_first <= s1_first;
        s2_last <= s1_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_query <= s1_query;
      s2_k <= k_lanes;
    end
  end

  // stage 3: products
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_first <= 1'b0;
      s3_last <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      if (s2_valid) begin
        s3_first <= s2_first;
        s3_last <= s2_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      for (int i = 0; i < LANES; i++) begin
        s3_prod[i] <= $signed(s2_k[8*i +: 8]) * $signed(s2_query);
      end
    end
  end

  // accumulate
  always_ff @(posedge clk) begin
    if (s3_valid) begin
      for (int i = 0; i < LANES; i++) begin
        if (s3_first) begin
          acc[i] <= 22'(s3_prod[i]);
        end else begin
          acc[i] <= acc[i] + 22'(s3_prod[i]);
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
    if (acc_done && !cap_valid) begin
      for (int i = 0; i < LANES; i++) begin
        cap_scores[22*i +: 22] <= acc[i];
      end
    end
  end

  assign busy = may_run || s1_valid || s2_valid || s3_valid || acc_done || cap_valid;

endmodule
