module fakeram7_256x32 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [31:0] wd_in,
  output reg [31:0] rd_out
);

  reg [31:0] mem [0:255];
  integer entry;

  // access decode, where an unknown enable may read or write
  wire read_made = ce_in === 1'b1 && we_in === 1'b0;
  wire write_made = ce_in === 1'b1 && we_in === 1'b1;
  wire read_possible = ce_in !== 1'b0 && we_in !== 1'b1;
  wire write_possible = ce_in !== 1'b0 && we_in !== 1'b0;
  wire address_known = ^addr_in !== 1'bx;

  // read data is held between reads and is unchanged by a write
  always @(posedge clk) begin
    if (read_made && address_known)
      rd_out <= mem[addr_in];
    else if (read_possible)
      rd_out <= {32{1'bx}};
  end

  always @(posedge clk) begin
    if (write_made && address_known)
      mem[addr_in] <= wd_in;
    else if (write_possible)
      for (entry = 0; entry < 256; entry = entry + 1)
        mem[entry] <= {32{1'bx}};
  end

endmodule
