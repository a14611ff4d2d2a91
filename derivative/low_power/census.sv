module attn_census (
  input logic core_clk,
  input logic rst,
  input logic scan_en,
  input logic score_gate_en,
  input logic softmax_gate_en,
  input logic value_gate_en
);

  localparam int CORE = 0;
  localparam int SCORE = 1;
  localparam int SOFTMAX = 2;
  localparam int VALUE = 3;

  longint edges [4];
  logic   running [4];

  assign running[CORE] = 1'b1;
  assign running[SCORE] = score_gate_en | scan_en;
  assign running[SOFTMAX] = softmax_gate_en | scan_en;
  assign running[VALUE] = value_gate_en | scan_en;

  // groups of one gate each
  typedef enum int {
    STREAM_BEAT_DATA,
    STREAM_BEAT_USER,
    STREAM_K_WRITE,
    STREAM_V_WRITE,
    STREAM_UNIT,
    STREAM_TILES,
    JOB_SCALE,
    JOB_CYCLES,
    JOB_ROWS,
    SCORE_CAPTURE,
    SCORE_S1,
    SCORE_S2,
    SCORE_S3,
    SCORE_ACC,
    WRITER_A,
    WRITER_B,
    WRITER_C,
    WRITER_D,
    WRITER_MAX,
    WRITER_ROW_MAX,
    WRITER_Q0,
    WRITER_Q1,
    SOFTMAX_ROW_MAX,
    SOFTMAX_SCORE_WORD,
    SOFTMAX_EXP2,
    SOFTMAX_ROW_SUM,
    RECIP_RESULT,
    RECIP_DIVISOR,
    RECIP_REMAINDER,
    RECIP_QUOTIENT,
    VALUE_CAPTURE_ACC,
    VALUE_CAPTURE_RECIP,
    VALUE_FETCH,
    VALUE_S1,
    VALUE_S2,
    VALUE_S3,
    VALUE_ACC,
    OUTPUT_A,
    OUTPUT_B,
    OUTPUT_C,
    OUTPUT_D,
    FIFO_TDATA,
    SINGLE_COUNT
  } single_t;

  longint single_loads [SINGLE_COUNT];
  logic   single_load [SINGLE_COUNT];
  int     single_clock [SINGLE_COUNT];

  // groups with a gate for each row, slot, field or entry
  longint qbuf_loads [2][4];
  longint slot_max_loads [32];
  longint slot_sum_loads [32];
  longint fifo_loads [16];
  longint prob_loads [4];
  longint writer_pack_loads [3];
  longint output_pack_loads [7];

  // would-be enables and macro accesses
  longint beat_gate_open;
  longint macro_access [8];
  logic   macro_ce [8];

  assign macro_ce[0] = k_ram0.ce;
  assign macro_ce[1] = k_ram1.ce;
  assign macro_ce[2] = s_bank0.ce;
  assign macro_ce[3] = s_bank1.ce;
  assign macro_ce[4] = s_bank2.ce;
  assign macro_ce[5] = s_bank3.ce;
  assign macro_ce[6] = v_ram0.ce;
  assign macro_ce[7] = v_ram1.ce;

  // stream input and job control
  assign single_clock[STREAM_BEAT_DATA] = CORE;
  assign single_load[STREAM_BEAT_DATA] = u_stream_in.beat_in;
  assign single_clock[STREAM_BEAT_USER] = CORE;
  assign single_load[STREAM_BEAT_USER] = rst | u_stream_in.beat_in;
  assign single_clock[STREAM_K_WRITE] = CORE;
  assign single_load[STREAM_K_WRITE] = u_stream_in.k_take;
  assign single_clock[STREAM_V_WRITE] = CORE;
  assign single_load[STREAM_V_WRITE] = u_stream_in.v_take;
  assign single_clock[STREAM_UNIT] = CORE;
  assign single_load[STREAM_UNIT] = rst | u_stream_in.unit_beat;
  assign single_clock[STREAM_TILES] = CORE;
  assign single_load[STREAM_TILES] = rst | (u_stream_in.tile_take & u_stream_in.complete);
  assign single_clock[JOB_SCALE] = CORE;
  assign single_load[JOB_SCALE] = rst | u_job_ctrl.start_ok;
  assign single_clock[JOB_CYCLES] = CORE;
  assign single_load[JOB_CYCLES] = rst | u_job_ctrl.job_end;
  assign single_clock[JOB_ROWS] = CORE;
  assign single_load[JOB_ROWS] = rst | u_job_ctrl.start_ok | u_job_ctrl.row_complete | u_job_ctrl.row_out;

  // score array and writer
  assign single_clock[SCORE_CAPTURE] = SCORE;
  assign single_load[SCORE_CAPTURE] = u_score_array.acc_done & ~u_score_array.cap_valid;
  assign single_clock[SCORE_S1] = SCORE;
  assign single_load[SCORE_S1] = u_score_array.fire;
  assign single_clock[SCORE_S2] = SCORE;
  assign single_load[SCORE_S2] = u_score_array.s1_valid;
  assign single_clock[SCORE_S3] = SCORE;
  assign single_load[SCORE_S3] = u_score_array.s2_valid;
  assign single_clock[SCORE_ACC] = SCORE;
  assign single_load[SCORE_ACC] = u_score_array.s3_valid;
  assign single_clock[WRITER_A] = SCORE;
  assign single_load[WRITER_A] = u_score_writer.advance & u_score_writer.cap_valid;
  assign single_clock[WRITER_B] = SCORE;
  assign single_load[WRITER_B] = u_score_writer.advance & u_score_writer.a_valid;
  assign single_clock[WRITER_C] = SCORE;
  assign single_load[WRITER_C] = u_score_writer.advance & u_score_writer.b_valid;
  assign single_clock[WRITER_D] = SCORE;
  assign single_load[WRITER_D] = u_score_writer.advance & u_score_writer.c_valid;
  assign single_clock[WRITER_MAX] = SCORE;
  assign single_load[WRITER_MAX] = u_score_writer.advance & u_score_writer.d_valid;
  assign single_clock[WRITER_ROW_MAX] = SCORE;
  assign single_load[WRITER_ROW_MAX] = u_score_writer.advance & u_score_writer.d_valid & (u_score_writer.key == 7'd127);
  assign single_clock[WRITER_Q0] = SCORE;
  assign single_load[WRITER_Q0] = (u_score_writer.push & (~u_score_writer.q0_valid | u_score_writer.pop)) | u_score_writer.pop;
  assign single_clock[WRITER_Q1] = SCORE;
  assign single_load[WRITER_Q1] = u_score_writer.push & u_score_writer.q0_valid & ~u_score_writer.pop;

  // softmax and reciprocal
  assign single_clock[SOFTMAX_ROW_MAX] = SOFTMAX;
  assign single_load[SOFTMAX_ROW_MAX] = u_softmax.start;
  assign single_clock[SOFTMAX_SCORE_WORD] = SOFTMAX;
  assign single_load[SOFTMAX_SCORE_WORD] = u_softmax.sr_rvalid;
  assign single_clock[SOFTMAX_EXP2] = SOFTMAX;
  assign single_load[SOFTMAX_EXP2] = 1'b1;
  assign single_clock[SOFTMAX_ROW_SUM] = SOFTMAX;
  assign single_load[SOFTMAX_ROW_SUM] = u_softmax.start | u_softmax.sw_req;
  assign single_clock[RECIP_RESULT] = SOFTMAX;
  assign single_load[RECIP_RESULT] = u_reciprocal.busy & (u_reciprocal.count == 5'd18);
  assign single_clock[RECIP_DIVISOR] = SOFTMAX;
  assign single_load[RECIP_DIVISOR] = u_reciprocal.start;
  assign single_clock[RECIP_REMAINDER] = SOFTMAX;
  assign single_load[RECIP_REMAINDER] = u_reciprocal.start | (u_reciprocal.busy & (u_reciprocal.count != 5'd18));
  assign single_clock[RECIP_QUOTIENT] = SOFTMAX;
  assign single_load[RECIP_QUOTIENT] = ~u_reciprocal.start & u_reciprocal.busy & (u_reciprocal.count != 5'd18);

  // value array, output stage and FIFO
  assign single_clock[VALUE_CAPTURE_ACC] = VALUE;
  assign single_load[VALUE_CAPTURE_ACC] = u_value_array.acc_done & ~u_value_array.cap_valid;
  assign single_clock[VALUE_CAPTURE_RECIP] = VALUE;
  assign single_load[VALUE_CAPTURE_RECIP] = u_value_array.acc_done & ~u_value_array.cap_valid & u_value_array.acc_pass0;
  assign single_clock[VALUE_FETCH] = VALUE;
  assign single_load[VALUE_FETCH] = u_value_array.fetch_load;
  assign single_clock[VALUE_S1] = VALUE;
  assign single_load[VALUE_S1] = u_value_array.fire;
  assign single_clock[VALUE_S2] = VALUE;
  assign single_load[VALUE_S2] = u_value_array.s1_valid;
  assign single_clock[VALUE_S3] = VALUE;
  assign single_load[VALUE_S3] = u_value_array.s2_valid;
  assign single_clock[VALUE_ACC] = VALUE;
  assign single_load[VALUE_ACC] = u_value_array.s3_valid;
  assign single_clock[OUTPUT_A] = VALUE;
  assign single_load[OUTPUT_A] = u_output_stage.advance & u_output_stage.cap_valid;
  assign single_clock[OUTPUT_B] = VALUE;
  assign single_load[OUTPUT_B] = u_output_stage.advance & u_output_stage.a_valid;
  assign single_clock[OUTPUT_C] = VALUE;
  assign single_load[OUTPUT_C] = u_output_stage.advance & u_output_stage.b_valid;
  assign single_clock[OUTPUT_D] = VALUE;
  assign single_load[OUTPUT_D] = u_output_stage.advance & u_output_stage.c_valid;
  assign single_clock[FIFO_TDATA] = VALUE;
  assign single_load[FIFO_TDATA] = u_out_fifo.pop;

  initial begin
    edges = '{default: 0};
    single_loads = '{default: 0};
    qbuf_loads = '{default: '{default: 0}};
    slot_max_loads = '{default: 0};
    slot_sum_loads = '{default: 0};
    fifo_loads = '{default: 0};
    prob_loads = '{default: 0};
    writer_pack_loads = '{default: 0};
    output_pack_loads = '{default: 0};
    beat_gate_open = 0;
    macro_access = '{default: 0};
  end

  // Counts are taken at each rising edge of core_clk from the values before
  // it, so a group behind a unit gate loads only where the gate's enable is
  // also high.
  always @(posedge core_clk) begin
    for (int clock = 0; clock < 4; clock++) begin
      if (running[clock] === 1'b1)
        edges[clock]++;
    end

    for (int group = 0; group < SINGLE_COUNT; group++) begin
      if (running[single_clock[group]] === 1'b1 && single_load[group] === 1'b1)
        single_loads[group]++;
    end

    for (int row = 0; row < 2; row++)
      for (int beat = 0; beat < 4; beat++)
        if ((u_query_buffer.wr_en && u_query_buffer.fill == row && u_query_buffer.wr_beat == beat) === 1'b1)
          qbuf_loads[row][beat]++;

    if (running[SOFTMAX] === 1'b1) begin
      for (int slot = 0; slot < 32; slot++) begin
        if ((u_slot_table.max_wr_en && u_slot_table.max_wr_slot == slot) === 1'b1)
          slot_max_loads[slot]++;
        if ((u_slot_table.sum_wr_en && u_slot_table.sum_wr_slot == slot) === 1'b1)
          slot_sum_loads[slot]++;
      end
    end

    if (running[VALUE] === 1'b1) begin
      for (int entry = 0; entry < 16; entry++)
        if ((u_out_fifo.push && u_out_fifo.wr_ptr[3:0] == entry) === 1'b1)
          fifo_loads[entry]++;
      for (int entry = 0; entry < 4; entry++)
        if ((u_value_array.vr_rvalid && u_value_array.prob_wr_ptr == entry) === 1'b1)
          prob_loads[entry]++;
      for (int field = 0; field < 7; field++)
        if ((u_output_stage.advance && u_output_stage.d_valid && u_output_stage.position == field) === 1'b1)
          output_pack_loads[field]++;
    end

    if (running[SCORE] === 1'b1) begin
      for (int field = 0; field < 3; field++)
        if ((u_score_writer.advance && u_score_writer.d_valid && u_score_writer.key[1:0] == field) === 1'b1)
          writer_pack_loads[field]++;
    end

    if ((u_stream_in.s_axis_tready | rst) === 1'b1)
      beat_gate_open++;

    for (int macro = 0; macro < 8; macro++)
      if (macro_ce[macro] === 1'b1)
        macro_access[macro]++;
  end

  // report
  function automatic string clock_name(int clock);
    case (clock)
      CORE: return "core_clk";
      SCORE: return "score_clk";
      SOFTMAX: return "softmax_clk";
      default: return "value_clk";
    endcase
  endfunction

  function automatic void group_line(string name, int clock, int flops, int gates, string registers);
    $display("CENSUS %s %s %0d %0d %s", name, clock_name(clock), flops, gates, registers);
  endfunction

  function automatic void single_line(string name, single_t group, int flops, string registers);
    group_line(name, single_clock[group], flops, 1, registers);
    $display("LOADS %s all %0d", name, single_loads[group]);
  endfunction

  final begin
    for (int clock = 0; clock < 4; clock++)
      $display("EDGES %s %0d", clock_name(clock), edges[clock]);
    $display("ENABLE score_gate %0d", edges[SCORE]);
    $display("ENABLE softmax_gate %0d", edges[SOFTMAX]);
    $display("ENABLE value_gate %0d", edges[VALUE]);
    $display("ENABLE stream_beat_gate %0d", beat_gate_open);
    $display("ACCESS k_ram0 %0d", macro_access[0]);
    $display("ACCESS k_ram1 %0d", macro_access[1]);
    $display("ACCESS s_bank0 %0d", macro_access[2]);
    $display("ACCESS s_bank1 %0d", macro_access[3]);
    $display("ACCESS s_bank2 %0d", macro_access[4]);
    $display("ACCESS s_bank3 %0d", macro_access[5]);
    $display("ACCESS v_ram0 %0d", macro_access[6]);
    $display("ACCESS v_ram1 %0d", macro_access[7]);

    group_line("query_buffer", CORE, $bits(u_query_buffer.beats), 8, "u_query_buffer.beats");
    for (int row = 0; row < 2; row++)
      for (int beat = 0; beat < 4; beat++)
        $display("LOADS query_buffer row%0d.beat%0d %0d", row, beat, qbuf_loads[row][beat]);

    group_line("slot_table_max", SOFTMAX, $bits(u_slot_table.row_max), 32, "u_slot_table.row_max");
    for (int slot = 0; slot < 32; slot++)
      $display("LOADS slot_table_max slot%0d %0d", slot, slot_max_loads[slot]);
    group_line("slot_table_sum", SOFTMAX, $bits(u_slot_table.row_sum), 32, "u_slot_table.row_sum");
    for (int slot = 0; slot < 32; slot++)
      $display("LOADS slot_table_sum slot%0d %0d", slot, slot_sum_loads[slot]);

    group_line("out_fifo_entries", VALUE, $bits(u_out_fifo.entry), 16, "u_out_fifo.entry");
    for (int entry = 0; entry < 16; entry++)
      $display("LOADS out_fifo_entries entry%0d %0d", entry, fifo_loads[entry]);
    single_line("m_axis_tdata", FIFO_TDATA, $bits(u_out_fifo.m_axis_tdata), "u_out_fifo.m_axis_tdata");

    single_line("cap_scores", SCORE_CAPTURE, $bits(u_score_array.cap_scores), "u_score_array.cap_scores");
    single_line("cap_acc", VALUE_CAPTURE_ACC, $bits(u_value_array.cap_acc), "u_value_array.cap_acc");
    single_line("cap_recip", VALUE_CAPTURE_RECIP, $bits(u_value_array.cap_recip), "u_value_array.cap_recip");
    single_line("recip", RECIP_RESULT, $bits(u_reciprocal.recip), "u_reciprocal.recip");
    single_line("recip_divisor", RECIP_DIVISOR, $bits(u_reciprocal.divisor), "u_reciprocal.divisor");
    single_line("recip_remainder", RECIP_REMAINDER, $bits(u_reciprocal.remainder), "u_reciprocal.remainder");
    single_line("recip_quotient", RECIP_QUOTIENT, $bits(u_reciprocal.quotient), "u_reciprocal.quotient");

    single_line("beat_data", STREAM_BEAT_DATA, $bits(u_stream_in.beat_data), "u_stream_in.beat_data");
    single_line("beat_user_last", STREAM_BEAT_USER, $bits(u_stream_in.beat_user) + $bits(u_stream_in.beat_last),
                "u_stream_in.beat_user,u_stream_in.beat_last");
    single_line("k_write", STREAM_K_WRITE, $bits(u_stream_in.k_wr_addr) + $bits(u_stream_in.k_wr_data),
                "u_stream_in.k_wr_addr,u_stream_in.k_wr_data");
    single_line("v_write", STREAM_V_WRITE, $bits(u_stream_in.v_wr_addr) + $bits(u_stream_in.v_wr_data),
                "u_stream_in.v_wr_addr,u_stream_in.v_wr_data");
    single_line("stream_unit", STREAM_UNIT, $bits(u_stream_in.unit_kind) + $bits(u_stream_in.unit_count),
                "u_stream_in.unit_kind,u_stream_in.unit_count");
    single_line("stream_tiles", STREAM_TILES, $bits(u_stream_in.k_tiles) + $bits(u_stream_in.v_tiles),
                "u_stream_in.k_tiles,u_stream_in.v_tiles");
    single_line("job_scale", JOB_SCALE, $bits(u_job_ctrl.score_scale), "u_job_ctrl.score_scale");
    single_line("job_cycles", JOB_CYCLES, $bits(u_job_ctrl.cycles), "u_job_ctrl.cycles");
    single_line("job_rows", JOB_ROWS, $bits(u_job_ctrl.rows_in) + $bits(u_job_ctrl.rows_out),
                "u_job_ctrl.rows_in,u_job_ctrl.rows_out");

    single_line("score_s1", SCORE_S1, $bits(u_score_array.s1_query) + $bits(u_score_array.s1_first)
                + $bits(u_score_array.s1_last) + $bits(u_score_array.s1_high) + $bits(u_score_array.s1_part),
                "u_score_array.s1_query,u_score_array.s1_first,u_score_array.s1_last,u_score_array.s1_high,u_score_array.s1_part");
    single_line("score_s2", SCORE_S2, $bits(u_score_array.s2_query) + $bits(u_score_array.s2_k)
                + $bits(u_score_array.s2_first) + $bits(u_score_array.s2_last),
                "u_score_array.s2_query,u_score_array.s2_k,u_score_array.s2_first,u_score_array.s2_last");
    single_line("score_s3", SCORE_S3, $bits(u_score_array.s3_prod) + $bits(u_score_array.s3_first)
                + $bits(u_score_array.s3_last), "u_score_array.s3_prod,u_score_array.s3_first,u_score_array.s3_last");
    single_line("score_acc", SCORE_ACC, $bits(u_score_array.acc), "u_score_array.acc");
    single_line("writer_a", WRITER_A, $bits(u_score_writer.a_raw), "u_score_writer.a_raw");
    single_line("writer_b", WRITER_B, $bits(u_score_writer.b_low) + $bits(u_score_writer.b_high),
                "u_score_writer.b_low,u_score_writer.b_high");
    single_line("writer_c", WRITER_C, $bits(u_score_writer.c_product), "u_score_writer.c_product");
    single_line("writer_d", WRITER_D, $bits(u_score_writer.d_score), "u_score_writer.d_score");
    group_line("writer_pack", SCORE, $bits(u_score_writer.pack), 3, "u_score_writer.pack");
    for (int field = 0; field < 3; field++)
      $display("LOADS writer_pack field%0d %0d", field, writer_pack_loads[field]);
    single_line("writer_running_max", WRITER_MAX, $bits(u_score_writer.running_max), "u_score_writer.running_max");
    single_line("writer_max_out", WRITER_ROW_MAX, $bits(u_score_writer.max_wr_data) + $bits(u_score_writer.max_wr_slot),
                "u_score_writer.max_wr_data,u_score_writer.max_wr_slot");
    single_line("writer_queue0", WRITER_Q0, $bits(u_score_writer.q0_last) + $bits(u_score_writer.q0_bank)
                + $bits(u_score_writer.q0_addr) + $bits(u_score_writer.q0_data),
                "u_score_writer.q0_last,u_score_writer.q0_bank,u_score_writer.q0_addr,u_score_writer.q0_data");
    single_line("writer_queue1", WRITER_Q1, $bits(u_score_writer.q1_last) + $bits(u_score_writer.q1_bank)
                + $bits(u_score_writer.q1_addr) + $bits(u_score_writer.q1_data),
                "u_score_writer.q1_last,u_score_writer.q1_bank,u_score_writer.q1_addr,u_score_writer.q1_data");

    single_line("softmax_row_max", SOFTMAX_ROW_MAX, $bits(u_softmax.row_max), "u_softmax.row_max");
    single_line("softmax_score_word", SOFTMAX_SCORE_WORD, $bits(u_softmax.score_word), "u_softmax.score_word");
    single_line("softmax_exp2", SOFTMAX_EXP2, 4 * ($bits(u_softmax.g_lane[0].u_exp2.delta) + $bits(u_softmax.g_lane[0].u_exp2.scaled)
                + $bits(u_softmax.g_lane[0].u_exp2.y_zero) + $bits(u_softmax.g_lane[0].u_exp2.y_shift) + $bits(u_softmax.g_lane[0].u_exp2.y_frac)
                + $bits(u_softmax.g_lane[0].u_exp2.t_zero) + $bits(u_softmax.g_lane[0].u_exp2.t_shift) + $bits(u_softmax.g_lane[0].u_exp2.t_base)
                + $bits(u_softmax.g_lane[0].u_exp2.t_step) + $bits(u_softmax.g_lane[0].u_exp2.t_rest)
                + $bits(u_softmax.g_lane[0].u_exp2.c_zero) + $bits(u_softmax.g_lane[0].u_exp2.c_shift) + $bits(u_softmax.g_lane[0].u_exp2.c_base)
                + $bits(u_softmax.g_lane[0].u_exp2.c_corr) + $bits(u_softmax.g_lane[0].u_exp2.m_zero) + $bits(u_softmax.g_lane[0].u_exp2.m_shift)
                + $bits(u_softmax.g_lane[0].u_exp2.m_mant) + $bits(u_softmax.g_lane[0].u_exp2.prob)), "u_softmax.g_lane");
    single_line("softmax_row_sum", SOFTMAX_ROW_SUM, $bits(u_softmax.row_sum), "u_softmax.row_sum");

    single_line("value_fetch_address", VALUE_FETCH, $bits(u_value_array.vr_bank) + $bits(u_value_array.vr_addr),
                "u_value_array.vr_bank,u_value_array.vr_addr");
    group_line("value_prob_fifo", VALUE, $bits(u_value_array.prob_fifo), 4, "u_value_array.prob_fifo");
    for (int entry = 0; entry < 4; entry++)
      $display("LOADS value_prob_fifo entry%0d %0d", entry, prob_loads[entry]);
    single_line("value_s1", VALUE_S1, $bits(u_value_array.s1_prob) + $bits(u_value_array.s1_first) + $bits(u_value_array.s1_last)
                + $bits(u_value_array.s1_pass0) + $bits(u_value_array.s1_high) + $bits(u_value_array.s1_part),
                "u_value_array.s1_prob,u_value_array.s1_first,u_value_array.s1_last,u_value_array.s1_pass0,u_value_array.s1_high,u_value_array.s1_part");
    single_line("value_s2", VALUE_S2, $bits(u_value_array.s2_prob) + $bits(u_value_array.s2_v) + $bits(u_value_array.s2_first)
                + $bits(u_value_array.s2_last) + $bits(u_value_array.s2_pass0),
                "u_value_array.s2_prob,u_value_array.s2_v,u_value_array.s2_first,u_value_array.s2_last,u_value_array.s2_pass0");
    single_line("value_s3", VALUE_S3, $bits(u_value_array.s3_prod) + $bits(u_value_array.s3_first) + $bits(u_value_array.s3_last)
                + $bits(u_value_array.s3_pass0),
                "u_value_array.s3_prod,u_value_array.s3_first,u_value_array.s3_last,u_value_array.s3_pass0");
    single_line("value_acc", VALUE_ACC, $bits(u_value_array.acc), "u_value_array.acc");
    single_line("output_a", OUTPUT_A, $bits(u_output_stage.a_acc) + $bits(u_output_stage.a_recip),
                "u_output_stage.a_acc,u_output_stage.a_recip");
    single_line("output_b", OUTPUT_B, $bits(u_output_stage.b_low) + $bits(u_output_stage.b_high),
                "u_output_stage.b_low,u_output_stage.b_high");
    single_line("output_c", OUTPUT_C, $bits(u_output_stage.c_product), "u_output_stage.c_product");
    single_line("output_d", OUTPUT_D, $bits(u_output_stage.d_byte), "u_output_stage.d_byte");
    group_line("output_pack", VALUE, $bits(u_output_stage.pack), 7, "u_output_stage.pack");
    for (int field = 0; field < 7; field++)
      $display("LOADS output_pack field%0d %0d", field, output_pack_loads[field]);
    $display("CENSUS END");
  end

endmodule

bind attn_engine attn_census u_census (
  .core_clk(core_clk),
  .rst(rst),
  .scan_en(scan_en),
  .score_gate_en(score_gate_en),
  .softmax_gate_en(softmax_gate_en),
  .value_gate_en(value_gate_en)
);
