module sic_lane
  import sic_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // frame control from the elbow
  input  logic                      frame_read,
  input  logic                      tap_read,
  input  logic [TAP_ADDR_W-1:0]     slot,
  input  logic [HISTORY_ADDR_W-1:0] history_base,
  input  logic                      update,
  input  logic                      sign_write,
  input  logic [STEP_W-1:0]         step,
  input  logic [3:0]                error_sign,

  // history broadcast from the arm register
  input  logic                      history_write,
  input  logic [HISTORY_ADDR_W-1:0] history_address,
  input  logic [HISTORY_WORD_W-1:0] history_data,

  output logic [LANE_ACC_W-1:0]     sum_i,
  output logic [LANE_ACC_W-1:0]     sum_q,
  output logic [TAP_WORD_W-1:0]     tap_word
);

  // control copies
  logic                      frame_read_q;
  logic                      tap_read_q;
  logic                      update_q;
  logic                      sign_write_q;
  logic [TAP_ADDR_W-1:0]     slot_q;
  logic [HISTORY_ADDR_W-1:0] history_base_q;
  logic [STEP_W-1:0]         step_q;
  logic [3:0]                error_sign_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_read_q <= 1'b0;
      tap_read_q <= 1'b0;
      update_q <= 1'b0;
      sign_write_q <= 1'b0;
    end else begin
      frame_read_q <= frame_read;
      tap_read_q <= tap_read;
      update_q <= update;
      sign_write_q <= sign_write;
    end
  end

  always_ff @(posedge clk) begin
    slot_q <= slot;
    history_base_q <= history_base;
    step_q <= step;
    error_sign_q <= error_sign;
  end

  // zero sweep address, counting only in reset
  logic [HISTORY_ADDR_W-1:0] sweep;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      sweep <= '0;
    end else begin
      sweep <= sweep + 1'b1;
    end
  end

  // pipeline state after the bank inputs are registered
  logic [2:1]            tap_busy;
  logic [5:1]            frame_busy;
  logic [3:1]            update_busy;
  logic [3:1]            sign_busy;
  logic                  history_pending;
  logic [TAP_ADDR_W-1:0] slot_d1;
  logic [TAP_ADDR_W-1:0] slot_d2;
  logic [TAP_ADDR_W-1:0] slot_d3;
  logic                  first_d4;
  logic                  first_d5;

  // clock gate
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = !rst_n || tap_read_q || (|tap_busy) || (|frame_busy[5:3]) || history_write || history_pending;

  sic_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      tap_busy <= '0;
      frame_busy <= '0;
      update_busy <= '0;
      sign_busy <= '0;
      history_pending <= 1'b0;
    end else begin
      tap_busy <= {tap_busy[1], tap_read_q};
      frame_busy <= {frame_busy[4:1], frame_read_q};
      update_busy <= {update_busy[2:1], update_q};
      sign_busy <= {sign_busy[2:1], sign_write_q};
      history_pending <= history_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    slot_d1 <= slot_q;
    slot_d2 <= slot_d1;
    slot_d3 <= slot_d2;
    first_d4 <= slot_d3[TAP_ADDR_W-1:1] == '0;
    first_d5 <= first_d4;
  end

  // history bank
  logic                      history_ren;
  logic [HISTORY_ADDR_W-1:0] history_raddr;
  logic                      history_wen;
  logic [HISTORY_ADDR_W-1:0] history_waddr;
  logic [HISTORY_WORD_W-1:0] history_wdata;
  logic [HISTORY_WORD_W-1:0] history_word;

  assign history_ren = frame_read_q && rst_n;
  assign history_raddr = history_base_q - HISTORY_ADDR_W'(LANE);
  assign history_wen = history_write || !rst_n;
  assign history_waddr = rst_n ? history_address : sweep;
  assign history_wdata = rst_n ? history_data : '0;

  sic_rf_64x64 u_history_bank (
    .clk(gated_clk),
`ifdef SIC_LOW_POWER
    .free_clk(clk),
    .lane_enable(gate_enable),
    .test_enable(scan_en),
`endif
    .ren(history_ren),
    .raddr(history_raddr),
    .wen(history_wen),
    .waddr(history_waddr),
    .wdata(history_wdata),
    .rdata(history_word)
  );

  // tap bank
  logic                  tap_ren;
  logic                  tap_wen;
  logic [TAP_ADDR_W-1:0] tap_waddr;
  logic [TAP_WORD_W-1:0] tap_wdata;
  logic                  update_wen;
  logic [TAP_ADDR_W-1:0] update_waddr;
  logic [TAP_WORD_W-1:0] update_wdata;

  assign tap_ren = tap_read_q && rst_n;
  assign tap_wen = update_wen || !rst_n;
  assign tap_waddr = rst_n ? update_waddr : sweep[TAP_ADDR_W-1:0];
  assign tap_wdata = rst_n ? update_wdata : '0;

  sic_rf_32x46 u_tap_bank (
    .clk(gated_clk),
`ifdef SIC_LOW_POWER
    .free_clk(clk),
    .lane_enable(gate_enable),
    .test_enable(scan_en),
`endif
    .ren(tap_ren),
    .raddr(slot_q),
    .wen(tap_wen),
    .waddr(tap_waddr),
    .wdata(tap_wdata),
    .rdata(tap_word)
  );

  // sample of the stream that the step reads
  logic [2*SAMPLE_W-1:0] sample;
  logic                  data_conjugate;

  assign sample = slot_d3[TAP_ADDR_W-1] ? history_word[HISTORY_WORD_W-1:2*SAMPLE_W] : history_word[2*SAMPLE_W-1:0];
  assign data_conjugate = slot_d3[3] && (slot_d3[2] || slot_d3[1]);

  sic_tap_update u_update (
    .clk(gated_clk),
    .read_slot(slot_d2),
    .error_sign(error_sign_q),
    .data_slot(slot_d3),
    .sign_write(sign_busy[3]),
    .sample_sign({sample[2*SAMPLE_W-1], sample[SAMPLE_W-1]}),
    .update(update_busy[3]),
    .tap(tap_word),
    .step(step_q),
    .wen(update_wen),
    .waddr(update_waddr),
    .wdata(update_wdata)
  );

  // complex product, truncated operands
  logic signed [PRODUCT_W-1:0] product_i;
  logic signed [PRODUCT_W-1:0] product_q;

  sic_cmul u_cmul (
    .clk(gated_clk),
    .tap_i(tap_word[TAP_W-1 -: OPERAND_W]),
    .tap_q(tap_word[TAP_WORD_W-1 -: OPERAND_W]),
    .sample_i(sample[SAMPLE_W-1 -: OPERAND_W]),
    .sample_q(sample[2*SAMPLE_W-1 -: OPERAND_W]),
    .conjugate(data_conjugate),
    .product_i(product_i),
    .product_q(product_q)
  );

  // branch accumulators
  // the two branches alternate, so the pair rotates each cycle and the
  // register that the tree reads always holds the branch just finished
  logic [LANE_ACC_W-1:0] other_i;
  logic [LANE_ACC_W-1:0] other_q;
  logic [LANE_ACC_W-1:0] product_i_wide;
  logic [LANE_ACC_W-1:0] product_q_wide;

  assign product_i_wide = {{(LANE_ACC_W - PRODUCT_W){product_i[PRODUCT_W-1]}}, product_i};
  assign product_q_wide = {{(LANE_ACC_W - PRODUCT_W){product_q[PRODUCT_W-1]}}, product_q};

  always_ff @(posedge gated_clk) begin
    sum_i <= (first_d5 ? '0 : other_i) + product_i_wide;
    sum_q <= (first_d5 ? '0 : other_q) + product_q_wide;
    other_i <= sum_i;
    other_q <= sum_q;
  end

endmodule
