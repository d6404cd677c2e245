module sic_rf_32x46 (
  input  logic        clk,
`ifdef SIC_LOW_POWER
  // the lane's free clock, the lane gate's enable and the scan enable, for the port gates
  input  logic        free_clk,
  input  logic        lane_enable,
  input  logic        test_enable,
`endif
  input  logic        ren,
  input  logic [4:0]  raddr,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  output logic [45:0] rdata
);

  logic        read_enable;
  logic [4:0]  read_address;
  logic        write_enable;
  logic [4:0]  write_address;
  logic [45:0] write_data;
  logic [45:0] macro_rdata;

  // input registers beside the macro
  always_ff @(posedge clk) begin
    read_enable <= ren;
    write_enable <= wen;
  end

  always_ff @(posedge clk) begin
    if (ren) begin
      read_address <= raddr;
    end
  end

`ifdef SIC_LOW_POWER
  // The write registers hold on most cycles, so they load from the free clock when both the lane gate and the
  // write are enabled, which lets synthesis gate them without a gate in series with the lane's.
  always_ff @(posedge free_clk) begin
    if (wen && lane_enable) begin
      write_address <= waddr;
      write_data <= wdata;
    end
  end
`else
  always_ff @(posedge clk) begin
    if (wen) begin
      write_address <= waddr;
      write_data <= wdata;
    end
  end
`endif

`ifdef SIC_LOW_POWER
  // Each port is clocked only at an edge where the lane gate is open and its registered enable is set: the
  // macro sees an edge only where it saw one with that enable set, and none while the lane waits.
  logic read_clk;
  logic write_clk;

  sic_clock_gate u_read_gate (
    .clk(free_clk),
    .enable(read_enable && lane_enable),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  sic_clock_gate u_write_gate (
    .clk(free_clk),
    .enable(write_enable && lane_enable),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

`endif
  fakeregfile_32x46 u_macro (
`ifdef SIC_LOW_POWER
    .rclk(read_clk),
`else
    .rclk(clk),
`endif
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(macro_rdata),
`ifdef SIC_LOW_POWER
    .wclk(write_clk),
`else
    .wclk(clk),
`endif
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({46{1'b1}})
  );

  // read data register
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
