module sic_tap_update
  import sic_pkg::*;
(
  input  logic                  clk,

  // read cycle of the slot
  input  logic [TAP_ADDR_W-1:0] read_slot,
  input  logic [3:0]            error_sign,

  // data cycle of the slot
  input  logic [TAP_ADDR_W-1:0] data_slot,
  input  logic                  sign_write,
  input  logic [1:0]            sample_sign,
  input  logic                  update,
  input  logic [TAP_WORD_W-1:0] tap,
  input  logic [STEP_W-1:0]     step,

  // write-back request to the tap bank
  output logic                  wen,
  output logic [TAP_ADDR_W-1:0] waddr,
  output logic [TAP_WORD_W-1:0] wdata
);

  localparam int SUM_W = TAP_W + 1;
  localparam logic signed [TAP_W-1:0] TAP_HIGH = {1'b0, {(TAP_W - 1){1'b1}}};
  localparam logic signed [TAP_W-1:0] TAP_LOW = {1'b1, {(TAP_W - 1){1'b0}}};

  // data signs by step, written in frame m and read in frame m + 2
  logic [1:0] sign_store [STEPS];

  always_ff @(posedge clk) begin
    if (sign_write) begin
      sign_store[data_slot[TAP_ADDR_W-1:1]] <= sample_sign;
    end
  end

  // sign product of error and data
  logic [3:0] read_step;
  logic       read_conjugate;
  logic [1:0] data_sign;
  logic [1:0] branch_error;
  logic       real_first;
  logic       real_second;
  logic       imag_first;
  logic       imag_second;

  assign read_step = read_slot[TAP_ADDR_W-1:1];
  assign read_conjugate = read_step[2] && (read_step[1] || read_step[0]);
  assign data_sign = sign_store[read_step];
  assign branch_error = read_slot[0] ? error_sign[3:2] : error_sign[1:0];

  // each part is the sum of two sign products, so it is 0 where they differ
  // and takes the sign of the first where they agree
  assign real_first = branch_error[0] ^ data_sign[0];
  assign real_second = branch_error[1] ^ data_sign[1] ^ read_conjugate;
  assign imag_first = branch_error[1] ^ data_sign[0];
  assign imag_second = branch_error[0] ^ data_sign[1] ^ !read_conjugate;

  logic [1:0] increment_zero;
  logic [1:0] increment_negative;

  always_ff @(posedge clk) begin
    increment_zero <= {imag_first ^ imag_second, real_first ^ real_second};
    increment_negative <= {imag_first, real_first};
  end

  // saturating update by twice the step
  function automatic logic [TAP_W-1:0] update_part(
    input logic [TAP_W-1:0]  value,
    input logic              zero,
    input logic              negative,
    input logic [STEP_W-1:0] step_size
  );
    logic [SUM_W-1:0] magnitude;
    logic [SUM_W-1:0] addend;
    logic [SUM_W-1:0] sum;
    magnitude = {{(SUM_W - STEP_W - 1){1'b0}}, step_size, 1'b0};
    addend = zero ? '0 : (negative ? ~magnitude : magnitude);
    sum = {value[TAP_W-1], value} + addend + SUM_W'(negative && !zero);
    if (sum[SUM_W-1] == sum[SUM_W-2]) begin
      return sum[TAP_W-1:0];
    end
    return sum[SUM_W-1] ? TAP_LOW : TAP_HIGH;
  endfunction

  assign wen = update;
  assign waddr = data_slot;
  assign wdata[TAP_W-1:0] = update_part(tap[TAP_W-1:0], increment_zero[0], increment_negative[0], step);
  assign wdata[TAP_WORD_W-1:TAP_W] = update_part(tap[TAP_WORD_W-1:TAP_W], increment_zero[1], increment_negative[1], step);

endmodule
