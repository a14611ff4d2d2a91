module attn_stream_in
  import attn_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,

  input  logic [127:0] s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  input  logic         busy,
  input  logic         busy_next,
  input  logic         query_open_next,
  output logic         row_complete,
  output logic         tile_loading,

  input  logic         qbuf_room_next,
  output logic         qbuf_wr_en,
  output logic [1:0]   qbuf_wr_beat,
  output logic [127:0] qbuf_wr_data,

  output logic         k0_wr_en,
  output logic         k1_wr_en,
  output logic [7:0]   k_wr_addr,
  output logic [127:0] k_wr_data,
  output logic         v0_wr_en,
  output logic         v1_wr_en,
  output logic [7:0]   v_wr_addr,
  output logic [127:0] v_wr_data,

  output logic         k_valid,
  output logic         v_valid,
  output logic [15:0]  k_tiles,
  output logic [15:0]  v_tiles,

  output logic         reserved_error,
  output logic         tlast_error,
  output logic         dropped_error
);

  logic         beat_valid;
  logic [127:0] beat_data;
  logic [1:0]   beat_user;
  logic         beat_last;
  logic         beat_in;
  logic         valid_next;
  logic [1:0]   user_next;
  logic         k_valid_next;
  logic         v_valid_next;
  logic         query_may_next;
  logic         may_leave_next;

  logic         is_query;
  logic         is_k;
  logic         is_v;
  logic         is_reserved;
  logic         query_take;
  logic         query_drop;
  logic         tile_take;
  logic         reserved_take;
  logic         leave;

  logic [1:0]   unit_kind;
  logic [8:0]   unit_count;
  logic         unit_open;
  logic         same_unit;
  logic         unit_cut;
  logic         unit_beat;
  logic [8:0]   index;
  logic [8:0]   last_index;
  logic         at_last;
  logic         complete;

  logic         k_take;
  logic         v_take;

  // held beat and what it does this cycle
  assign is_query = beat_user == TUSER_QUERY;
  assign is_k = beat_user == TUSER_K_TILE;
  assign is_v = beat_user == TUSER_V_TILE;
  assign is_reserved = beat_user == TUSER_RESERVED;
  assign leave = beat_valid & s_axis_tready;
  assign query_take = leave & is_query & busy;
  assign query_drop = leave & is_query & ~busy;
  assign tile_take = leave & (is_k | is_v);
  assign reserved_take = leave & is_reserved;
  assign beat_in = s_axis_tvalid & s_axis_tready;

  // input register
  assign valid_next = ~rst & (beat_in | (beat_valid & ~leave));
  assign user_next = beat_in ? s_axis_tuser : beat_user;

  always_ff @(posedge clk) begin
    beat_valid <= valid_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_user <= TUSER_QUERY;
      beat_last <= 1'b0;
    end else if (beat_in) begin
      beat_user <= s_axis_tuser;
      beat_last <= s_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_in) begin
      beat_data <= s_axis_tdata;
    end
  end

  // TREADY is a register for the port's output budget. It is loaded with the next cycle's
  // condition (input register empty, or its beat may leave), from the next state of all it reads.
  assign query_may_next = (query_open_next & qbuf_room_next) | (~busy_next & ~(k_valid_next & v_valid_next));

  always_comb begin
    case (user_next)
      TUSER_QUERY: may_leave_next = query_may_next;
      TUSER_K_TILE: may_leave_next = ~busy_next;
      TUSER_V_TILE: may_leave_next = ~busy_next;
      default: may_leave_next = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    s_axis_tready <= ~rst_early & (~valid_next | may_leave_next);
  end

  // unit position, restarted by a beat of another kind
  assign unit_open = unit_count != 9'd0;
  assign same_unit = unit_open & (unit_kind == beat_user);
  assign unit_cut = unit_open & ~same_unit;
  assign unit_beat = leave & ~is_reserved;
  assign index = same_unit ? unit_count : 9'd0;
  assign last_index = is_query ? 9'd3 : 9'd511;
  assign at_last = index == last_index;
  assign complete = at_last & beat_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_kind <= TUSER_QUERY;
      unit_count <= 9'd0;
    end else if (unit_beat) begin
      unit_kind <= beat_user;
      if (beat_last | at_last) begin
        unit_count <= 9'd0;
      end else begin
        unit_count <= index + 9'd1;
      end
    end
  end

  // query rows
  assign qbuf_wr_en = query_take;
  assign qbuf_wr_beat = index[1:0];
  assign qbuf_wr_data = beat_data;
  assign row_complete = query_take & complete;

  // tiles
  assign k_take = tile_take & is_k;
  assign v_take = tile_take & is_v;
  assign tile_loading = tile_take;

  always_comb begin
    k_valid_next = k_valid;
    v_valid_next = v_valid;
    if (rst) begin
      k_valid_next = 1'b0;
      v_valid_next = 1'b0;
    end else begin
      if (k_take & ~same_unit) begin
        k_valid_next = 1'b0;
      end else if (k_take & complete) begin
        k_valid_next = 1'b1;
      end
      if (v_take & ~same_unit) begin
        v_valid_next = 1'b0;
      end else if (v_take & complete) begin
        v_valid_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    k_valid <= k_valid_next;
    v_valid <= v_valid_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      k_tiles <= 16'd0;
      v_tiles <= 16'd0;
    end else begin
      if (k_take & complete) begin
        k_tiles <= k_tiles + 16'd1;
      end
      if (v_take & complete) begin
        v_tiles <= v_tiles + 16'd1;
      end
    end
  end

  // tile writes, registered for the run to the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      k0_wr_en <= 1'b0;
      k1_wr_en <= 1'b0;
      v0_wr_en <= 1'b0;
      v1_wr_en <= 1'b0;
    end else begin
      k0_wr_en <= k_take & ~index[8];
      k1_wr_en <= k_take & index[8];
      v0_wr_en <= v_take & ~index[8];
      v1_wr_en <= v_take & index[8];
    end
  end

  always_ff @(posedge clk) begin
    if (k_take) begin
      k_wr_addr <= index[7:0];
      k_wr_data <= beat_data;
    end
    if (v_take) begin
      v_wr_addr <= index[7:0];
      v_wr_data <= beat_data;
    end
  end

  // errors
  assign reserved_error = reserved_take;
  assign tlast_error = unit_beat & (unit_cut | (beat_last != at_last));
  assign dropped_error = query_drop;

endmodule
