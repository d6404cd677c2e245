module sic_cmul
  import sic_pkg::*;
(
  input  logic                        clk,
  input  logic signed [OPERAND_W-1:0] tap_i,
  input  logic signed [OPERAND_W-1:0] tap_q,
  input  logic signed [OPERAND_W-1:0] sample_i,
  input  logic signed [OPERAND_W-1:0] sample_q,
  input  logic                        conjugate,
  output logic signed [PRODUCT_W-1:0] product_i,
  output logic signed [PRODUCT_W-1:0] product_q
);

  // each real product is kept as two partial products over the upper
  // (signed) and lower (unsigned) half of the sample operand, so the first
  // stage holds only a 12 by 6 multiplier behind the stream select
  localparam int HALF_W = OPERAND_W / 2;
  localparam int PARTIAL_W = OPERAND_W + HALF_W;

  logic signed [HALF_W-1:0] sample_i_high;
  logic signed [HALF_W-1:0] sample_q_high;
  logic signed [HALF_W:0]   sample_i_low;
  logic signed [HALF_W:0]   sample_q_low;

  assign sample_i_high = sample_i[OPERAND_W-1:HALF_W];
  assign sample_q_high = sample_q[OPERAND_W-1:HALF_W];
  assign sample_i_low = {1'b0, sample_i[HALF_W-1:0]};
  assign sample_q_low = {1'b0, sample_q[HALF_W-1:0]};

  // partial products
  logic signed [PARTIAL_W-1:0] ac_high;
  logic signed [PARTIAL_W-1:0] ac_low;
  logic signed [PARTIAL_W-1:0] bd_high;
  logic signed [PARTIAL_W-1:0] bd_low;
  logic signed [PARTIAL_W-1:0] ad_high;
  logic signed [PARTIAL_W-1:0] ad_low;
  logic signed [PARTIAL_W-1:0] bc_high;
  logic signed [PARTIAL_W-1:0] bc_low;
  logic                        conjugate_q;

  always_ff @(posedge clk) begin
    ac_high <= tap_i * sample_i_high;
    ac_low <= tap_i * sample_i_low;
    bd_high <= tap_q * sample_q_high;
    bd_low <= tap_q * sample_q_low;
    ad_high <= tap_i * sample_q_high;
    ad_low <= tap_i * sample_q_low;
    bc_high <= tap_q * sample_i_high;
    bc_low <= tap_q * sample_i_low;
    conjugate_q <= conjugate;
  end

  // sum of four partial products, the last two negated on request
  // a negated term is inverted and its +1 goes into the free low bit of the
  // carry vector or into the final carry
  function automatic logic [PRODUCT_W-1:0] combine(
    input logic [PARTIAL_W-1:0] first_high,
    input logic [PARTIAL_W-1:0] first_low,
    input logic [PARTIAL_W-1:0] second_high,
    input logic [PARTIAL_W-1:0] second_low,
    input logic                 subtract
  );
    logic [PRODUCT_W-1:0] w;
    logic [PRODUCT_W-1:0] x;
    logic [PRODUCT_W-1:0] y;
    logic [PRODUCT_W-1:0] z;
    logic [PRODUCT_W-1:0] sum_1;
    logic [PRODUCT_W-1:0] carry_1;
    logic [PRODUCT_W-1:0] sum_2;
    logic [PRODUCT_W-1:0] carry_2;
    w = {first_high[PARTIAL_W-1], first_high, {HALF_W{1'b0}}};
    x = {{(PRODUCT_W - PARTIAL_W){first_low[PARTIAL_W-1]}}, first_low};
    y = {second_high[PARTIAL_W-1], second_high, {HALF_W{1'b0}}} ^ {PRODUCT_W{subtract}};
    z = {{(PRODUCT_W - PARTIAL_W){second_low[PARTIAL_W-1]}}, second_low} ^ {PRODUCT_W{subtract}};
    sum_1 = w ^ x ^ y;
    carry_1 = {(w[PRODUCT_W-2:0] & x[PRODUCT_W-2:0]) | (w[PRODUCT_W-2:0] & y[PRODUCT_W-2:0]) | (x[PRODUCT_W-2:0] & y[PRODUCT_W-2:0]), subtract};
    sum_2 = sum_1 ^ carry_1 ^ z;
    carry_2 = {(sum_1[PRODUCT_W-2:0] & carry_1[PRODUCT_W-2:0]) | (sum_1[PRODUCT_W-2:0] & z[PRODUCT_W-2:0]) | (carry_1[PRODUCT_W-2:0] & z[PRODUCT_W-2:0]), 1'b0};
    return sum_2 + carry_2 + PRODUCT_W'(subtract);
  endfunction

  // direct (ac - bd) + j(bc + ad), conjugate (ac + bd) + j(bc - ad)
  always_ff @(posedge clk) begin
    product_i <= combine(ac_high, ac_low, bd_high, bd_low, !conjugate_q);
    product_q <= combine(bc_high, bc_low, ad_high, ad_low, conjugate_q);
  end

endmodule
