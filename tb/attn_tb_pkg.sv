package attn_tb_pkg;

  // register map
  localparam logic [11:0] reg_id = 12'h000;
  localparam logic [11:0] reg_capability = 12'h004;
  localparam logic [11:0] reg_ctrl = 12'h008;
  localparam logic [11:0] reg_status = 12'h00C;
  localparam logic [11:0] reg_row_count = 12'h010;
  localparam logic [11:0] reg_score_scale = 12'h014;
  localparam logic [11:0] reg_irq_enable = 12'h018;
  localparam logic [11:0] reg_irq_status = 12'h01C;
  localparam logic [11:0] reg_error = 12'h020;
  localparam logic [11:0] reg_cycles = 12'h024;
  localparam logic [11:0] reg_tile_count = 12'h028;

  localparam logic [31:0] id_value = 32'h4154_4E01;
  localparam int lanes_default = 16;
  localparam logic [31:0] capability_value = {8'd0, 8'd16, 8'd32, 8'(lanes_default)};

  localparam int err_reserved_tuser = 0;
  localparam int err_bad_tlast = 1;
  localparam int err_start_no_tile = 2;
  localparam int err_start_busy = 3;
  localparam int err_zero_rows = 4;
  localparam int err_query_dropped = 5;

  localparam logic [1:0] kind_query = 2'd0;
  localparam logic [1:0] kind_k = 2'd1;
  localparam logic [1:0] kind_v = 2'd2;
  localparam logic [1:0] kind_reserved = 2'd3;

  // minimum reset lengths in cycles of each own clock
  localparam int core_reset_min = 4;
  localparam int cfg_reset_min = 4;

  // arithmetic
  localparam longint log2e = 47274;
  localparam longint exp2_table [33] = '{
    65536, 64132, 62757, 61413, 60097, 58809, 57549, 56316, 55109, 53928, 52773, 51642, 50535,
    49452, 48393, 47356, 46341, 45348, 44376, 43425, 42495, 41584, 40693, 39821, 38968, 38133,
    37316, 36516, 35734, 34968, 34219, 33486, 32768};

  typedef byte tile_t [128][64];
  typedef byte vec_t [64];

  // every tile lives here and is named by its index, because a tile passed by
  // value is copied element by element; the last two hold the model's loaded pair
  localparam int tile_count = 10;
  localparam int tile_model_k = 8;
  localparam int tile_model_v = 9;
  tile_t tiles [tile_count];

  typedef struct packed {
    logic [127:0] data;
    logic [1:0] user;
    logic last;
  } beat_t;

  typedef struct {
    vec_t o;
    int row_max;
    int row_sum;
    int recip;
  } row_result_t;

  function automatic longint rhe_pow2(longint n, int k);
    longint q;
    longint r;
    longint half;
    if (k == 0)
      return n;
    q = n >>> k;
    r = n - (q <<< k);
    half = longint'(1) <<< (k - 1);
    if (r > half || (r == half && q[0]))
      q = q + 1;
    return q;
  endfunction

  function automatic longint rhe_div(longint n, longint d);
    longint q;
    longint r;
    q = n / d;
    r = n - q * d;
    if (2 * r > d || (2 * r == d && q[0]))
      q = q + 1;
    return q;
  endfunction

  function automatic longint clamp(longint v, longint lo, longint hi);
    if (v < lo)
      return lo;
    if (v > hi)
      return hi;
    return v;
  endfunction

  function automatic int score_q88(longint raw, int scale);
    return int'(clamp(rhe_pow2(raw * longint'(scale), 16), -32768, 32767));
  endfunction

  function automatic int prob_u08(int dlt);
    longint y;
    longint n;
    longint f;
    int i;
    longint r;
    longint mant;
    y = rhe_pow2(longint'(dlt) * log2e, 7);
    n = y >>> 16;
    f = y & 64'hFFFF;
    i = int'(f >>> 11);
    r = f & 64'h7FF;
    mant = exp2_table[i] - rhe_pow2((exp2_table[i] - exp2_table[i + 1]) * r, 11);
    if (n >= 9)
      return 0;
    return int'(clamp(rhe_pow2(mant, 8 + int'(n)), 0, 255));
  endfunction

  function automatic row_result_t attn_row(int k, int v, vec_t q, int scale);
    row_result_t res;
    int s [128];
    int p [128];
    longint raw;
    longint acc;
    int m;
    int sum;
    m = -32768;
    for (int key = 0; key < 128; key++) begin
      raw = 0;
      for (int d = 0; d < 64; d++)
        raw += longint'(q[d]) * longint'(tiles[k][key][d]);
      s[key] = score_q88(raw, scale);
      if (s[key] > m)
        m = s[key];
    end
    sum = 0;
    for (int key = 0; key < 128; key++) begin
      p[key] = prob_u08(m - s[key]);
      sum += p[key];
    end
    res.row_max = m;
    res.row_sum = sum;
    res.recip = int'(rhe_div(longint'(1) <<< 24, longint'(sum)));
    for (int d = 0; d < 64; d++) begin
      acc = 0;
      for (int key = 0; key < 128; key++)
        acc += longint'(p[key]) * longint'(tiles[v][key][d]);
      res.o[d] = byte'(clamp(rhe_pow2(acc * res.recip, 24), -128, 127));
    end
    return res;
  endfunction

  // stream word layouts
  function automatic logic [127:0] k_word(int k, int b);
    logic [127:0] w;
    for (int i = 0; i < 16; i++)
      w[8 * i +: 8] = tiles[k][16 * (b % 8) + i][b / 8];
    return w;
  endfunction

  function automatic logic [127:0] v_word(int v, int b);
    logic [127:0] w;
    for (int i = 0; i < 16; i++)
      w[8 * i +: 8] = tiles[v][b / 4][16 * (b % 4) + i];
    return w;
  endfunction

  function automatic void k_from_words(const ref logic [127:0] words [512], input int k);
    for (int b = 0; b < 512; b++)
      for (int i = 0; i < 16; i++)
        tiles[k][16 * (b % 8) + i][b / 8] = byte'(words[b][8 * i +: 8]);
  endfunction

  function automatic void v_from_words(const ref logic [127:0] words [512], input int v);
    for (int b = 0; b < 512; b++)
      for (int i = 0; i < 16; i++)
        tiles[v][b / 4][16 * (b % 4) + i] = byte'(words[b][8 * i +: 8]);
  endfunction

  function automatic logic [127:0] q_word(vec_t q, int b);
    logic [127:0] w;
    for (int i = 0; i < 16; i++)
      w[8 * i +: 8] = q[16 * b + i];
    return w;
  endfunction

  function automatic logic [63:0] o_word(vec_t o, int b);
    logic [63:0] w;
    for (int i = 0; i < 8; i++)
      w[8 * i +: 8] = o[8 * b + i];
    return w;
  endfunction

  // xorshift generator, so that every simulator draws the same stimulus
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

endpackage
