module attn_query_buffer (
  input  logic         clk,
  input  logic         rst,

  input  logic         wr_en,
  input  logic [1:0]   wr_beat,
  input  logic [127:0] wr_data,
  input  logic         wr_commit,
  output logic         room_next,

  output logic         row_valid,
  input  logic [5:0]   rd_dim,
  output logic [7:0]   rd_data,
  input  logic         row_done
);

  logic [127:0] beats [2][4];
  logic         head;
  logic [1:0]   rows;
  logic [1:0]   rows_next;
  logic         fill;
  logic [127:0] rd_beat;

  // the row being filled follows the complete ones
  assign fill = head ^ rows[0];
  assign row_valid = rows != 2'd0;

  always_ff @(posedge clk) begin
    if (wr_en) begin
      beats[fill][wr_beat] <= wr_data;
    end
  end

  assign rows_next = rst ? 2'd0 : rows + {1'b0, wr_commit} - {1'b0, row_done};
  assign room_next = ~rows_next[1];

  always_ff @(posedge clk) begin
    rows <= rows_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 1'b0;
    end else begin
      head <= head ^ row_done;
    end
  end

  // byte i of beat b holds dimension 16b + i
  assign rd_beat = beats[head][rd_dim[5:4]];
  assign rd_data = rd_beat[{rd_dim[3:0], 3'd0} +: 8];

endmodule
