module sic_sequencer
  import sic_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  // the core reset at the port, which closes the stream handshakes from the
  // edge that first samples it low, ahead of the registered copy
  input  logic                      port_rst_n,

  // transmit handshake, the data register sits in the alignment unit
  input  logic                      s_axis_txref_tvalid,
  output logic                      s_axis_txref_tready,
  output logic                      transmit_accept,

  // receive in and cancelled receive out
  input  logic [STREAM_W-1:0]       s_axis_rxin_tdata,
  input  logic                      s_axis_rxin_tvalid,
  output logic                      s_axis_rxin_tready,
  output logic [STREAM_W-1:0]       m_axis_rxout_tdata,
  output logic                      m_axis_rxout_tvalid,
  input  logic                      m_axis_rxout_tready,

  // history broadcast
  input  logic                      broadcast_valid,
  input  logic                      broadcast_busy,

  // configuration levels of the register domain
  input  logic [STEP_W-1:0]         cfg_step,
  input  logic                      cfg_freeze,

  // tap readback
  output logic                      readback_window,
  input  logic [LANES-1:0]          readback_lanes,
  input  logic [TAP_ADDR_W-1:0]     readback_slot,

  // frame state for the adaptation unit
  output logic                      frame_start,
  output logic [1:0]                frame_group,
  output logic                      frame_read,
  output logic [1:0]                read_group,
  output logic [STEP_W-1:0]         frame_step,
  output logic                      frame_freeze,

  // lane control
  output logic                      lane_frame_read,
  output logic [LANES-1:0]          lane_tap_read,
  output logic [TAP_ADDR_W-1:0]     lane_slot,
  output logic [HISTORY_ADDR_W-1:0] lane_history_base,
`ifdef SIC_LOW_POWER
  // the tree's two stages, loaded only with the two branches of a result
  output logic [1:0]                tree_load,
`endif

  // residual and result
  output logic [2*SAMPLE_W-1:0]     receive_sample,
  output logic                      error_write,
  output logic                      error_branch,
  output logic                      error_parity,
  input  logic [STREAM_W-1:0]       result_word
);

  localparam logic [5:0] LAST_CYCLE = 6'(FRAME_CYCLES - 1);
  localparam logic [5:0] BRANCH_0_LAST = 6'(SLOTS - 2);

  // the last read of branch 0 (cycle 30) reaches the residual register ten
  // cycles later, through the lane control and its copy, the bank inputs,
  // macro, data, products, combination, accumulator and two tree stages
  localparam int RESULT_STAGES = 12;
  localparam int BRANCH_0_STAGE = 10;

  // history entry of the first tap of each step, LANES i mod 64
  function automatic logic [HISTORY_ADDR_W-1:0] step_offset(input logic [3:0] step);
    int index;
    if (step < 4'(DIRECT_STEPS)) begin
      index = int'(step);
    end else if (step < 4'(DIRECT_STEPS + CONJ_STEPS)) begin
      index = int'(step) - DIRECT_STEPS;
    end else if (step < 4'(2 * DIRECT_STEPS + CONJ_STEPS)) begin
      index = int'(step) - DIRECT_STEPS - CONJ_STEPS;
    end else begin
      index = int'(step) - 2 * DIRECT_STEPS - CONJ_STEPS;
    end
    return HISTORY_ADDR_W'(LANES * index);
  endfunction

  // transmit handshake
  logic transmit_waiting;
  logic transmit_waiting_next;

  assign transmit_waiting_next = (s_axis_txref_tvalid && s_axis_txref_tready) || (transmit_waiting && !frame_start);

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      s_axis_txref_tready <= 1'b0;
    end else begin
      s_axis_txref_tready <= !transmit_waiting_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transmit_accept <= 1'b0;
      transmit_waiting <= 1'b0;
    end else begin
      transmit_accept <= s_axis_txref_tvalid && s_axis_txref_tready;
      transmit_waiting <= transmit_waiting_next;
    end
  end

  // aligned sample in every history bank
  logic history_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_ready <= 1'b0;
    end else begin
      history_ready <= broadcast_valid || (history_ready && !frame_start);
    end
  end

  // stream buffers
  logic                  receive_held;
  logic                  output_room;
  logic [RESULT_STAGES:1] result_stage;
  logic [1:0]            result_index;

  sic_receive_buffer u_receive (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .s_axis_rxin_tdata(s_axis_rxin_tdata),
    .s_axis_rxin_tvalid(s_axis_rxin_tvalid),
    .s_axis_rxin_tready(s_axis_rxin_tready),
    .frame_start(frame_start),
    .held(receive_held),
    .sample_index(result_index),
    .sample_branch(result_stage[BRANCH_0_STAGE+1]),
    .receive_sample(receive_sample)
  );

  sic_output_buffer u_output (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .frame_start(frame_start),
    .room(output_room),
    .load(result_stage[RESULT_STAGES]),
    .word(result_word),
    .m_axis_rxout_tdata(m_axis_rxout_tdata),
    .m_axis_rxout_tvalid(m_axis_rxout_tvalid),
    .m_axis_rxout_tready(m_axis_rxout_tready)
  );

  // frame start and cycle counter
  logic                      active;
  logic [5:0]                cycle;
  logic [HISTORY_ADDR_W-1:0] frame_index;

  assign frame_start = (!active || cycle == LAST_CYCLE) && history_ready && receive_held && output_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      cycle <= '0;
      frame_index <= '1;
    end else if (frame_start) begin
      active <= 1'b1;
      cycle <= '0;
      frame_index <= frame_index + 1'b1;
    end else if (active) begin
      active <= cycle != LAST_CYCLE;
      cycle <= cycle + 1'b1;
    end
  end

  // configuration snapshot
  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_step <= cfg_step;
      frame_freeze <= cfg_freeze;
    end
  end

  assign frame_group = frame_index[1:0];
  assign frame_read = active && !cycle[5];
  assign read_group = cycle[2:1];

  // a tap readback takes cycle 35 or an idle cycle
  assign readback_window = active ? cycle == LAST_CYCLE : !broadcast_busy;

  // lane control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_frame_read <= 1'b0;
      lane_tap_read <= '0;
    end else begin
      lane_frame_read <= frame_read;
      lane_tap_read <= {LANES{frame_read}} | readback_lanes;
    end
  end

  always_ff @(posedge clk) begin
    lane_slot <= frame_read ? cycle[TAP_ADDR_W-1:0] : readback_slot;
    lane_history_base <= frame_index - step_offset(cycle[TAP_ADDR_W-1:1]);
  end

  // result timing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_stage <= '0;
    end else begin
      result_stage <= {result_stage[RESULT_STAGES-1:1], frame_read && cycle == BRANCH_0_LAST};
    end
  end

  always_ff @(posedge clk) begin
    if (frame_read && cycle == BRANCH_0_LAST) begin
      result_index <= frame_index[1:0];
    end
  end

`ifdef SIC_LOW_POWER
  // The residual register takes branch 0 from the tree's sum in the cycle of stage BRANCH_0_STAGE and
  // branch 1 in the next, so the sum loads in the two cycles before and the carry-save level in the two
  // before those.
  assign tree_load[0] = result_stage[BRANCH_0_STAGE-2] || result_stage[BRANCH_0_STAGE-1];
  assign tree_load[1] = result_stage[BRANCH_0_STAGE-1] || result_stage[BRANCH_0_STAGE];

`endif
  assign error_write = result_stage[BRANCH_0_STAGE] || result_stage[BRANCH_0_STAGE+1];
  assign error_branch = result_stage[BRANCH_0_STAGE+1];
  assign error_parity = result_index[0];

endmodule
