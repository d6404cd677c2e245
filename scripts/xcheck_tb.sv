`timescale 1ns/1ps
module xcheck_tb;
  import sic_pkg::*;

  localparam real CORE_HALF_NS = 0.452112;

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

  // core clock, and the register clock at half its rate with rising edges aligned
  initial begin
    forever begin
      #(CORE_HALF_NS) clk = 1;
      s_axil_aclk = ~s_axil_aclk;
      #(CORE_HALF_NS) clk = 0;
    end
  end

  int pre_reset = 3;
  int core_reset = 264;
  int register_reset = 4;
  int run_cycles = 1500;
  bit checking = 0;
  int unknown = 0;
  int words_out = 0;

  always @(posedge clk)
    if (checking && m_axis_rxout_tvalid === 1 && m_axis_rxout_tready)
      words_out++;

  // control outputs, checked at every falling edge once both resets have ended
  always @(negedge clk) begin
    if (checking) begin
      logic [11:0] control;
      control = {s_axis_txref_tready, s_axis_rxin_tready, m_axis_rxout_tvalid, s_axil_awready, s_axil_wready,
                 s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp};
      if ($isunknown(control)) begin
        if (unknown < 10)
          $display("unknown control output at %0t: txref_tready %b rxin_tready %b rxout_tvalid %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                   $time, s_axis_txref_tready, s_axis_rxin_tready, m_axis_rxout_tvalid, s_axil_awready, s_axil_wready,
                   s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp);
        unknown++;
      end
    end
  end

  // a handshake that never completes ends the run
  initial begin
    #(2 * CORE_HALF_NS * (pre_reset + core_reset + run_cycles + 4000));
    $error("XCHECK FAIL: the run did not finish");
    $finish;
  end

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data);
    @(negedge s_axil_aclk);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    fork
      begin
        do @(posedge s_axil_aclk); while (!s_axil_awready);
        @(negedge s_axil_aclk);
        s_axil_awvalid = 0;
      end
      begin
        do @(posedge s_axil_aclk); while (!s_axil_wready);
        @(negedge s_axil_aclk);
        s_axil_wvalid = 0;
      end
    join
    while (!s_axil_bvalid)
      @(posedge s_axil_aclk);
  endtask

  task automatic register_read(logic [11:0] address);
    @(negedge s_axil_aclk);
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    do @(posedge s_axil_aclk); while (!s_axil_arready);
    @(negedge s_axil_aclk);
    s_axil_arvalid = 0;
    do @(posedge s_axil_aclk); while (!s_axil_rvalid);
  endtask

  // a few samples on both stream inputs
  task automatic stream_words(int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      s_axis_txref_tdata = {STREAM_W / 32{16'(i * 97), 16'(-i * 31)}};
      s_axis_rxin_tdata = {STREAM_W / 32{16'(i * 53), 16'(i * 11)}};
      s_axis_txref_tvalid = 1;
      s_axis_rxin_tvalid = 1;
      fork
        begin
          do @(posedge clk); while (!s_axis_txref_tready);
          @(negedge clk);
          s_axis_txref_tvalid = 0;
        end
        begin
          do @(posedge clk); while (!s_axis_rxin_tready);
          @(negedge clk);
          s_axis_rxin_tvalid = 0;
        end
      join
    end
  endtask

  initial begin
    void'($value$plusargs("pre_reset=%d", pre_reset));
    void'($value$plusargs("core_reset=%d", core_reset));
    void'($value$plusargs("register_reset=%d", register_reset));
    $display("xcheck: rst_n high for %0d cycles, then low for %0d, s_axil_aresetn low for the last %0d register cycles",
             pre_reset, core_reset, register_reset);

    // the zero sweep counter starts unknown and is cleared only while rst_n is high,
    // so rst_n is held high for a few cycles before the first reset.
    core_cycles(pre_reset);
    rst_n = 0;
    core_cycles(core_reset - 2 * register_reset);
    if (register_reset > 0)
      s_axil_aresetn = 0;
    core_cycles(2 * register_reset);
    @(negedge s_axil_aclk);
    rst_n = 1;
    s_axil_aresetn = 1;
    checking = 1;

    // idle, registers, then traffic with a write and reads
    core_cycles(20);
    register_read(12'h000);
    register_write(12'h008, 32'h0000_0200);
    register_read(12'h008);
    stream_words(6);
    register_read(12'h400);
    core_cycles(run_cycles);

    if (unknown != 0)
      $error("XCHECK FAIL: %0d falling edges with an unknown control output", unknown);
    else
      $display("XCHECK PASS: no control output unknown over %0d core cycles after reset, %0d words out",
               run_cycles, words_out);
    $finish;
  end
endmodule
