VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN handoff_pin_off_edge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 16200 ) ( 8100 16200 ) ( 8100 8100 ) ( 16200 8100 ) ( 16200 0 ) ;
PINS 1 ;
    - s_axil_rdata[0] + NET s_axil_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 4050 90 ) N ;
END PINS
END DESIGN
