module attn_slot_table (
  input  logic        clk,

  input  logic        max_wr_en,
  input  logic [4:0]  max_wr_slot,
  input  logic [15:0] max_wr_data,
  input  logic        sum_wr_en,
  input  logic [4:0]  sum_wr_slot,
  input  logic [14:0] sum_wr_data,

  input  logic [4:0]  max_rd_slot,
  output logic [15:0] max_rd_data,
  input  logic [4:0]  sum_rd_slot,
  output logic [14:0] sum_rd_data
);

  logic [15:0] row_max [32];
  logic [14:0] row_sum [32];

  always_ff @(posedge clk) begin
    if (max_wr_en) begin
      row_max[max_wr_slot] <= max_wr_data;
    end
    if (sum_wr_en) begin
      row_sum[sum_wr_slot] <= sum_wr_data;
    end
  end

  assign max_rd_data = row_max[max_rd_slot];
  assign sum_rd_data = row_sum[sum_rd_slot];

endmodule
