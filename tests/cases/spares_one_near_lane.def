VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_one_near_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64800 43200 ) ;

COMPONENTS 14 ;
    - g_lane\[0\].u_lane.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 8000 21600 ) N ;
    - g_lane\[0\].u_lane.first_d4 SDFHx1_ASAP7_75t_R + PLACED ( 10000 21600 ) N ;
    - g_lane\[0\].u_lane.first_d5 SDFHx1_ASAP7_75t_R + PLACED ( 11296 21600 ) N ;
    - g_lane\[0\].u_lane.sum_i\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 12592 21600 ) N ;
    - g_lane\[0\].u_lane.sum_i\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 13888 21600 ) N ;
    - u_regs.write_address\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 40000 2160 ) N ;
    - u_regs.write_address\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 41296 2160 ) N ;
    - u_regs.write_data\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 42592 2160 ) N ;
    - spare_0_0_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 12000 27000 ) N ;
    - spare_0_0_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 13296 27000 ) N ;
    - spare_0_0_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 14592 27000 ) N ;
    - spare_1_0_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 40000 14040 ) N ;
    - spare_1_0_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 41296 14040 ) N ;
    - spare_1_0_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 42592 14040 ) N ;
END COMPONENTS

PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 8000 42 ) N ;
    - s_axil_aclk + NET s_axil_aclk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 44000 42 ) N ;
END PINS

NETS 5 ;
    - clk ( PIN clk ) ( g_lane\[0\].u_lane.u_gate.u_icg CLK ) + USE CLOCK ;
    - lane_clock ( g_lane\[0\].u_lane.u_gate.u_icg GCLK ) ( g_lane\[0\].u_lane.first_d4 CLK ) ( g_lane\[0\].u_lane.first_d5 CLK )
      ( g_lane\[0\].u_lane.sum_i\[0\] CLK ) ( g_lane\[0\].u_lane.sum_i\[1\] CLK ) ( spare_0_0_flop0 CLK ) ( spare_0_0_flop1 CLK ) + USE CLOCK ;
    - s_axil_aclk ( PIN s_axil_aclk ) ( u_regs.write_address\[0\] CLK ) ( u_regs.write_address\[1\] CLK ) ( u_regs.write_data\[0\] CLK )
      ( spare_1_0_flop0 CLK ) ( spare_1_0_flop1 CLK ) + USE CLOCK ;
    - spare_0_0_low ( spare_0_0_tie_low L ) ( spare_0_0_flop0 D ) ( spare_0_0_flop1 D ) ;
    - spare_1_0_low ( spare_1_0_tie_low L ) ( spare_1_0_flop0 D ) ( spare_1_0_flop1 D ) ;
END NETS

END DESIGN
