module attn_out_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,

  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  output logic        full,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic        busy
);

  localparam int DEPTH = 16;

  logic [64:0] entry [DEPTH];
  logic [4:0]  wr_ptr;
  logic [4:0]  rd_ptr;
  logic [4:0]  rd_next;
  logic        empty;
  logic        pop;
  logic [64:0] head;

  // m_axis_tready arrives late in the cycle, so it only selects between values that are ready
  // before it; the pointers carry a wrap bit instead of a count
  assign empty = wr_ptr == rd_ptr;
  assign full = wr_ptr == {!rd_ptr[4], rd_ptr[3:0]};
  assign pop = !empty && (!m_axis_tvalid || m_axis_tready);
  assign rd_next = rd_ptr + 5'd1;
  assign head = entry[rd_ptr[3:0]];

  // the pin register's early copy empties the port a cycle ahead of the units,
  // so no beat leaves while the logic behind it is in reset
  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      wr_ptr <= 5'd0;
      rd_ptr <= 5'd0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + 5'd1;
      end
      if (pop) begin
        rd_ptr <= rd_next;
        m_axis_tvalid <= 1'b1;
        m_axis_tlast <= head[64];
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[wr_ptr[3:0]] <= {push_last, push_data};
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      m_axis_tdata <= head[63:0];
    end
  end

  assign busy = m_axis_tvalid || !empty;

endmodule
