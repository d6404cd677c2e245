module sic_output_buffer
  import sic_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  // the core reset at the port, which closes the handshake first
  input  logic                port_rst_n,

  input  logic                frame_start,
  output logic                room,
  input  logic                load,
  input  logic [STREAM_W-1:0] word,

  output logic [STREAM_W-1:0] m_axis_rxout_tdata,
  output logic                m_axis_rxout_tvalid,
  input  logic                m_axis_rxout_tready
);

  // the port register is the head entry and takes a word only while it is
  // empty, so tready reaches the valid and count flops but no data flop
  logic [STREAM_W-1:0] spare_word;
  logic                spare_valid;
  logic [1:0]          credits;
  logic                taken;

  assign taken = m_axis_rxout_tvalid && m_axis_rxout_tready;
  assign room = credits != '0;

  // free places, less the frames in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'd2;
    end else begin
      credits <= credits - 2'(frame_start) + 2'(taken);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      m_axis_rxout_tvalid <= 1'b0;
    end else if (m_axis_rxout_tvalid) begin
      m_axis_rxout_tvalid <= !m_axis_rxout_tready;
    end else begin
      m_axis_rxout_tvalid <= spare_valid || load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (m_axis_rxout_tvalid) begin
      spare_valid <= spare_valid || load;
    end else begin
      spare_valid <= spare_valid && load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_rxout_tdata <= '0;
    end else if (!m_axis_rxout_tvalid) begin
      m_axis_rxout_tdata <= spare_valid ? spare_word : word;
    end
  end

  always_ff @(posedge clk) begin
    if (load && (m_axis_rxout_tvalid || spare_valid)) begin
      spare_word <= word;
    end
  end

endmodule
