module solent_sic
  import sic_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [STREAM_W-1:0]    s_axis_txref_tdata,
  input  logic                   s_axis_txref_tvalid,
  output logic                   s_axis_txref_tready,

  input  logic [STREAM_W-1:0]    s_axis_rxin_tdata,
  input  logic                   s_axis_rxin_tvalid,
  output logic                   s_axis_rxin_tready,

  output logic [STREAM_W-1:0]    m_axis_rxout_tdata,
  output logic                   m_axis_rxout_tvalid,
  input  logic                   m_axis_rxout_tready,

  input  logic                   s_axil_aclk,
  input  logic                   s_axil_aresetn,
  input  logic [11:0]            s_axil_awaddr,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  output logic [1:0]             s_axil_bresp,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  input  logic [11:0]            s_axil_araddr,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // core reset, registered at the port and copied per region
  logic             core_reset_port_n;
  logic             central_rst_n;
  logic             align_rst_n;
  logic             regs_core_rst_n;
  logic [LANES-1:0] lane_rst_n;

  always_ff @(posedge clk) begin
    core_reset_port_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    central_rst_n <= core_reset_port_n;
    align_rst_n <= core_reset_port_n;
    regs_core_rst_n <= core_reset_port_n;
    lane_rst_n <= {LANES{core_reset_port_n}};
  end

  // register reset
  logic axil_reset_port_n;
  logic axil_rst_n;

  always_ff @(posedge s_axil_aclk) begin
    axil_reset_port_n <= s_axil_aresetn;
    axil_rst_n <= axil_reset_port_n;
  end

  // registers
  logic                        cfg_freeze;
  logic [STEP_W-1:0]           cfg_step;
  logic [ALIGN_ADDR_W-1:0]     cfg_delay;
  logic                        rb_req;
  logic [LANE_INDEX_W-1:0]     rb_lane;
  logic [TAP_ADDR_W-1:0]       rb_slot;
  logic                        rb_ack;
  logic [TAP_WORD_W-1:0]       rb_data;

  sic_regs u_regs (
    .clk(clk),
    .rxout_stall(m_axis_rxout_tvalid && !m_axis_rxout_tready),
    .s_axil_aclk(s_axil_aclk),
    .axil_rst_n(axil_rst_n),
    .s_axil_aresetn(s_axil_aresetn),
    .core_rst_n(regs_core_rst_n),
    .scan_en(scan_en),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .cfg_freeze(cfg_freeze),
    .cfg_step(cfg_step),
    .cfg_delay(cfg_delay),
    .rb_req(rb_req),
    .rb_lane(rb_lane),
    .rb_slot(rb_slot),
    .rb_ack(rb_ack),
    .rb_data(rb_data)
  );

  // alignment delay and history broadcast
  logic                      transmit_accept;
  logic [1:0]                arm_valid;
  logic [HISTORY_ADDR_W-1:0] arm_address [2];
  logic [HISTORY_WORD_W-1:0] arm_data [2];
  logic                      broadcast_busy;

  sic_align u_align (
    .clk(clk),
    .rst_n(align_rst_n),
`ifdef SIC_LOW_POWER
    .scan_en(scan_en),
`endif
    .s_axis_txref_tdata(s_axis_txref_tdata),
    .transmit_accept(transmit_accept),
    .cfg_delay(cfg_delay),
    .arm_valid(arm_valid),
    .arm_address(arm_address),
    .arm_data(arm_data),
    .busy(broadcast_busy)
  );

  // frame sequencer
  logic                      readback_window;
  logic [LANES-1:0]          readback_lanes;
  logic [TAP_ADDR_W-1:0]     readback_slot;
  logic                      frame_start;
  logic [1:0]                frame_group;
  logic                      frame_read;
  logic [1:0]                read_group;
  logic [STEP_W-1:0]         frame_step;
  logic                      frame_freeze;
  logic                      lane_frame_read;
  logic [LANES-1:0]          lane_tap_read;
  logic [TAP_ADDR_W-1:0]     lane_slot;
  logic [HISTORY_ADDR_W-1:0] lane_history_base;
