`timescale 1ns/1ps
module idle_clocks_tb;
  import sic_pkg::*;

  localparam real CORE_HALF_NS = 0.406901;
  localparam int SETTLE_CYCLES = 4;

  logic clk = 0;
  logic s_axil_aclk = 0;
  logic rst_n = 1;
  logic s_axil_aresetn = 1;
  logic [STREAM_W-1:0] s_axis_txref_tdata = '0;
  logic s_axis_txref_tvalid = 0;
  logic s_axis_txref_tready;
  logic [STREAM_W-1:0] s_axis_rxin_tdata = '0;
  logic s_axis_rxin_tvalid = 0;
  logic s_axis_rxin_tready;
  logic [STREAM_W-1:0] m_axis_rxout_tdata;
  logic m_axis_rxout_tvalid;
  logic m_axis_rxout_tready = 1;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  solent_sic dut (.*);

  bit counting = 0;

  bind solent_sic macro_clock_edges u_macro_clock_edges (.clk(clk), .counting(idle_clocks_tb.counting));

  // core clock at 1228.8 MHz, and the register clock at half its rate with rising edges aligned
  initial begin
    forever begin
      #(CORE_HALF_NS) clk = 1;
      s_axil_aclk = ~s_axil_aclk;
      #(CORE_HALF_NS) clk = 0;
    end
  end

  int wait_cycles = 500;

  // Both resets at their minimum length from an unknown start, then no traffic. The last sweep write reaches
  // the alignment memories at the third core edge after the reset port rises, so counting starts at the fifth.
  initial begin
    int clocked;
    void'($value$plusargs("wait_cycles=%d", wait_cycles));
    repeat (2) @(negedge clk);
    rst_n = 0;
    s_axil_aresetn = 0;
    repeat (2 * AXIL_RESET_CYCLES) @(negedge clk);
    s_axil_aresetn = 1;
    repeat (CORE_RESET_CYCLES - 2 * AXIL_RESET_CYCLES) @(negedge clk);
    rst_n = 1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    counting = 1;
    repeat (wait_cycles) @(negedge clk);
    counting = 0;

    clocked = dut.u_macro_clock_edges.report();
    if (s_axis_txref_tready !== 1'b1 || s_axis_rxin_tready !== 1'b1 || m_axis_rxout_tvalid !== 1'b0) begin
      $error("idle: the block is not waiting for input (txref ready %b, rxin ready %b, rxout valid %b)",
             s_axis_txref_tready, s_axis_rxin_tready, m_axis_rxout_tvalid);
    end else if (clocked != 0) begin
      $error("IDLE FAIL: %0d of %0d macro clock pins saw edges in %0d idle cycles", clocked,
             dut.u_macro_clock_edges.PINS, wait_cycles);
    end else begin
      $display("IDLE PASS: no edge at any of the %0d macro clock pins in %0d idle cycles",
               dut.u_macro_clock_edges.PINS, wait_cycles);
    end
    $finish;
  end

endmodule
