module sic_acc_tree
  import sic_pkg::*;
(
  input  logic                             clk,
`ifdef SIC_LOW_POWER
  // load enables of the carry-save level and of the sum
  input  logic [1:0]                       load,
`endif
  input  logic [LANES-1:0][LANE_ACC_W-1:0] lane_sum,
  output logic [TREE_W-1:0]                tree_sum
);

  localparam int GROUPS = LANES / 3;
  localparam int SINGLES = LANES % 3;
  localparam int VECTORS = 2 * GROUPS + SINGLES;

  logic [TREE_W-1:0] lane_wide [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_wide
    assign lane_wide[l] = {{(TREE_W - LANE_ACC_W){lane_sum[l][LANE_ACC_W-1]}}, lane_sum[l]};
  end

  // one carry-save level where the lane sums reach the elbow
  logic [TREE_W-1:0] vector [VECTORS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [TREE_W-1:0] a;
    logic [TREE_W-1:0] b;
    logic [TREE_W-1:0] c;

    assign a = lane_wide[3*g];
    assign b = lane_wide[3*g+1];
    assign c = lane_wide[3*g+2];

    always_ff @(posedge clk) begin
`ifdef SIC_LOW_POWER
      if (load[0]) begin
        vector[2*g] <= a ^ b ^ c;
        vector[2*g+1] <= {(a[TREE_W-2:0] & b[TREE_W-2:0]) | (a[TREE_W-2:0] & c[TREE_W-2:0]) | (b[TREE_W-2:0] & c[TREE_W-2:0]), 1'b0};
      end
`else
      vector[2*g] <= a ^ b ^ c;
      vector[2*g+1] <= {(a[TREE_W-2:0] & b[TREE_W-2:0]) | (a[TREE_W-2:0] & c[TREE_W-2:0]) | (b[TREE_W-2:0] & c[TREE_W-2:0]), 1'b0};
`endif
    end
  end

  for (genvar s = 0; s < SINGLES; s++) begin : g_single
    always_ff @(posedge clk) begin
`ifdef SIC_LOW_POWER
      if (load[0]) begin
        vector[2*GROUPS+s] <= lane_wide[3*GROUPS+s];
      end
`else
      vector[2*GROUPS+s] <= lane_wide[3*GROUPS+s];
`endif
    end
  end

  // sum of the vectors
  // every width holds the exact sum, so carries out of the top bit are dropped
  logic [TREE_W-1:0] total;

  always_comb begin
    total = '0;
    for (int v = 0; v < VECTORS; v++) begin
      total = total + vector[v];
    end
  end

  always_ff @(posedge clk) begin
`ifdef SIC_LOW_POWER
    if (load[1]) begin
      tree_sum <= total;
    end
`else
    tree_sum <= total;
`endif
  end

endmodule
