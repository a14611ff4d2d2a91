module attn_exp2 (
  input  logic        clk,
  input  logic [15:0] row_max,
  input  logic [15:0] score,
  output logic [7:0]  prob
);

  import attn_pkg::EXP2_TABLE;
  import attn_pkg::EXP2_HALF;
  import attn_pkg::LOG2E;

  typedef logic [10:0] step_table_t [32];

  function automatic step_table_t make_steps();
    step_table_t steps;
    for (int i = 0; i < 31; i++) begin
      steps[i] = 11'(EXP2_TABLE[i] - EXP2_TABLE[i + 1]);
    end
    steps[31] = 11'(EXP2_TABLE[31] - EXP2_HALF);
    return steps;
  endfunction

  localparam step_table_t EXP2_STEP = make_steps();

  logic [15:0] delta;
  logic [31:0] scaled;
  logic        y_zero;
  logic [3:0]  y_shift;
  logic [15:0] y_frac;
  logic        t_zero;
  logic [3:0]  t_shift;
  logic [16:0] t_base;
  logic [10:0] t_step;
  logic [10:0] t_rest;
  logic        c_zero;
  logic [3:0]  c_shift;
  logic [16:0] c_base;
  logic [21:0] c_corr;
  logic        m_zero;
  logic [3:0]  m_shift;
  logic [16:0] m_mant;

  logic        y_up;
  logic [24:0] y_next;
  logic        corr_up;
  logic [10:0] corr_round;
  logic [10:0] mant_shifted;
  logic        prob_up;
  logic [16:0] mant_mask;
  logic        mant_sticky;
  logic [9:0]  prob_round;

  // distance from the row max
  always_ff @(posedge clk) begin
    delta <= 16'(17'($signed(row_max)) - 17'($signed(score)));
  end

  // times log2(e)
  always_ff @(posedge clk) begin
    scaled <= delta * 32'(LOG2E);
  end

  // round to 16 fraction bits
  always_comb begin
    y_up = scaled[6] && (scaled[5:0] != 6'd0 || scaled[7]);
    y_next = scaled[31:7] + 25'(y_up);
  end

  always_ff @(posedge clk) begin
    y_zero <= (y_next[24:16] >= 9'd9);
    y_shift <= y_next[19:16];
    y_frac <= y_next[15:0];
  end

  // table entry and step
  always_ff @(posedge clk) begin
    t_zero <= y_zero;
    t_shift <= y_shift;
    t_base <= EXP2_TABLE[y_frac[15:11]];
    t_step <= EXP2_STEP[y_frac[15:11]];
    t_rest <= y_frac[10:0];
  end

  // interpolation
  always_ff @(posedge clk) begin
    c_zero <= t_zero;
    c_shift <= t_shift;
    c_base <= t_base;
    c_corr <= t_step * t_rest;
  end

  always_comb begin
    corr_up = c_corr[10] && (c_corr[9:0] != 10'd0 || c_corr[11]);
    corr_round = c_corr[21:11] + 11'(corr_up);
  end

  always_ff @(posedge clk) begin
    m_zero <= c_zero;
    m_shift <= c_shift;
    m_mant <= c_base - 17'(corr_round);
  end

  // scale by 2^-(8+n) to UQ0.8
  always_comb begin
    mant_shifted = 11'(m_mant >> (5'd7 + 5'(m_shift)));
    mant_mask = (17'd1 << (5'd7 + 5'(m_shift))) - 17'd1;
    mant_sticky = (m_mant & mant_mask) != 17'd0;
    prob_up = mant_shifted[0] && (mant_sticky || mant_shifted[1]);
    prob_round = mant_shifted[10:1] + 10'(prob_up);
  end

  always_ff @(posedge clk) begin
    if (m_zero) begin
      prob <= 8'd0;
    end else if (prob_round > 10'd255) begin
      prob <= 8'd255;
    end else begin
      prob <= prob_round[7:0];
    end
  end

endmodule
