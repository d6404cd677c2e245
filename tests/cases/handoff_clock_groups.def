VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN handoff_clock_groups ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 4320 ) ;
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M3 ( -12 -42 ) ( 12 42 ) + FIXED ( 0 1080 ) N ;
    - s_axil_aclk + NET s_axil_aclk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M3 ( -12 -42 ) ( 12 42 ) + FIXED ( 0 2160 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk )
      + ROUTED M3 ( 0 1080 ) ( 2160 1080 ) ;
    - s_axil_aclk ( PIN s_axil_aclk )
      + ROUTED M3 ( 0 2160 ) ( 2160 2160 ) ;
END NETS
END DESIGN
