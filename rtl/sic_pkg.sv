package sic_pkg;

  // sizing
  localparam int LANES = 10;
  localparam int DIRECT_TAPS = 5 * LANES;
  localparam int CONJ_TAPS = 3 * LANES;
  localparam int SLOTS = 32;
  localparam int STEPS = 16;
  localparam int FRAME_CYCLES = 36;
  localparam int SCAN_CHAINS = 31;
  localparam int NORTH_LANES = (LANES + 1) / 2;
  localparam int LANE_INDEX_W = 4;

  // sample and tap formats
  localparam int SAMPLE_W = 16;
  localparam int TAP_W = 23;
  localparam int OPERAND_W = 12;
  localparam int PRODUCT_W = 2 * OPERAND_W + 1;
  localparam int LANE_ACC_W = PRODUCT_W + 4;
  localparam int TREE_W = LANE_ACC_W + $clog2(LANES);
  localparam int ESTIMATE_SHIFT = 2 * (OPERAND_W - 1) - (SAMPLE_W - 1);

  // memories
  localparam int ALIGN_DEPTH = 256;
  localparam int ALIGN_ADDR_W = 8;
  localparam int HISTORY_DEPTH = 64;
  localparam int HISTORY_ADDR_W = 6;
  localparam int TAP_ADDR_W = 5;
  localparam int TAP_WORD_W = 2 * TAP_W;
  localparam int HISTORY_WORD_W = 4 * SAMPLE_W;
  localparam int STREAM_W = 4 * SAMPLE_W;

  // adaptation
  localparam int STEP_W = 16;
  localparam int WRITEBACK_DELAY = 3;
  localparam int ADAPT_DELAY = 2;
  localparam int DIRECT_STEPS = 5;
  localparam int CONJ_STEPS = 3;

  // register interface
  localparam int AXIL_ADDR_W = 12;
  localparam int AXIL_DATA_W = 32;
  localparam int REG_INFO = 12'h000;
  localparam int REG_CONTROL = 12'h004;
  localparam int REG_STEP = 12'h008;
  localparam int REG_DELAY = 12'h00C;
  localparam int REG_STATUS = 12'h010;
  localparam int TAP_WINDOW = 12'h400;
  localparam logic [STEP_W-1:0] STEP_RESET = 16'h0100;

  // minimum reset lengths in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 264;
  localparam int AXIL_RESET_CYCLES = 4;

endpackage
