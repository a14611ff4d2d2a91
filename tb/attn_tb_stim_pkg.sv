package attn_tb_stim_pkg;

  import attn_tb_pkg::*;

  // beats waiting to be offered on the input stream, in order
  beat_t input_queue [$];

  // static methods, so that a simulator that inlines functions builds each once
  class stimulus;

    static function int draw(ref int unsigned state, input int lo, input int hi);
      int unsigned span;
      span = int'(hi - lo + 1);
      return lo + int'(next_random(state) % span);
    endfunction

    static function vec_t vec_random(ref int unsigned state, input int lo, input int hi);
      vec_t q;
      for (int d = 0; d < 64; d++)
        q[d] = byte'(draw(state, lo, hi));
      return q;
    endfunction

    static function vec_t vec_fill(int value);
      vec_t q;
      for (int d = 0; d < 64; d++)
        q[d] = byte'(value);
      return q;
    endfunction

    static function void tile_random(ref int unsigned state, input int index, input int lo, input int hi);
      for (int key = 0; key < 128; key++)
        for (int d = 0; d < 64; d++)
          tiles[index][key][d] = byte'(draw(state, lo, hi));
    endfunction

    static function void tile_fill(int index, int value);
      for (int key = 0; key < 128; key++)
        for (int d = 0; d < 64; d++)
          tiles[index][key][d] = byte'(value);
    endfunction

    // keys in groups of 32: all 127, all -128, alternating by dimension, random
    static function void tile_extreme_k(ref int unsigned state, input int index);
      for (int key = 0; key < 128; key++)
        for (int d = 0; d < 64; d++)
          case (key / 32)
            0: tiles[index][key][d] = 8'sd127;
            1: tiles[index][key][d] = -8'sd128;
            2: tiles[index][key][d] = (d % 2 == 0) ? 8'sd127 : -8'sd128;
            default: tiles[index][key][d] = byte'(draw(state, -128, 127));
          endcase
    endfunction

    // values at both rails, so that outputs saturate or sit next to a rail
    static function void tile_extreme_v(ref int unsigned state, input int index);
      for (int key = 0; key < 128; key++)
        for (int d = 0; d < 64; d++)
          if (d < 16)
            tiles[index][key][d] = 8'sd127;
          else if (d < 32)
            tiles[index][key][d] = -8'sd128;
          else if (d < 48)
            tiles[index][key][d] = ((key + d) % 2 == 0) ? 8'sd127 : -8'sd128;
          else
            tiles[index][key][d] = byte'(draw(state, -128, 127));
    endfunction

    // one key aligned with the query and the others near zero
    static function void tile_dominant(ref int unsigned state, input int index, input vec_t q, input int key_dominant);
      tile_random(state, index, -2, 2);
      for (int d = 0; d < 64; d++)
        tiles[index][key_dominant][d] = (q[d] < 0) ? -8'sd128 : 8'sd127;
    endfunction

    // every key equal, so every score of a row is equal
    static function void tile_equal_keys(ref int unsigned state, input int index);
      vec_t key_row;
      key_row = vec_random(state, -128, 127);
      for (int key = 0; key < 128; key++)
        for (int d = 0; d < 64; d++)
          tiles[index][key][d] = key_row[d];
    endfunction

    static function void push_beat(logic [127:0] data, logic [1:0] user, logic last);
      beat_t b;
      b.data = data;
      b.user = user;
      b.last = last;
      input_queue.push_back(b);
    endfunction

    static function void push_row(vec_t q);
      for (int b = 0; b < 4; b++)
        push_beat(q_word(q, b), kind_query, b == 3);
    endfunction

    static function void push_random_rows(ref int unsigned state, input int rows, input int lo, input int hi);
      for (int r = 0; r < rows; r++)
        push_row(vec_random(state, lo, hi));
    endfunction

    // beats first to first + count - 1 of a tile, with TLAST on beat last_at
    static function void push_k_part(int index, int first, int count, int last_at);
      for (int b = first; b < first + count; b++)
        push_beat(k_word(index, b), kind_k, b == last_at);
    endfunction

    static function void push_v_part(int index, int first, int count, int last_at);
      for (int b = first; b < first + count; b++)
        push_beat(v_word(index, b), kind_v, b == last_at);
    endfunction

  endclass

endpackage
