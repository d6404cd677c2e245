module sic_align
  import sic_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
`ifdef SIC_LOW_POWER
  input  logic                      scan_en,
`endif

  input  logic [STREAM_W-1:0]       s_axis_txref_tdata,
  input  logic                      transmit_accept,
  input  logic [ALIGN_ADDR_W-1:0]   cfg_delay,

  // history broadcast, one register per arm
  output logic [1:0]                arm_valid,
  output logic [HISTORY_ADDR_W-1:0] arm_address [2],
  output logic [HISTORY_WORD_W-1:0] arm_data [2],
  output logic                      busy
);

  // port register
  logic [STREAM_W-1:0] port_word;

  always_ff @(posedge clk) begin
    port_word <= s_axis_txref_tdata;
  end

  // zero sweep address, counting only in reset
  logic [ALIGN_ADDR_W-1:0] sweep;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      sweep <= '0;
    end else begin
      sweep <= sweep + 1'b1;
    end
  end

  // sample n is written at address n mod 256 in the cycle after it is
  // accepted and read back from n - DELAY in the next, so DELAY 0 returns
  // the sample just written
  logic [ALIGN_ADDR_W-1:0] newest;
  logic [ALIGN_ADDR_W-1:0] next_address;
  logic [4:1]              read_stage;

  assign next_address = newest + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest <= '1;
      read_stage <= '0;
    end else begin
      if (transmit_accept) begin
        newest <= next_address;
      end
      read_stage <= {read_stage[3:1], transmit_accept};
    end
  end

  // alignment memories
  logic                    memory_ce;
  logic                    memory_we;
  logic [ALIGN_ADDR_W-1:0] memory_address;
  logic [STREAM_W-1:0]     memory_wdata;
  logic [STREAM_W-1:0]     memory_rdata;

  always_comb begin
    if (!rst_n) begin
      memory_we = 1'b1;
      memory_address = sweep;
    end else if (transmit_accept) begin
      memory_we = 1'b1;
      memory_address = next_address;
    end else begin
      memory_we = 1'b0;
      memory_address = newest - cfg_delay;
    end
  end

  assign memory_ce = !rst_n || transmit_accept || read_stage[1];
  assign memory_wdata = rst_n ? port_word : '0;

  for (genvar t = 0; t < 2; t++) begin : g_stream
    sic_sram_sp_256x32 u_memory (
      .clk(clk),
`ifdef SIC_LOW_POWER
      .test_enable(scan_en),
`endif
      .ce(memory_ce),
      .we(memory_we),
      .addr(memory_address),
      .wdata(memory_wdata[2*SAMPLE_W*t +: 2*SAMPLE_W]),
      .rdata(memory_rdata[2*SAMPLE_W*t +: 2*SAMPLE_W])
    );
  end

  // arm registers
  for (genvar a = 0; a < 2; a++) begin : g_arm
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arm_valid[a] <= 1'b0;
      end else begin
        arm_valid[a] <= read_stage[4];
      end
    end

    always_ff @(posedge clk) begin
      arm_address[a] <= newest[HISTORY_ADDR_W-1:0];
      arm_data[a] <= memory_rdata;
    end
  end

  assign busy = transmit_accept || (|read_stage) || (|arm_valid);

endmodule
