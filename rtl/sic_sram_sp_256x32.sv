module sic_sram_sp_256x32 (
  input  logic        clk,
`ifdef SIC_LOW_POWER
  input  logic        test_enable,
`endif
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        chip_enable;
  logic        write_enable;
  logic [7:0]  address;
  logic [31:0] write_data;
  logic [31:0] macro_rdata;

  // input registers beside the macro
  always_ff @(posedge clk) begin
    chip_enable <= ce;
    write_enable <= we;
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      address <= addr;
    end
  end

  always_ff @(posedge clk) begin
    if (ce && we) begin
      write_data <= wdata;
    end
  end

`ifdef SIC_LOW_POWER
  // the memory is clocked only at an edge where its registered chip enable is set
  logic memory_clk;

  sic_clock_gate u_gate (
    .clk(clk),
    .enable(chip_enable),
    .test_enable(test_enable),
    .gated_clk(memory_clk)
  );

`endif
  fakeram7_256x32 u_macro (
`ifdef SIC_LOW_POWER
    .clk(memory_clk),
`else
    .clk(clk),
`endif
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(macro_rdata)
  );

  // read data register
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
