VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN solent_sic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 168264 125820 ) ;

PINS 8 ;
    - s_axis_txref_tvalid + NET s_axis_txref_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 80028 125778 ) N ;
    - s_axis_txref_tready + NET s_axis_txref_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 80604 125778 ) N ;
    - s_axis_txref_tdata[0] + NET s_axis_txref_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 81180 125778 ) N ;
    - s_axis_txref_tdata[2] + NET s_axis_txref_tdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 81756 125778 ) N ;
    - s_axis_txref_tdata[1] + NET s_axis_txref_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 82332 125778 ) N ;
    - s_axis_txref_tdata[3] + NET s_axis_txref_tdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 82908 125778 ) N ;
    - s_axis_rxin_tvalid + NET s_axis_rxin_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 60012 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 33036 42 ) N ;
END PINS
END DESIGN
