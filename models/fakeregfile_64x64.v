module fakeregfile_64x64 (
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:63];
  integer entry;

  // edge counts of each port, used to find a read and a write made at one edge
  reg [31:0] read_edges;
  reg [31:0] write_edges;

  initial begin
    read_edges = 0;
    write_edges = 0;
  end

  wire read_made = ren_in === 1'b1 && ^raddr_in !== 1'bx;
  wire write_made = wen_in === 1'b1 && ^waddr_in !== 1'bx;

  // write port
  reg [63:0] write_stamp;
  reg        write_last;
  reg [5:0]  write_address;

  always @(posedge wclk) begin
    write_edges <= write_edges + 1;
    write_stamp <= {read_edges, write_edges};
    write_last <= wen_in;
    write_address <= waddr_in;
  end

  always @(posedge wclk) begin
    if (write_made)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0)
      for (entry = 0; entry < 64; entry = entry + 1)
        mem[entry] <= {64{1'bx}};
  end

  // read port
  reg [63:0] read_stamp;
  reg        read_last;
  reg [5:0]  read_address;

  // both ports stamp an edge with the counts from before it, so the stamps are
  // equal only for edges of one time step, and the clash is settled at the falling
  // edge of rclk, once both ports have run.
  wire clash = read_last && write_last !== 1'b0 && read_stamp == write_stamp && (read_address == write_address) !== 1'b0;

  always @(posedge rclk or negedge rclk) begin
    if (rclk === 1'b1) begin
      read_edges <= read_edges + 1;
      read_stamp <= {read_edges, write_edges};
      read_last <= read_made;
      read_address <= raddr_in;
      if (read_made)
        rdata_out <= mem[raddr_in];
      else if (ren_in !== 1'b0)
        rdata_out <= {64{1'bx}};
    end else if (clash) begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
