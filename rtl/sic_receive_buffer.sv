module sic_receive_buffer
  import sic_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  // the core reset at the port, which closes the handshake first
  input  logic                  port_rst_n,

  input  logic [STREAM_W-1:0]   s_axis_rxin_tdata,
  input  logic                  s_axis_rxin_tvalid,
  output logic                  s_axis_rxin_tready,

  input  logic                  frame_start,
  output logic                  held,

  // sample of a frame in flight for the residual unit
  input  logic [1:0]            sample_index,
  input  logic                  sample_branch,
  output logic [2*SAMPLE_W-1:0] receive_sample
);

  // word n lands in entry n mod 4, so a frame finds its sample by its own
  // index, and the two entries beyond the waiting words keep the samples of
  // the frames in flight until their residuals are made
  localparam int ENTRIES = 4;

  logic [STREAM_W-1:0] port_word;
  logic                accepted;
  logic [1:0]          waiting;
  logic [1:0]          waiting_next;
  logic [1:0]          write_index;
  logic [STREAM_W-1:0] entry [ENTRIES];

  // port register
  always_ff @(posedge clk) begin
    port_word <= s_axis_rxin_tdata;
  end

  // words accepted and not yet started, the port register included
  assign waiting_next = waiting + 2'(s_axis_rxin_tvalid && s_axis_rxin_tready) - 2'(frame_start);
  assign held = waiting > {1'b0, accepted};

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      s_axis_rxin_tready <= 1'b0;
    end else begin
      s_axis_rxin_tready <= waiting_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      waiting <= '0;
      write_index <= '0;
    end else begin
      accepted <= s_axis_rxin_tvalid && s_axis_rxin_tready;
      waiting <= waiting_next;
      write_index <= write_index + 2'(accepted);
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      entry[write_index] <= port_word;
    end
  end

  assign receive_sample = entry[sample_index][sample_branch*2*SAMPLE_W +: 2*SAMPLE_W];

endmodule
