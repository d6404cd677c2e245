module sic_rf_32x46 (
  input  logic        clk,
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

  always_ff @(posedge clk) begin
    if (wen) begin
      write_address <= waddr;
      write_data <= wdata;
    end
  end

  fakeregfile_32x46 u_macro (
    .rclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(macro_rdata),
    .wclk(clk),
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
