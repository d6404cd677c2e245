module sic_adapt
  import sic_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // frame state from the sequencer
  input  logic       frame_start,
  input  logic [1:0] frame_group,
  input  logic       frame_read,
  input  logic [1:0] read_group,
  input  logic       frame_freeze,

  // error signs of one branch from the residual unit
  input  logic       error_write,
  input  logic       error_branch,
  input  logic       error_parity,
  input  logic [1:0] error_sign,

  // lane control, registered beside the sequencer's
  output logic       update,
  output logic       sign_write,
  output logic [3:0] frame_error_sign
);

  // frames since the core reset, saturating at three
  logic [1:0] frames_started;
  logic       adapting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_started <= '0;
    end else if (frame_start && frames_started != 2'd3) begin
      frames_started <= frames_started + 1'b1;
    end
  end

  assign adapting = frames_started == 2'd3 && !frame_freeze;

  // group n mod 4 is updated, group (n + 2) mod 4 stores its data signs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update <= 1'b0;
      sign_write <= 1'b0;
    end else begin
      update <= frame_read && adapting && read_group == frame_group;
      sign_write <= frame_read && read_group == {~frame_group[1], frame_group[0]};
    end
  end

  // error signs by sample parity
  logic [3:0] error_store [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_store[0] <= '0;
      error_store[1] <= '0;
    end else if (error_write && error_branch) begin
      error_store[error_parity][3:2] <= error_sign;
    end else if (error_write) begin
      error_store[error_parity][1:0] <= error_sign;
    end
  end

  // a starting frame n reads the entry of n - 2, which has the parity of n
  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_error_sign <= error_store[~frame_group[0]];
    end
  end

endmodule
