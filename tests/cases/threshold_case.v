module threshold_case (clk, scan_en, a, y);
 input clk;
 input scan_en;
 input a;
 output y;

 wire clock;
 wire heavy;
 wire q;
 wire first;
 wire middle;
 wire last;

 BUFx2_ASAP7_75t_L clock_root (.A(clk),
    .Y(clock));
 BUFx2_ASAP7_75t_L drive (.A(a),
    .Y(heavy));
 INVx13_ASAP7_75t_R load0 (.A(heavy));
 INVx5_ASAP7_75t_R load1 (.A(heavy));
 DFFHQNx1_ASAP7_75t_R launch (.CLK(clock),
    .D(y),
    .QN(q));
 INVx1_ASAP7_75t_R path_first (.A(q),
    .Y(first));
 INVx1_ASAP7_75t_SL path_middle (.A(first),
    .Y(middle));
 INVx1_ASAP7_75t_R path_last (.A(middle),
    .Y(last));
 DFFHQNx1_ASAP7_75t_R capture (.CLK(clock),
    .D(last),
    .QN(y));
endmodule
