module sic_regs
  import sic_pkg::*;
(
  input  logic        clk,
  input  logic        rxout_stall,
  input  logic        s_axil_aclk,
  input  logic        axil_rst_n,
  input  logic        s_axil_aresetn,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        cfg_freeze,
  output logic [15:0] cfg_step,
  output logic [7:0]  cfg_delay,
  output logic        rb_req,
  output logic [3:0]  rb_lane,
  output logic [4:0]  rb_slot,
  input  logic        rb_ack,
  input  logic [45:0] rb_data
);

  // register map in 32-bit words
  localparam logic [9:0] INFO_WORD = 10'(REG_INFO / 4);
  localparam logic [9:0] CONTROL_WORD = 10'(REG_CONTROL / 4);
  localparam logic [9:0] STEP_WORD = 10'(REG_STEP / 4);
  localparam logic [9:0] DELAY_WORD = 10'(REG_DELAY / 4);
  localparam logic [9:0] STATUS_WORD = 10'(REG_STATUS / 4);
  localparam logic [3:0] TAP_PAGE = 4'(TAP_WINDOW / 256);
  localparam logic [4:0] TAP_PAGE_END = 5'(TAP_WINDOW / 256 + LANES);
  localparam logic [31:0] INFO_VALUE = {8'd0, 8'(CONJ_TAPS), 8'(DIRECT_TAPS), 8'(LANES)};

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_DECODE,
    READ_TAP
  } read_state_t;

  logic port_open;
  logic response_open;
  logic unused_bits;

  // The response valids also take the reset port itself, so that no response
  // is shown after an edge that samples the register reset low.
  assign port_open = axil_rst_n && core_rst_n && s_axil_aresetn;
  assign response_open = axil_rst_n && s_axil_aresetn;

  // address bits 1:0 and the bytes above bit 15 reach no register
  assign unused_bits = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0], s_axil_wdata[31:16], s_axil_wstrb[3:2]};

  // write address and data
  logic        write_address_held;
  logic        write_data_held;
  logic        write_commit;
  logic [9:0]  write_address;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;

  assign write_commit = write_address_held && write_data_held;

  always_ff @(posedge s_axil_aclk) begin
    if (!port_open) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
    end else begin
      s_axil_awready <= !write_address_held && !s_axil_bvalid && !(s_axil_awready && s_axil_awvalid);
      s_axil_wready <= !write_data_held && !s_axil_bvalid && !(s_axil_wready && s_axil_wvalid);
    end
  end

  always_ff @(posedge s_axil_aclk) begin
    if (!axil_rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
    end else if (write_commit) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
    end else begin
      if (s_axil_awready && s_axil_awvalid) begin
        write_address_held <= 1'b1;
      end
      if (s_axil_wready && s_axil_wvalid) begin
        write_data_held <= 1'b1;
      end
    end
  end

  always_ff @(posedge s_axil_aclk) begin
    if (!write_address_held) begin
      write_address <= s_axil_awaddr[11:2];
    end
  end

  always_ff @(posedge s_axil_aclk) begin
    if (!write_data_held) begin
      write_data <= s_axil_wdata[15:0];
      write_strobe <= s_axil_wstrb[1:0];
    end
  end

  // write response
  assign s_axil_bresp = 2'b00;

  always_ff @(posedge s_axil_aclk) begin
    if (!response_open) begin
      s_axil_bvalid <= 1'b0;
    end else if (write_commit) begin
      s_axil_bvalid <= 1'b1;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  // register bank
  logic bank_enable;
  logic bank_clk;

  assign bank_enable = write_commit || !axil_rst_n;

  sic_clock_gate u_bank_gate (
    .clk(s_axil_aclk),
    .enable(bank_enable),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (!axil_rst_n) begin
      cfg_freeze <= 1'b0;
      cfg_step <= STEP_RESET;
      cfg_delay <= 8'd0;
    end else if (write_commit) begin
      if (write_address == CONTROL_WORD && write_strobe[0]) begin
        cfg_freeze <= write_data[0];
      end
      if (write_address == STEP_WORD && write_strobe[0]) begin
        cfg_step[7:0] <= write_data[7:0];
      end
      if (write_address == STEP_WORD && write_strobe[1]) begin
        cfg_step[15:8] <= write_data[15:8];
      end
      if (write_address == DELAY_WORD && write_strobe[0]) begin
        cfg_delay <= write_data[7:0];
      end
    end
  end

  // Output stall flag, a core register. The clear comes straight from the
  // register flops and holds for one register cycle, so it acts at two core
  // edges. The core reset wins over a stall, and a stall over a clear.
  logic status_clear;
  logic rxout_stall_seen;

  assign status_clear = write_commit && write_address == STATUS_WORD && write_strobe[0] && write_data[0];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rxout_stall_seen <= 1'b0;
    end else if (rxout_stall) begin
      rxout_stall_seen <= 1'b1;
    end else if (status_clear) begin
      rxout_stall_seen <= 1'b0;
    end
  end

  // read address and register snapshot
  read_state_t read_state;
  logic        read_accept;
  logic [9:0]  read_address;
  logic        snapshot_freeze;
  logic [15:0] snapshot_step;
  logic [7:0]  snapshot_delay;

  assign read_accept = s_axil_arready && s_axil_arvalid;

  always_ff @(posedge s_axil_aclk) begin
    if (!port_open) begin
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_arready <= read_state == READ_IDLE && !s_axil_rvalid && !read_accept;
    end
  end

  // the address and a copy of the bank are taken at every edge while no read
  // is in progress, and so at the accepting edge. a write that lands on that
  // edge is not seen by the read, although the address is decoded a cycle later.
  always_ff @(posedge s_axil_aclk) begin
    if (read_state == READ_IDLE) begin
      read_address <= s_axil_araddr[11:2];
      snapshot_freeze <= cfg_freeze;
      snapshot_step <= cfg_step;
      snapshot_delay <= cfg_delay;
    end
  end

  // read decode
  logic [3:0]  read_page;
  logic        tap_read;
  logic [31:0] register_value;

  assign read_page = read_address[9:6];
  assign tap_read = read_page >= TAP_PAGE && {1'b0, read_page} < TAP_PAGE_END;

  always_comb begin
    case (read_address)
      INFO_WORD: register_value = INFO_VALUE;
      CONTROL_WORD: register_value = {31'd0, snapshot_freeze};
      STEP_WORD: register_value = {16'd0, snapshot_step};
      DELAY_WORD: register_value = {24'd0, snapshot_delay};
      STATUS_WORD: register_value = {31'd0, rxout_stall_seen};
      default: register_value = 32'd0;
    endcase
  end

  // tap readback answer
  logic             read_quadrature;
  logic [TAP_W-1:0] tap_value;

  assign tap_value = read_quadrature ? rb_data[TAP_WORD_W-1:TAP_W] : rb_data[TAP_W-1:0];

  // read sequence
  read_state_t read_state_next;
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;
  logic        request_next;
  logic        request_load;

  always_comb begin
    read_state_next = read_state;
    respond = 1'b0;
    respond_error = 1'b0;
    respond_data = 32'd0;
    request_next = rb_req;
    request_load = 1'b0;
    case (read_state)
      READ_IDLE: begin
        if (read_accept) begin
          read_state_next = READ_DECODE;
        end
      end
      READ_DECODE: begin
        if (!tap_read) begin
          respond = 1'b1;
          respond_data = register_value;
          read_state_next = READ_IDLE;
        end else if (!core_rst_n) begin
          respond = 1'b1;
          respond_error = 1'b1;
          read_state_next = READ_IDLE;
        end else begin
          request_load = 1'b1;
          request_next = !rb_ack;
          read_state_next = READ_TAP;
        end
      end
      READ_TAP: begin
        if (!core_rst_n) begin
          respond = 1'b1;
          respond_error = 1'b1;
          request_next = 1'b0;
          read_state_next = READ_IDLE;
        end else if (rb_req && rb_ack) begin
          respond = 1'b1;
          respond_data = {{(32 - TAP_W){tap_value[TAP_W-1]}}, tap_value};
          request_next = 1'b0;
          read_state_next = READ_IDLE;
        end else if (!rb_ack) begin
          request_next = 1'b1;
        end
      end
      default: begin
        read_state_next = READ_IDLE;
      end
    endcase
  end

  always_ff @(posedge s_axil_aclk) begin
    if (!axil_rst_n) begin
      read_state <= READ_IDLE;
      rb_req <= 1'b0;
    end else begin
      read_state <= read_state_next;
      rb_req <= request_next;
    end
  end

  always_ff @(posedge s_axil_aclk) begin
    if (!axil_rst_n) begin
      rb_lane <= 4'd0;
      rb_slot <= 5'd0;
    end else if (request_load) begin
      rb_lane <= read_page - TAP_PAGE;
      rb_slot <= read_address[5:1];
    end
  end

  always_ff @(posedge s_axil_aclk) begin
    if (request_load) begin
      read_quadrature <= read_address[0];
    end
  end

  // read response
  logic read_error;

  assign s_axil_rresp = {read_error, 1'b0};

  always_ff @(posedge s_axil_aclk) begin
    if (!response_open) begin
      s_axil_rvalid <= 1'b0;
      read_error <= 1'b0;
    end else if (respond) begin
      s_axil_rvalid <= 1'b1;
      read_error <= respond_error;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge s_axil_aclk) begin
    if (respond) begin
      s_axil_rdata <= respond_data;
    end
  end

endmodule
