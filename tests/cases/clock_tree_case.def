VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_tree_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64800 43200 ) ;

COMPONENTS 52 ;
    - root BUFx2_ASAP7_75t_SL + PLACED ( 4000 10800 ) N ;
    - leaf0 BUFx2_ASAP7_75t_SL + PLACED ( 4000 21600 ) N ;
    - leaf1 BUFx2_ASAP7_75t_SL + PLACED ( 4000 32400 ) N ;
    - tie TIELOx1_ASAP7_75t_SL + PLACED ( 2000 10800 ) N ;
    - flop0 SDFHx1_ASAP7_75t_SL + PLACED ( 8000 21600 ) N ;
    - flop1 SDFHx1_ASAP7_75t_SL + PLACED ( 9296 21600 ) N ;
    - flop2 SDFHx1_ASAP7_75t_SL + PLACED ( 10592 21600 ) N ;
    - flop3 SDFHx1_ASAP7_75t_SL + PLACED ( 11888 21600 ) N ;
    - flop4 SDFHx1_ASAP7_75t_SL + PLACED ( 13184 21600 ) N ;
    - flop5 SDFHx1_ASAP7_75t_SL + PLACED ( 14480 21600 ) N ;
    - flop6 SDFHx1_ASAP7_75t_SL + PLACED ( 15776 21600 ) N ;
    - flop7 SDFHx1_ASAP7_75t_SL + PLACED ( 17072 21600 ) N ;
    - flop8 SDFHx1_ASAP7_75t_SL + PLACED ( 18368 21600 ) N ;
    - flop9 SDFHx1_ASAP7_75t_SL + PLACED ( 19664 21600 ) N ;
    - flop10 SDFHx1_ASAP7_75t_SL + PLACED ( 20960 21600 ) N ;
    - flop11 SDFHx1_ASAP7_75t_SL + PLACED ( 22256 21600 ) N ;
    - flop12 SDFHx1_ASAP7_75t_SL + PLACED ( 23552 21600 ) N ;
    - flop13 SDFHx1_ASAP7_75t_SL + PLACED ( 24848 21600 ) N ;
    - flop14 SDFHx1_ASAP7_75t_SL + PLACED ( 26144 21600 ) N ;
    - flop15 SDFHx1_ASAP7_75t_SL + PLACED ( 27440 21600 ) N ;
    - flop16 SDFHx1_ASAP7_75t_SL + PLACED ( 28736 21600 ) N ;
    - flop17 SDFHx1_ASAP7_75t_SL + PLACED ( 30032 21600 ) N ;
    - flop18 SDFHx1_ASAP7_75t_SL + PLACED ( 31328 21600 ) N ;
    - flop19 SDFHx1_ASAP7_75t_SL + PLACED ( 32624 21600 ) N ;
    - flop20 SDFHx1_ASAP7_75t_SL + PLACED ( 33920 21600 ) N ;
    - flop21 SDFHx1_ASAP7_75t_SL + PLACED ( 35216 21600 ) N ;
    - flop22 SDFHx1_ASAP7_75t_SL + PLACED ( 36512 21600 ) N ;
    - flop23 SDFHx1_ASAP7_75t_SL + PLACED ( 37808 21600 ) N ;
    - flop24 SDFHx1_ASAP7_75t_SL + PLACED ( 39104 21600 ) N ;
    - flop25 SDFHx1_ASAP7_75t_SL + PLACED ( 40400 21600 ) N ;
    - flop26 SDFHx1_ASAP7_75t_SL + PLACED ( 41696 21600 ) N ;
    - flop27 SDFHx1_ASAP7_75t_SL + PLACED ( 42992 21600 ) N ;
    - flop28 SDFHx1_ASAP7_75t_SL + PLACED ( 44288 21600 ) N ;
    - flop29 SDFHx1_ASAP7_75t_SL + PLACED ( 45584 21600 ) N ;
    - flop30 SDFHx1_ASAP7_75t_SL + PLACED ( 46880 21600 ) N ;
    - flop31 SDFHx1_ASAP7_75t_SL + PLACED ( 48176 21600 ) N ;
    - flop32 SDFHx1_ASAP7_75t_SL + PLACED ( 49472 21600 ) N ;
    - flop33 SDFHx1_ASAP7_75t_SL + PLACED ( 50768 21600 ) N ;
    - flop34 SDFHx1_ASAP7_75t_SL + PLACED ( 52064 21600 ) N ;
    - flop35 SDFHx1_ASAP7_75t_SL + PLACED ( 53360 21600 ) N ;
    - flop36 SDFHx1_ASAP7_75t_SL + PLACED ( 54656 21600 ) N ;
    - flop37 SDFHx1_ASAP7_75t_SL + PLACED ( 55952 21600 ) N ;
    - flop38 SDFHx1_ASAP7_75t_SL + PLACED ( 57248 21600 ) N ;
    - flop39 SDFHx1_ASAP7_75t_SL + PLACED ( 58544 21600 ) N ;
    - flop40 SDFHx1_ASAP7_75t_SL + PLACED ( 8000 32400 ) N ;
    - flop41 SDFHx1_ASAP7_75t_SL + PLACED ( 9296 32400 ) N ;
    - flop42 SDFHx1_ASAP7_75t_SL + PLACED ( 10592 32400 ) N ;
    - flop43 SDFHx1_ASAP7_75t_SL + PLACED ( 11888 32400 ) N ;
    - flop44 SDFHx1_ASAP7_75t_SL + PLACED ( 13184 32400 ) N ;
    - flop45 SDFHx1_ASAP7_75t_SL + PLACED ( 14480 32400 ) N ;
    - flop46 SDFHx1_ASAP7_75t_SL + PLACED ( 15776 32400 ) N ;
    - flop47 SDFHx1_ASAP7_75t_SL + PLACED ( 17072 32400 ) N ;
