package attn_pkg;

  // sizes
  localparam int DIMS = 64;
  localparam int KEYS = 128;
  localparam int SLOTS = 32;
  localparam int SCORE_RAW_W = 22;
  localparam int VALUE_ACC_W = 24;
  localparam int SUM_W = 15;
  localparam int RECIP_W = 17;
  localparam int ROW_COUNT_W = 16;

  // log2(e) in UQ1.15
  localparam logic [15:0] LOG2E = 16'd47274;

  // 2^(-i/32) in UQ1.16, i = 0 to 31; the interpolation above entry 31 uses EXP2_HALF
  localparam logic [16:0] EXP2_TABLE [32] = '{
    17'd65536, 17'd64132, 17'd62757, 17'd61413, 17'd60097, 17'd58809, 17'd57549, 17'd56316,
    17'd55109, 17'd53928, 17'd52773, 17'd51642, 17'd50535, 17'd49452, 17'd48393, 17'd47356,
    17'd46341, 17'd45348, 17'd44376, 17'd43425, 17'd42495, 17'd41584, 17'd40693, 17'd39821,
    17'd38968, 17'd38133, 17'd37316, 17'd36516, 17'd35734, 17'd34968, 17'd34219, 17'd33486
  };
  localparam logic [16:0] EXP2_HALF = 17'd32768;

  // stream kinds
  localparam logic [1:0] TUSER_QUERY = 2'd0;
  localparam logic [1:0] TUSER_K_TILE = 2'd1;
  localparam logic [1:0] TUSER_V_TILE = 2'd2;
  localparam logic [1:0] TUSER_RESERVED = 2'd3;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CAPABILITY = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_ROW_COUNT = 12'h010;
  localparam logic [11:0] REG_SCORE_SCALE = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h01C;
  localparam logic [11:0] REG_ERROR = 12'h020;
  localparam logic [11:0] REG_CYCLES = 12'h024;
  localparam logic [11:0] REG_TILE_COUNT = 12'h028;

  localparam logic [31:0] ENGINE_ID = 32'h4154_4E01;
  localparam logic [15:0] SCORE_SCALE_RESET = 16'h0100;

  // error causes
  localparam int ERR_RESERVED_TUSER = 0;
  localparam int ERR_BAD_TLAST = 1;
  localparam int ERR_START_NO_TILE = 2;
  localparam int ERR_START_BUSY = 3;
  localparam int ERR_ZERO_ROWS = 4;
  localparam int ERR_QUERY_DROPPED = 5;
  localparam int ERR_COUNT = 6;

endpackage
