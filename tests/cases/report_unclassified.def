VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN report_unclassified ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;

COMPONENTS 17 ;
    - _1234_ NAND2xp5_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_core.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - input1 BUFx4_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - output2 BUFx2_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - load_slew3 BUFx3_ASAP7_75t_L + PLACED ( 6480 2160 ) N ;
    - rebuffer4 INVx1_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
    - remap5 XOR2x2_ASAP7_75t_L + PLACED ( 10800 2160 ) N ;
    - hold6 BUFx2_ASAP7_75t_R + PLACED ( 12960 2160 ) N ;
    - eco_buffer1 BUFx2_ASAP7_75t_R + PLACED ( 15120 2160 ) N ;
    - clkbuf_0_clk BUFx12f_ASAP7_75t_L + PLACED ( 2160 3240 ) N ;
    - u_core.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 6480 3240 ) N ;
    - u_core.u_macro_7 TIEHIx1_ASAP7_75t_L + PLACED ( 10800 3240 ) N ;
    - spare_0_0_inverter0 INVx1_ASAP7_75t_R + PLACED ( 2160 4320 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 5400 ) N ;
    - PHY_EDGE_ROW_0_Left_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 5400 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 2160 5400 ) N ;
    - FILLER_0_2 DECAPx2_ASAP7_75t_R + PLACED ( 4320 5400 ) N ;
END COMPONENTS

END DESIGN
