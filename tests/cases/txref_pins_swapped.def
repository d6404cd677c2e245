VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN solent_sic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 168480 ) ( 84132 168480 ) ( 84132 84240 ) ( 168264 84240 ) ( 168264 0 ) ;

PINS 66 ;
    - s_axis_txref_tvalid + NET s_axis_txref_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 86268 ) N ;
    - s_axis_txref_tready + NET s_axis_txref_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 86844 ) N ;
    - s_axis_txref_tdata[0] + NET s_axis_txref_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 87420 ) N ;
    - s_axis_txref_tdata[1] + NET s_axis_txref_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 87996 ) N ;
    - s_axis_txref_tdata[2] + NET s_axis_txref_tdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 88572 ) N ;
    - s_axis_txref_tdata[3] + NET s_axis_txref_tdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 89148 ) N ;
    - s_axis_txref_tdata[4] + NET s_axis_txref_tdata[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 89724 ) N ;
    - s_axis_txref_tdata[5] + NET s_axis_txref_tdata[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 90876 ) N ;
    - s_axis_txref_tdata[6] + NET s_axis_txref_tdata[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 90300 ) N ;
    - s_axis_txref_tdata[7] + NET s_axis_txref_tdata[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 91452 ) N ;
    - s_axis_txref_tdata[8] + NET s_axis_txref_tdata[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 92028 ) N ;
    - s_axis_txref_tdata[9] + NET s_axis_txref_tdata[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 92604 ) N ;
    - s_axis_txref_tdata[10] + NET s_axis_txref_tdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 93180 ) N ;
    - s_axis_txref_tdata[11] + NET s_axis_txref_tdata[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 93756 ) N ;
    - s_axis_txref_tdata[12] + NET s_axis_txref_tdata[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 94332 ) N ;
    - s_axis_txref_tdata[13] + NET s_axis_txref_tdata[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 94908 ) N ;
    - s_axis_txref_tdata[14] + NET s_axis_txref_tdata[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 95484 ) N ;
    - s_axis_txref_tdata[15] + NET s_axis_txref_tdata[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 96060 ) N ;
    - s_axis_txref_tdata[16] + NET s_axis_txref_tdata[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 96636 ) N ;
    - s_axis_txref_tdata[17] + NET s_axis_txref_tdata[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 97212 ) N ;
    - s_axis_txref_tdata[18] + NET s_axis_txref_tdata[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 97788 ) N ;
    - s_axis_txref_tdata[19] + NET s_axis_txref_tdata[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 98364 ) N ;
    - s_axis_txref_tdata[20] + NET s_axis_txref_tdata[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 98940 ) N ;
    - s_axis_txref_tdata[21] + NET s_axis_txref_tdata[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 99516 ) N ;
    - s_axis_txref_tdata[22] + NET s_axis_txref_tdata[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 100092 ) N ;
    - s_axis_txref_tdata[23] + NET s_axis_txref_tdata[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 100668 ) N ;
    - s_axis_txref_tdata[24] + NET s_axis_txref_tdata[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 101244 ) N ;
    - s_axis_txref_tdata[25] + NET s_axis_txref_tdata[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 101820 ) N ;
    - s_axis_txref_tdata[26] + NET s_axis_txref_tdata[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 102396 ) N ;
    - s_axis_txref_tdata[27] + NET s_axis_txref_tdata[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 102972 ) N ;
    - s_axis_txref_tdata[28] + NET s_axis_txref_tdata[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 103548 ) N ;
    - s_axis_txref_tdata[29] + NET s_axis_txref_tdata[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 104124 ) N ;
    - s_axis_txref_tdata[30] + NET s_axis_txref_tdata[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 104700 ) N ;
    - s_axis_txref_tdata[31] + NET s_axis_txref_tdata[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 84090 105276 ) N ;
    - s_axis_txref_tdata[32] + NET s_axis_txref_tdata[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 86172 84198 ) N ;
    - s_axis_txref_tdata[33] + NET s_axis_txref_tdata[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 86748 84198 ) N ;
    - s_axis_txref_tdata[34] + NET s_axis_txref_tdata[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 87324 84198 ) N ;
    - s_axis_txref_tdata[35] + NET s_axis_txref_tdata[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 87900 84198 ) N ;
    - s_axis_txref_tdata[36] + NET s_axis_txref_tdata[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 88476 84198 ) N ;
    - s_axis_txref_tdata[37] + NET s_axis_txref_tdata[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 89052 84198 ) N ;
    - s_axis_txref_tdata[38] + NET s_axis_txref_tdata[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 89628 84198 ) N ;
    - s_axis_txref_tdata[39] + NET s_axis_txref_tdata[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 90204 84198 ) N ;
    - s_axis_txref_tdata[40] + NET s_axis_txref_tdata[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 90780 84198 ) N ;
    - s_axis_txref_tdata[41] + NET s_axis_txref_tdata[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 91356 84198 ) N ;
    - s_axis_txref_tdata[42] + NET s_axis_txref_tdata[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 91932 84198 ) N ;
    - s_axis_txref_tdata[43] + NET s_axis_txref_tdata[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 92508 84198 ) N ;
    - s_axis_txref_tdata[44] + NET s_axis_txref_tdata[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 93084 84198 ) N ;
    - s_axis_txref_tdata[45] + NET s_axis_txref_tdata[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 93660 84198 ) N ;
    - s_axis_txref_tdata[46] + NET s_axis_txref_tdata[46] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 94236 84198 ) N ;
    - s_axis_txref_tdata[47] + NET s_axis_txref_tdata[47] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 94812 84198 ) N ;
    - s_axis_txref_tdata[48] + NET s_axis_txref_tdata[48] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 95388 84198 ) N ;
    - s_axis_txref_tdata[49] + NET s_axis_txref_tdata[49] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 95964 84198 ) N ;
    - s_axis_txref_tdata[50] + NET s_axis_txref_tdata[50] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 96540 84198 ) N ;
    - s_axis_txref_tdata[51] + NET s_axis_txref_tdata[51] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 97116 84198 ) N ;
    - s_axis_txref_tdata[52] + NET s_axis_txref_tdata[52] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 97692 84198 ) N ;
    - s_axis_txref_tdata[53] + NET s_axis_txref_tdata[53] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 98268 84198 ) N ;
    - s_axis_txref_tdata[54] + NET s_axis_txref_tdata[54] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 98844 84198 ) N ;
    - s_axis_txref_tdata[55] + NET s_axis_txref_tdata[55] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 99420 84198 ) N ;
    - s_axis_txref_tdata[56] + NET s_axis_txref_tdata[56] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 99996 84198 ) N ;
    - s_axis_txref_tdata[57] + NET s_axis_txref_tdata[57] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 100572 84198 ) N ;
    - s_axis_txref_tdata[58] + NET s_axis_txref_tdata[58] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 101148 84198 ) N ;
    - s_axis_txref_tdata[59] + NET s_axis_txref_tdata[59] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 101724 84198 ) N ;
    - s_axis_txref_tdata[60] + NET s_axis_txref_tdata[60] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 102300 84198 ) N ;
    - s_axis_txref_tdata[61] + NET s_axis_txref_tdata[61] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 102876 84198 ) N ;
    - s_axis_txref_tdata[62] + NET s_axis_txref_tdata[62] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 103452 84198 ) N ;
    - s_axis_txref_tdata[63] + NET s_axis_txref_tdata[63] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 104028 84198 ) N ;
END PINS
END DESIGN
