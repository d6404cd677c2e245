VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN abstract_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 16200 ) ( 8100 16200 ) ( 8100 8100 ) ( 16200 8100 ) ( 16200 0 ) ;
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -7029 ) ( 800 7029 )
        + LAYER M9 ( 7200 -7029 ) ( 8800 -1071 )
        + FIXED ( 3080 8100 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -7029 ) ( 800 7029 )
        + LAYER M9 ( 7200 -7029 ) ( 8800 -1071 )
        + FIXED ( 6280 8100 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 4050 42 ) N ;
    - s_axis_txref_tdata[0] + NET s_axis_txref_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 8058 10116 ) N ;
    - s_axis_txref_tdata[32] + NET s_axis_txref_tdata[32] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 10116 8058 ) N ;
    - m_axis_rxout_tdata[0] + NET m_axis_rxout_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 3012 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 16158 2004 ) N ;
END PINS
END DESIGN
