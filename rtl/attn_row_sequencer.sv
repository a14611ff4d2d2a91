module attn_row_sequencer (
  input  logic clk,
  input  logic rst,
  input  logic job_start,

  input  logic score_row_start,
  output logic score_slot_free,
  input  logic writer_row_done,
  output logic softmax_row_ready,
  input  logic softmax_row_done,
  output logic value_row_ready,
  input  logic value_row_start,
  input  logic value_row_done,

  input  logic score_busy,
  input  logic writer_busy,
  input  logic writer_max_pending,
  input  logic softmax_busy,
  input  logic recip_busy,
  input  logic value_busy,
  input  logic output_busy,
  input  logic fifo_busy,

  output logic score_clk_en,
  output logic softmax_clk_en,
  output logic value_clk_en
);

  // row counts modulo 64; no two differ by more than the 32 slots
  logic [5:0] rows_scored;
  logic [5:0] rows_written;
  logic [5:0] rows_softmax;
  logic [5:0] rows_value_started;
  logic [5:0] rows_value_done;
  logic [5:0] rows_in_slots;

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      rows_scored <= 6'd0;
      rows_written <= 6'd0;
      rows_softmax <= 6'd0;
      rows_value_started <= 6'd0;
      rows_value_done <= 6'd0;
    end else begin
      if (score_row_start) begin
        rows_scored <= rows_scored + 6'd1;
      end
      if (writer_row_done) begin
        rows_written <= rows_written + 6'd1;
      end
      if (softmax_row_done) begin
        rows_softmax <= rows_softmax + 6'd1;
      end
      if (value_row_start) begin
        rows_value_started <= rows_value_started + 6'd1;
      end
      if (value_row_done) begin
        rows_value_done <= rows_value_done + 6'd1;
      end
    end
  end

  // a slot is reused only after the value array has finished its previous row
  assign rows_in_slots = rows_scored - rows_value_done;
  assign score_slot_free = rows_in_slots < 6'd32;
  assign softmax_row_ready = rows_written != rows_softmax;
  assign value_row_ready = rows_softmax != rows_value_started;

  // clock requests
  assign score_clk_en = score_busy || writer_busy;
  assign softmax_clk_en = softmax_busy || recip_busy || writer_max_pending || value_row_start;
  assign value_clk_en = value_busy || output_busy || fifo_busy;

endmodule