`ifdef SIC_LOW_POWER
  logic [1:0]                tree_load;
`endif
  logic [2*SAMPLE_W-1:0]     receive_sample;
  logic                      error_write;
  logic                      error_branch;
  logic                      error_parity;
  logic [STREAM_W-1:0]       result_word;

  sic_sequencer u_sequencer (
    .clk(clk),
    .rst_n(central_rst_n),
    .port_rst_n(rst_n),
    .s_axis_txref_tvalid(s_axis_txref_tvalid),
    .s_axis_txref_tready(s_axis_txref_tready),
    .transmit_accept(transmit_accept),
    .s_axis_rxin_tdata(s_axis_rxin_tdata),
    .s_axis_rxin_tvalid(s_axis_rxin_tvalid),
    .s_axis_rxin_tready(s_axis_rxin_tready),
    .m_axis_rxout_tdata(m_axis_rxout_tdata),
    .m_axis_rxout_tvalid(m_axis_rxout_tvalid),
    .m_axis_rxout_tready(m_axis_rxout_tready),
    .broadcast_valid(arm_valid[0]),
    .broadcast_busy(broadcast_busy),
    .cfg_step(cfg_step),
    .cfg_freeze(cfg_freeze),
    .readback_window(readback_window),
    .readback_lanes(readback_lanes),
    .readback_slot(readback_slot),
    .frame_start(frame_start),
    .frame_group(frame_group),
    .frame_read(frame_read),
    .read_group(read_group),
    .frame_step(frame_step),
    .frame_freeze(frame_freeze),
    .lane_frame_read(lane_frame_read),
    .lane_tap_read(lane_tap_read),
    .lane_slot(lane_slot),
    .lane_history_base(lane_history_base),
`ifdef SIC_LOW_POWER
    .tree_load(tree_load),
`endif
    .receive_sample(receive_sample),
    .error_write(error_write),
    .error_branch(error_branch),
    .error_parity(error_parity),
    .result_word(result_word)
  );

  // adaptation control
  logic       lane_update;
  logic       lane_sign_write;
  logic [3:0] frame_error_sign;
  logic [1:0] error_sign;

  sic_adapt u_adapt (
    .clk(clk),
    .rst_n(central_rst_n),
    .frame_start(frame_start),
    .frame_group(frame_group),
    .frame_read(frame_read),
    .read_group(read_group),
    .frame_freeze(frame_freeze),
    .error_write(error_write),
    .error_branch(error_branch),
    .error_parity(error_parity),
    .error_sign(error_sign),
    .update(lane_update),
    .sign_write(lane_sign_write),
    .frame_error_sign(frame_error_sign)
  );

  // lanes, the first half in the northwest arm
  logic [LANES-1:0][LANE_ACC_W-1:0] lane_sum_i;
  logic [LANES-1:0][LANE_ACC_W-1:0] lane_sum_q;
  logic [LANES-1:0][TAP_WORD_W-1:0] lane_tap_word;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int ARM = (l < NORTH_LANES) ? 0 : 1;

    sic_lane #(
      .LANE(l)
    ) u_lane (
      .clk(clk),
      .rst_n(lane_rst_n[l]),
      .scan_en(scan_en),
      .frame_read(lane_frame_read),
      .tap_read(lane_tap_read[l]),
      .slot(lane_slot),
      .history_base(lane_history_base),
      .update(lane_update),
      .sign_write(lane_sign_write),
      .step(frame_step),
      .error_sign(frame_error_sign),
      .history_write(arm_valid[ARM]),
      .history_address(arm_address[ARM]),
      .history_data(arm_data[ARM]),
      .sum_i(lane_sum_i[l]),
      .sum_q(lane_sum_q[l]),
      .tap_word(lane_tap_word[l])
    );
  end

  // core side of the tap readback
  sic_readback u_readback (
    .clk(clk),
    .rst_n(central_rst_n),
    .rb_req(rb_req),
    .rb_lane(rb_lane),
    .rb_slot(rb_slot),
    .rb_ack(rb_ack),
    .rb_data(rb_data),
    .window(readback_window),
    .read_lanes(readback_lanes),
    .read_slot(readback_slot),
    .tap_word(lane_tap_word)
  );

  // accumulation tree and residual
  logic [TREE_W-1:0] tree_sum_i;
  logic [TREE_W-1:0] tree_sum_q;

  sic_acc_tree u_tree_i (
    .clk(clk),
`ifdef SIC_LOW_POWER
    .load(tree_load),
`endif
    .lane_sum(lane_sum_i),
    .tree_sum(tree_sum_i)
  );

  sic_acc_tree u_tree_q (
    .clk(clk),
`ifdef SIC_LOW_POWER
    .load(tree_load),
`endif
    .lane_sum(lane_sum_q),
    .tree_sum(tree_sum_q)
  );

  sic_residual u_residual (
    .clk(clk),
    .tree_sum_i(tree_sum_i),
    .tree_sum_q(tree_sum_q),
    .receive_sample(receive_sample),
    .error_sign(error_sign),
    .result_word(result_word)
  );

endmodule
