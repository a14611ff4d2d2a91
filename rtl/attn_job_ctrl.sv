module attn_job_ctrl
  import attn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 cfg_rst,

  input  logic                 start,
  input  logic [15:0]          row_count,
  input  logic [15:0]          scale,

  input  logic                 k_valid,
  input  logic                 v_valid,
  input  logic                 tile_loading,
  input  logic                 row_complete,
  input  logic                 reserved_error,
  input  logic                 tlast_error,
  input  logic                 dropped_error,

  input  logic                 m_axis_tvalid,
  input  logic                 m_axis_tready,
  input  logic                 m_axis_tlast,

  output logic                 job_start,
  output logic                 job_active,
  output logic                 busy,
  output logic                 busy_next,
  output logic                 query_open_next,
  output logic [15:0]          score_scale,

  output logic [31:0]          cycles,
  output logic                 done_pulse,
  output logic [ERR_COUNT-1:0] error_pulse
);

  logic                 query_open;
  logic                 start_q;
  logic                 start_rise;
  logic                 no_tile;
  logic                 zero_rows;
  logic                 start_ok;
  logic [15:0]          rows_in;
  logic [15:0]          rows_out;
  logic [31:0]          cycle_count;
  logic                 row_out;
  logic                 job_end;
  logic [ERR_COUNT-1:0] errors;
  logic [ERR_COUNT:0]   events;

  // start request, taken on its rising edge (a pulse on the first edge after reset counts)
  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start;
    end
  end

  assign start_rise = start & ~start_q;
  assign no_tile = ~k_valid | ~v_valid | tile_loading;
  assign zero_rows = row_count == 16'd0;
  assign start_ok = start_rise & ~busy & ~no_tile & ~zero_rows;

  // end of job at the last output beat
  assign row_out = busy & m_axis_tvalid & m_axis_tready & m_axis_tlast;
  assign job_end = row_out & (rows_out == 16'd1);

  // next values, also read by the stream input for its registered TREADY
  always_comb begin
    busy_next = busy;
    query_open_next = query_open;
    if (rst) begin
      busy_next = 1'b0;
      query_open_next = 1'b0;
    end else if (start_ok) begin
      busy_next = 1'b1;
      query_open_next = 1'b1;
    end else begin
      if (job_end) begin
        busy_next = 1'b0;
      end
      if (row_complete) begin
        query_open_next = rows_in != 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    busy <= busy_next;
    query_open <= query_open_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_start <= 1'b0;
      job_active <= 1'b0;
      rows_in <= 16'd0;
      rows_out <= 16'd0;
      score_scale <= 16'd0;
    end else begin
      job_start <= start_ok;
      if (job_end) begin
        job_active <= 1'b0;
      end else if (job_start) begin
        job_active <= 1'b1;
      end
      if (start_ok) begin
        rows_in <= row_count;
        rows_out <= row_count;
        score_scale <= scale;
      end else begin
        if (row_complete) begin
          rows_in <= rows_in - 16'd1;
        end
        if (row_out) begin
          rows_out <= rows_out - 16'd1;
        end
      end
    end
  end

  // job length from the start edge to the last output beat
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= 32'd0;
      cycles <= 32'd0;
    end else begin
      if (start_ok) begin
        cycle_count <= 32'd1;
      end else if (busy) begin
        cycle_count <= cycle_count + 32'd1;
      end
      if (job_end) begin
        cycles <= cycle_count;
      end
    end
  end

  // core events, none while the core itself is in reset
  assign errors[ERR_RESERVED_TUSER] = reserved_error;
  assign errors[ERR_BAD_TLAST] = tlast_error;
  assign errors[ERR_START_NO_TILE] = start_rise & no_tile;
  assign errors[ERR_START_BUSY] = start_rise & busy;
  assign errors[ERR_ZERO_ROWS] = start_rise & zero_rows;
  assign errors[ERR_QUERY_DROPPED] = dropped_error;
  assign events = {job_end, errors} & {(ERR_COUNT + 1){~rst}};

  // the pulses are cleared only by the cfg reset, so a core reset never cuts one short
  attn_event_pulse #(
    .WIDTH(ERR_COUNT + 1)
  ) u_event_pulse (
    .clk(clk),
    .rst(cfg_rst),
    .event_in(events),
    .pulse({done_pulse, error_pulse})
  );

endmodule
