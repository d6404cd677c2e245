module sic_residual
  import sic_pkg::*;
(
  input  logic                  clk,
  input  logic [TREE_W-1:0]     tree_sum_i,
  input  logic [TREE_W-1:0]     tree_sum_q,
  input  logic [2*SAMPLE_W-1:0] receive_sample,
  output logic [1:0]            error_sign,
  output logic [STREAM_W-1:0]   result_word
);

  localparam int ESTIMATE_W = TREE_W - ESTIMATE_SHIFT;
  localparam int DIFFERENCE_W = ESTIMATE_W + 1;
  localparam logic [SAMPLE_W-1:0] SAMPLE_HIGH = {1'b0, {(SAMPLE_W - 1){1'b1}}};
  localparam logic [SAMPLE_W-1:0] SAMPLE_LOW = {1'b1, {(SAMPLE_W - 1){1'b0}}};

  // y - ((s + 64) >> 7) is y + ~(s >> 7) + !s[6], one adder with a carry in
  function automatic logic [DIFFERENCE_W-1:0] difference(
    input logic [SAMPLE_W-1:0] receive,
    input logic [TREE_W-1:0]   sum
  );
    logic [DIFFERENCE_W-1:0] receive_wide;
    logic [DIFFERENCE_W-1:0] estimate_inverse;
    receive_wide = {{(DIFFERENCE_W - SAMPLE_W){receive[SAMPLE_W-1]}}, receive};
    estimate_inverse = ~{sum[TREE_W-1], sum[TREE_W-1:ESTIMATE_SHIFT]};
    return receive_wide + estimate_inverse + DIFFERENCE_W'(!sum[ESTIMATE_SHIFT-1]);
  endfunction

  function automatic logic [SAMPLE_W-1:0] saturate(input logic [DIFFERENCE_W-1:0] value);
    if (value[DIFFERENCE_W-1:SAMPLE_W-1] == '0 || value[DIFFERENCE_W-1:SAMPLE_W-1] == '1) begin
      return value[SAMPLE_W-1:0];
    end
    return value[DIFFERENCE_W-1] ? SAMPLE_LOW : SAMPLE_HIGH;
  endfunction

  logic [DIFFERENCE_W-1:0] difference_i;
  logic [DIFFERENCE_W-1:0] difference_q;

  assign difference_i = difference(receive_sample[SAMPLE_W-1:0], tree_sum_i);
  assign difference_q = difference(receive_sample[2*SAMPLE_W-1:SAMPLE_W], tree_sum_q);
  assign error_sign = {difference_q[DIFFERENCE_W-1], difference_i[DIFFERENCE_W-1]};

  // branch 0 waits a cycle for branch 1
  logic [2*SAMPLE_W-1:0] residual;
  logic [2*SAMPLE_W-1:0] residual_held;

  always_ff @(posedge clk) begin
    residual <= {saturate(difference_q), saturate(difference_i)};
    residual_held <= residual;
  end

  assign result_word = {residual, residual_held};

endmodule
