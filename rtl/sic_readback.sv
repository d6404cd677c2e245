module sic_readback
  import sic_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // request from the register domain, a level with its address
  input  logic                             rb_req,
  input  logic [LANE_INDEX_W-1:0]          rb_lane,
  input  logic [TAP_ADDR_W-1:0]            rb_slot,
  output logic                             rb_ack,
  output logic [TAP_WORD_W-1:0]            rb_data,

  // tap bank read, merged into the sequencer's lane control
  input  logic                             window,
  output logic [LANES-1:0]                 read_lanes,
  output logic [TAP_ADDR_W-1:0]            read_slot,
  input  logic [LANES-1:0][TAP_WORD_W-1:0] tap_word
);

  // the word reaches the lane's read data register five cycles after the
  // request leaves here (sequencer, lane copy, bank inputs, macro, data)
  localparam int READ_CYCLES = 5;

  logic                   issue;
  logic [READ_CYCLES:1]   in_flight;
  logic [LANES-1:0]       lane_select;
  logic [TAP_WORD_W-1:0]  selected_word;

  assign issue = rb_req && !rb_ack && !(|in_flight) && window;
  assign read_slot = rb_slot;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign read_lanes[l] = issue && rb_lane == LANE_INDEX_W'(l);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[READ_CYCLES-1:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      lane_select <= read_lanes;
    end
  end

  always_comb begin
    selected_word = '0;
    for (int l = 0; l < LANES; l++) begin
      selected_word = selected_word | (tap_word[l] & {TAP_WORD_W{lane_select[l]}});
    end
  end

  // a request that fell while the read was in flight was cancelled, and its
  // word is dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_ack <= 1'b0;
    end else if (in_flight[READ_CYCLES] && rb_req) begin
      rb_ack <= 1'b1;
    end else if (!rb_req) begin
      rb_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_flight[READ_CYCLES] && rb_req) begin
      rb_data <= selected_word;
    end
  end

endmodule