END COMPONENTS

PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -12 -42 ) ( 12 42 ) + FIXED ( 0 10800 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -12 -42 ) ( 12 42 ) + FIXED ( 0 12960 ) N ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -12 -42 ) ( 12 42 ) + FIXED ( 0 15120 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -12 -42 ) ( 12 42 ) + FIXED ( 0 17280 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -12 -42 ) ( 12 42 ) + FIXED ( 0 19440 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -12 -42 ) ( 12 42 ) + FIXED ( 0 21600 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -12 -42 ) ( 12 42 ) + FIXED ( 0 23760 ) N ;
END PINS

NETS 57 ;
    - clk ( PIN clk ) ( root A )
      + ROUTED M3 ( 0 10800 ) ( 4500 10800 ) ;
    - clock_leaf0 ( leaf0 Y ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) ( flop4 CLK ) ( flop5 CLK ) ( flop6 CLK ) ( flop7 CLK ) ( flop8 CLK ) ( flop9 CLK ) ( flop10 CLK ) ( flop11 CLK ) ( flop12 CLK ) ( flop13 CLK ) ( flop14 CLK ) ( flop15 CLK ) ( flop16 CLK ) ( flop17 CLK ) ( flop18 CLK ) ( flop19 CLK ) ( flop20 CLK ) ( flop21 CLK ) ( flop22 CLK ) ( flop23 CLK ) ( flop24 CLK ) ( flop25 CLK ) ( flop26 CLK ) ( flop27 CLK ) ( flop28 CLK ) ( flop29 CLK ) ( flop30 CLK ) ( flop31 CLK ) ( flop32 CLK ) ( flop33 CLK ) ( flop34 CLK ) ( flop35 CLK ) ( flop36 CLK ) ( flop37 CLK ) ( flop38 CLK ) ( flop39 CLK )
      + ROUTED M2 ( 4500 21600 ) ( 58544 21600 ) ;
    - clock_leaf1 ( leaf1 Y ) ( flop40 CLK ) ( flop41 CLK ) ( flop42 CLK ) ( flop43 CLK ) ( flop44 CLK ) ( flop45 CLK ) ( flop46 CLK ) ( flop47 CLK )
      + ROUTED M2 ( 4500 32400 ) ( 17072 32400 ) ;
    - clock_trunk ( root Y ) ( leaf0 A ) ( leaf1 A )
      + ROUTED M3 ( 4500 10800 ) ( 4500 32400 ) ;
    - data ( PIN data ) ( flop0 D ) ( flop1 D ) ( flop2 D ) ( flop3 D ) ( flop4 D ) ( flop5 D ) ( flop6 D ) ( flop7 D ) ( flop8 D ) ( flop9 D ) ( flop10 D ) ( flop11 D ) ( flop12 D ) ( flop13 D ) ( flop14 D ) ( flop15 D ) ( flop16 D ) ( flop17 D ) ( flop18 D ) ( flop19 D ) ( flop20 D ) ( flop21 D ) ( flop22 D ) ( flop23 D ) ( flop24 D ) ( flop25 D ) ( flop26 D ) ( flop27 D ) ( flop28 D ) ( flop29 D ) ( flop30 D ) ( flop31 D ) ( flop32 D ) ( flop33 D ) ( flop34 D ) ( flop35 D ) ( flop36 D ) ( flop37 D ) ( flop38 D ) ( flop39 D ) ( flop40 D ) ( flop41 D ) ( flop42 D ) ( flop43 D ) ( flop44 D ) ( flop45 D ) ( flop46 D ) ( flop47 D ) ;
    - q0 ( flop0 QN ) ( flop1 SI ) ;
    - q1 ( flop1 QN ) ( flop2 SI ) ;
    - q10 ( flop10 QN ) ( flop11 SI ) ;
    - q11 ( flop11 QN ) ( flop12 SI ) ;
    - q12 ( flop12 QN ) ( flop13 SI ) ;
    - q13 ( flop13 QN ) ( flop14 SI ) ;
    - q14 ( flop14 QN ) ( flop15 SI ) ;
    - q15 ( flop15 QN ) ( flop16 SI ) ;
    - q16 ( flop16 QN ) ( flop17 SI ) ;
    - q17 ( flop17 QN ) ( flop18 SI ) ;
    - q18 ( flop18 QN ) ( flop19 SI ) ;
    - q19 ( flop19 QN ) ( flop20 SI ) ;
    - q2 ( flop2 QN ) ( flop3 SI ) ;
    - q20 ( flop20 QN ) ( flop21 SI ) ;
    - q21 ( flop21 QN ) ( flop22 SI ) ;
    - q22 ( flop22 QN ) ( flop23 SI ) ;
    - q24 ( flop24 QN ) ( flop25 SI ) ;
    - q25 ( flop25 QN ) ( flop26 SI ) ;
    - q26 ( flop26 QN ) ( flop27 SI ) ;
    - q27 ( flop27 QN ) ( flop28 SI ) ;
    - q28 ( flop28 QN ) ( flop29 SI ) ;
    - q29 ( flop29 QN ) ( flop30 SI ) ;
    - q3 ( flop3 QN ) ( flop4 SI ) ;
    - q30 ( flop30 QN ) ( flop31 SI ) ;
    - q31 ( flop31 QN ) ( flop32 SI ) ;
    - q32 ( flop32 QN ) ( flop33 SI ) ;
    - q33 ( flop33 QN ) ( flop34 SI ) ;
    - q34 ( flop34 QN ) ( flop35 SI ) ;
    - q35 ( flop35 QN ) ( flop36 SI ) ;
    - q36 ( flop36 QN ) ( flop37 SI ) ;
    - q37 ( flop37 QN ) ( flop38 SI ) ;
    - q38 ( flop38 QN ) ( flop39 SI ) ;
    - q39 ( flop39 QN ) ( flop40 SI ) ;
    - q4 ( flop4 QN ) ( flop5 SI ) ;
    - q40 ( flop40 QN ) ( flop41 SI ) ;
    - q41 ( flop41 QN ) ( flop42 SI ) ;
    - q42 ( flop42 QN ) ( flop43 SI ) ;
    - q43 ( flop43 QN ) ( flop44 SI ) ;
    - q44 ( flop44 QN ) ( flop45 SI ) ;
    - q45 ( flop45 QN ) ( flop46 SI ) ;
    - q46 ( flop46 QN ) ( flop47 SI ) ;
    - q5 ( flop5 QN ) ( flop6 SI ) ;
    - q6 ( flop6 QN ) ( flop7 SI ) ;
    - q7 ( flop7 QN ) ( flop8 SI ) ;
    - q8 ( flop8 QN ) ( flop9 SI ) ;
    - q9 ( flop9 QN ) ( flop10 SI ) ;
    - scan_en ( PIN scan_en ) ( flop0 SE ) ( flop1 SE ) ( flop2 SE ) ( flop3 SE ) ( flop4 SE ) ( flop5 SE ) ( flop6 SE ) ( flop7 SE ) ( flop8 SE ) ( flop9 SE ) ( flop10 SE ) ( flop11 SE ) ( flop12 SE ) ( flop13 SE ) ( flop14 SE ) ( flop15 SE ) ( flop16 SE ) ( flop17 SE ) ( flop18 SE ) ( flop19 SE ) ( flop20 SE ) ( flop21 SE ) ( flop22 SE ) ( flop23 SE ) ( flop24 SE ) ( flop25 SE ) ( flop26 SE ) ( flop27 SE ) ( flop28 SE ) ( flop29 SE ) ( flop31 SE ) ( flop32 SE ) ( flop33 SE ) ( flop34 SE ) ( flop35 SE ) ( flop36 SE ) ( flop37 SE ) ( flop38 SE ) ( flop39 SE ) ( flop40 SE ) ( flop41 SE ) ( flop42 SE ) ( flop43 SE ) ( flop44 SE ) ( flop45 SE ) ( flop46 SE ) ( flop47 SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop24 SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop23 QN ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( flop47 QN ) ;
    - tied_low ( tie L ) ( flop30 SE ) ;
END NETS

END DESIGN
