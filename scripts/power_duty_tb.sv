`timescale 1ns/1ps
module power_duty_tb;

  // The locked bench runs unchanged inside this top, and ends the run with its own verdict.
  solent_sic_tb bench ();

  bind solent_sic macro_clock_edges u_macro_clock_edges (.clk(clk), .counting(1'b1));
  bind solent_sic register_duty u_register_duty (.clk(clk), .s_axil_aclk(s_axil_aclk));

  final begin
    bench.dut.u_register_duty.report();
    void'(bench.dut.u_macro_clock_edges.report());
  end

endmodule
