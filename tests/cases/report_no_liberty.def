VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN report_no_liberty ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;

COMPONENTS 4 ;
    - _1234_ NAND2xp5_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - eco_buffer1 ECOBUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 5400 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 2160 5400 ) N ;
END COMPONENTS

END DESIGN
