module attn_output_stage #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 cap_valid,
  input  logic [LANES*24-1:0]  cap_acc,
  input  logic [16:0]          cap_recip,
  output logic                 cap_release,

  output logic                 push,
  output logic [63:0]          push_data,
  output logic                 push_last,
  input  logic                 fifo_full,

  output logic                 busy
);

  localparam int INDEX_W = $clog2(LANES);

  logic [INDEX_W-1:0] index;
  logic               advance;

  logic               a_valid;
  logic signed [23:0] a_acc;
  logic [16:0]        a_recip;
  logic               b_valid;
  logic signed [33:0] b_low;
  logic signed [33:0] b_high;
  logic               c_valid;
  logic signed [40:0] c_product;
  logic signed [16:0] c_rounded;
  logic               d_valid;
  logic [7:0]         d_byte;

  logic [2:0]         position;
  logic [2:0]         beat;
  logic [55:0]        pack;

  // the scaler holds while the FIFO is full
  assign advance = !fifo_full;
  assign cap_release = advance && cap_valid && index == INDEX_W'(LANES - 1);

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
      a_acc <= cap_acc[24*index +: 24];
      a_recip <= cap_recip;
    end
  end

  // acc * recip in two halves
  always_ff @(posedge clk) begin
    if (advance && a_valid) begin
      b_low <= a_acc * $signed({1'b0, a_recip[8:0]});
      b_high <= a_acc * $signed({1'b0, a_recip[16:9]});
    end
  end

  always_ff @(posedge clk) begin
    if (advance && b_valid) begin
      c_product <= 41'(b_low) + (41'(b_high) <<< 9);
    end
  end

  // round half to even at 2^24, saturate to INT8
  always_comb begin
    c_rounded = 17'((c_product + 41'(24'h7fffff) + 41'(c_product[24])) >>> 24);
  end

  always_ff @(posedge clk) begin
    if (advance && c_valid) begin
      if (c_rounded > 17'sd127) begin
        d_byte <= 8'h7f;
      end else if (c_rounded < -17'sd128) begin
        d_byte <= 8'h80;
      end else begin
        d_byte <= c_rounded[7:0];
      end
    end
  end

  // eight bytes a beat
  assign push = advance && d_valid && position == 3'd7;
  assign push_data = {d_byte, pack};
  assign push_last = beat == 3'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= 3'd0;
      beat <= 3'd0;
    end else if (advance && d_valid) begin
      position <= position + 3'd1;
      if (position == 3'd7) begin
        beat <= beat + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && d_valid) begin
      // constant selects, since a variable one on the left flattens to a slice at a
      // negative offset, which the simulator of the flattened design reads at offset zero
      for (int i = 0; i < 7; i++) begin
        if (position == 3'(i)) begin
          pack[8*i +: 8] <= d_byte;
        end
      end
    end
  end

  assign busy = cap_valid || a_valid || b_valid || c_valid || d_valid;

endmodule
