module attn_score_writer #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 job_start,
  input  logic [15:0]          score_scale,

  input  logic                 cap_valid,
  input  logic [LANES*22-1:0]  cap_scores,
  output logic                 cap_release,

  output logic                 wr_req,
  output logic [1:0]           wr_bank,
  output logic [7:0]           wr_addr,
  output logic [63:0]          wr_wdata,
  input  logic                 wr_gnt,

  output logic                 max_wr_en,
  output logic [4:0]           max_wr_slot,
  output logic [15:0]          max_wr_data,

  output logic                 busy,
  output logic                 max_pending
);

  localparam int INDEX_W = $clog2(LANES);

  logic [INDEX_W-1:0] index;
  logic               advance;

  logic               a_valid;
  logic signed [21:0] a_raw;
  logic               b_valid;
  logic signed [30:0] b_low;
  logic signed [30:0] b_high;
  logic               c_valid;
  logic signed [37:0] c_product;
  logic               d_valid;
  logic signed [15:0] d_score;
  logic signed [21:0] c_rounded;

  logic [6:0]         key;
  logic [47:0]        pack;
  logic signed [15:0] running_max;
  logic signed [15:0] next_max;
  logic [4:0]         slot;
  logic               push;
  logic [63:0]        push_data;
  logic               push_last;

  logic               q0_valid;
  logic               q0_last;
  logic [1:0]         q0_bank;
  logic [7:0]         q0_addr;
  logic [63:0]        q0_data;
  logic               q1_valid;
  logic               q1_last;
  logic [1:0]         q1_bank;
  logic [7:0]         q1_addr;
  logic [63:0]        q1_data;
  logic               pop;

  // the whole scaler holds while the write queue is full
  assign advance = !q1_valid;
  assign cap_release = advance && cap_valid && index == INDEX_W'(LANES - 1);

  // drain the capture one score a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      index <= '0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
    end else if (advance) begin
      if (cap_valid) begin
        index <= index + 1'b1;
      end
      a_valid <= cap_valid;
      b_valid <= a_valid;
      c_valid <= b_valid;
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && cap_valid) begin
      a_raw <= cap_scores[22*index +: 22];
    end
  end

  // raw * scale in two halves
  always_ff @(posedge clk) begin
    if (advance && a_valid) begin
      b_low <= a_raw * $signed({1'b0, score_scale[7:0]});
      b_high <= a_raw * $signed({1'b0, score_scale[15:8]});
    end
  end

  always_ff @(posedge clk) begin
    if (advance && b_valid) begin
      c_product <= 38'(b_low) + (38'(b_high) <<< 8);
    end
  end

  // round half to even at 2^16, saturate to Q8.8
  always_comb begin
    c_rounded = 22'((c_product + 38'(16'h7fff) + 38'(c_product[16])) >>> 16);
  end

  always_ff @(posedge clk) begin
    if (advance && c_valid) begin
      if (c_rounded > 22'sd32767) begin
        d_score <= 16'sd32767;
      end else if (c_rounded < -22'sd32768) begin
        d_score <= -16'sd32768;
      end else begin
        d_score <= 16'(c_rounded);
      end
    end
  end

  // pack four scores a word and track the row max
  assign next_max = (key == 7'd0 || d_score > running_max) ? d_score : running_max;
  assign push = advance && d_valid && key[1:0] == 2'd3;
  assign push_data = {d_score, pack};
  assign push_last = key == 7'd127;

  always_ff @(posedge clk) begin
    if (rst) begin
      key <= 7'd0;
      slot <= 5'd0;
    end else begin
      if (advance && d_valid) begin
        key <= key + 7'd1;
        if (key == 7'd127) begin
          slot <= slot + 5'd1;
        end
      end
      if (job_start) begin
        slot <= 5'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && d_valid) begin
      // constant selects, since a variable one on the left flattens to a slice at a
      // negative offset, which the simulator of the flattened design reads at offset zero
      for (int i = 0; i < 3; i++) begin
        if (key[1:0] == 2'(i)) begin
          pack[16*i +: 16] <= d_score;
        end
      end
      running_max <= next_max;
      if (key == 7'd127) begin
        max_wr_data <= next_max;
        max_wr_slot <= slot;
      end
    end
  end

  // two-word write queue, head drives the arbiter
  assign pop = q0_valid && wr_gnt;

  always_ff @(posedge clk) begin
    if (rst) begin
      q0_valid <= 1'b0;
      q1_valid <= 1'b0;
    end else begin
      if (push) begin
        if (!q0_valid || pop) begin
          q0_valid <= 1'b1;
        end else begin
          q1_valid <= 1'b1;
        end
      end else if (pop) begin
        q0_valid <= q1_valid;
        q1_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push && (!q0_valid || pop)) begin
      q0_last <= push_last;
      q0_bank <= slot[1:0];
      q0_addr <= {slot[4:2], key[6:2]};
      q0_data <= push_data;
    end else if (pop) begin
      q0_last <= q1_last;
      q0_bank <= q1_bank;
      q0_addr <= q1_addr;
      q0_data <= q1_data;
    end
    if (push && q0_valid && !pop) begin
      q1_last <= push_last;
      q1_bank <= slot[1:0];
      q1_addr <= {slot[4:2], key[6:2]};
      q1_data <= push_data;
    end
  end

  assign wr_req = q0_valid;
  assign wr_bank = q0_bank;
  assign wr_addr = q0_addr;
  assign wr_wdata = q0_data;

  // the slot is complete when its last word is written
  assign max_wr_en = pop && q0_last;

  assign busy = cap_valid || a_valid || b_valid || c_valid || d_valid || q0_valid;
  assign max_pending = (q0_valid && q0_last) || (q1_valid && q1_last);

endmodule
