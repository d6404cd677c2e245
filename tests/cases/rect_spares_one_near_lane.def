VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rect_spares_one_near_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 168264 125820 ) ;

COMPONENTS 28 ;
    - g_lane\[0\].u_lane.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 16000 99900 ) N ;
    - g_lane\[0\].u_lane.first_d4 SDFHx1_ASAP7_75t_R + PLACED ( 18000 99900 ) N ;
    - g_lane\[0\].u_lane.first_d5 SDFHx1_ASAP7_75t_R + PLACED ( 19296 99900 ) N ;
    - g_lane\[0\].u_lane.sum_i\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 20592 99900 ) N ;
    - g_lane\[0\].u_lane.sum_i\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 21888 99900 ) N ;
    - g_lane\[5\].u_lane.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 38000 19980 ) N ;
    - g_lane\[5\].u_lane.first_d4 SDFHx1_ASAP7_75t_R + PLACED ( 40000 19980 ) N ;
    - g_lane\[5\].u_lane.first_d5 SDFHx1_ASAP7_75t_R + PLACED ( 41296 19980 ) N ;
    - g_lane\[5\].u_lane.sum_i\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 42592 19980 ) N ;
    - g_lane\[5\].u_lane.sum_i\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 43888 19980 ) N ;
    - u_regs.write_address\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 12000 30240 ) N ;
    - u_regs.write_address\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 13296 30240 ) N ;
    - u_regs.write_data\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 14592 30240 ) N ;
    - spare_0_1_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 9504 32400 ) N ;
    - spare_0_1_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 10800 32400 ) N ;
    - spare_0_1_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 12096 32400 ) N ;
    - spare_0_4_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 9504 97200 ) N ;
    - spare_0_4_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 10800 97200 ) N ;
    - spare_0_4_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 12096 97200 ) N ;
    - spare_1_4_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 31104 97200 ) N ;
    - spare_1_4_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 32400 97200 ) N ;
    - spare_1_4_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 33696 97200 ) N ;
    - spare_1_0_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 31104 10800 ) N ;
    - spare_1_0_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 32400 10800 ) N ;
    - spare_1_0_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 33696 10800 ) N ;
    - spare_3_0_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 74304 10800 ) N ;
    - spare_3_0_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 75600 10800 ) N ;
    - spare_3_0_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 76896 10800 ) N ;
END COMPONENTS

PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 33036 42 ) N ;
    - s_axil_aclk + NET s_axil_aclk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 34044 42 ) N ;
END PINS

NETS 9 ;
    - clk ( PIN clk ) ( g_lane\[0\].u_lane.u_gate.u_icg CLK ) ( g_lane\[5\].u_lane.u_gate.u_icg CLK ) + USE CLOCK ;
    - lane0_clock ( g_lane\[0\].u_lane.u_gate.u_icg GCLK ) ( g_lane\[0\].u_lane.first_d4 CLK )
      ( g_lane\[0\].u_lane.first_d5 CLK ) ( g_lane\[0\].u_lane.sum_i\[0\] CLK ) ( g_lane\[0\].u_lane.sum_i\[1\] CLK )
      ( spare_0_4_flop0 CLK ) ( spare_0_4_flop1 CLK ) ( spare_1_4_flop0 CLK ) ( spare_1_4_flop1 CLK ) + USE CLOCK ;
    - lane5_clock ( g_lane\[5\].u_lane.u_gate.u_icg GCLK ) ( g_lane\[5\].u_lane.first_d4 CLK )
      ( g_lane\[5\].u_lane.first_d5 CLK ) ( g_lane\[5\].u_lane.sum_i\[0\] CLK ) ( g_lane\[5\].u_lane.sum_i\[1\] CLK )
      ( spare_1_0_flop0 CLK ) ( spare_1_0_flop1 CLK ) ( spare_3_0_flop0 CLK ) ( spare_3_0_flop1 CLK ) + USE CLOCK ;
    - s_axil_aclk ( PIN s_axil_aclk ) ( u_regs.write_address\[0\] CLK ) ( u_regs.write_address\[1\] CLK )
      ( u_regs.write_data\[0\] CLK ) ( spare_0_1_flop0 CLK ) ( spare_0_1_flop1 CLK ) + USE CLOCK ;
    - spare_0_1_low ( spare_0_1_tie_low L ) ( spare_0_1_flop0 D ) ( spare_0_1_flop1 D ) ;
    - spare_0_4_low ( spare_0_4_tie_low L ) ( spare_0_4_flop0 D ) ( spare_0_4_flop1 D ) ;
    - spare_1_4_low ( spare_1_4_tie_low L ) ( spare_1_4_flop0 D ) ( spare_1_4_flop1 D ) ;
    - spare_1_0_low ( spare_1_0_tie_low L ) ( spare_1_0_flop0 D ) ( spare_1_0_flop1 D ) ;
    - spare_3_0_low ( spare_3_0_tie_low L ) ( spare_3_0_flop0 D ) ( spare_3_0_flop1 D ) ;
END NETS

END DESIGN
