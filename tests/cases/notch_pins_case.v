module notch_pins_case (
  input  clk,
  input  notch_west_in,
  input  notch_south_in,
  output outer_west_out,
  output outer_south_out
);
  wire west_data;
  wire west_q;
  wire south_data;
  wire south_q;

  BUFx2_ASAP7_75t_R u_west_in (.A(notch_west_in), .Y(west_data));
  DFFHQNx1_ASAP7_75t_R u_west_flop (.CLK(clk), .D(west_data), .QN(west_q));
  BUFx2_ASAP7_75t_R u_west_out (.A(west_q), .Y(outer_west_out));

  BUFx2_ASAP7_75t_R u_south_in (.A(notch_south_in), .Y(south_data));
  DFFHQNx1_ASAP7_75t_R u_south_flop (.CLK(clk), .D(south_data), .QN(south_q));
  BUFx2_ASAP7_75t_R u_south_out (.A(south_q), .Y(outer_south_out));
endmodule
