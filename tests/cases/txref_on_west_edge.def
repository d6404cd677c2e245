VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN solent_sic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 149580 ) ( 74736 149580 ) ( 74736 74790 ) ( 149472 74790 ) ( 149472 0 ) ;
PINS 69 ;
    - s_axis_txref_tdata[0] + NET s_axis_txref_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 110028 ) N ;
    - s_axis_txref_tvalid + NET s_axis_txref_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 76812 ) N ;
    - s_axis_txref_tready + NET s_axis_txref_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 77388 ) N ;
    - s_axis_txref_tdata[1] + NET s_axis_txref_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 78540 ) N ;
    - s_axis_txref_tdata[2] + NET s_axis_txref_tdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 79116 ) N ;
    - s_axis_txref_tdata[3] + NET s_axis_txref_tdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 79692 ) N ;
    - s_axis_txref_tdata[4] + NET s_axis_txref_tdata[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 80268 ) N ;
    - s_axis_txref_tdata[5] + NET s_axis_txref_tdata[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 80844 ) N ;
    - s_axis_txref_tdata[6] + NET s_axis_txref_tdata[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 81420 ) N ;
    - s_axis_txref_tdata[7] + NET s_axis_txref_tdata[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 81996 ) N ;
    - s_axis_txref_tdata[8] + NET s_axis_txref_tdata[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 82572 ) N ;
    - s_axis_txref_tdata[9] + NET s_axis_txref_tdata[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 83148 ) N ;
    - s_axis_txref_tdata[10] + NET s_axis_txref_tdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 83724 ) N ;
    - s_axis_txref_tdata[11] + NET s_axis_txref_tdata[11] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 84300 ) N ;
    - s_axis_txref_tdata[12] + NET s_axis_txref_tdata[12] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 84876 ) N ;
    - s_axis_txref_tdata[13] + NET s_axis_txref_tdata[13] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 85452 ) N ;
    - s_axis_txref_tdata[14] + NET s_axis_txref_tdata[14] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 86028 ) N ;
    - s_axis_txref_tdata[15] + NET s_axis_txref_tdata[15] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 86604 ) N ;
    - s_axis_txref_tdata[16] + NET s_axis_txref_tdata[16] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 87180 ) N ;
    - s_axis_txref_tdata[17] + NET s_axis_txref_tdata[17] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 87756 ) N ;
    - s_axis_txref_tdata[18] + NET s_axis_txref_tdata[18] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 88332 ) N ;
    - s_axis_txref_tdata[19] + NET s_axis_txref_tdata[19] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 88908 ) N ;
    - s_axis_txref_tdata[20] + NET s_axis_txref_tdata[20] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 89484 ) N ;
    - s_axis_txref_tdata[21] + NET s_axis_txref_tdata[21] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 90060 ) N ;
    - s_axis_txref_tdata[22] + NET s_axis_txref_tdata[22] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 90636 ) N ;
    - s_axis_txref_tdata[23] + NET s_axis_txref_tdata[23] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 91212 ) N ;
    - s_axis_txref_tdata[24] + NET s_axis_txref_tdata[24] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 91788 ) N ;
    - s_axis_txref_tdata[25] + NET s_axis_txref_tdata[25] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 92364 ) N ;
    - s_axis_txref_tdata[26] + NET s_axis_txref_tdata[26] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 92940 ) N ;
    - s_axis_txref_tdata[27] + NET s_axis_txref_tdata[27] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 93516 ) N ;
    - s_axis_txref_tdata[28] + NET s_axis_txref_tdata[28] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 94092 ) N ;
    - s_axis_txref_tdata[29] + NET s_axis_txref_tdata[29] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 94668 ) N ;
    - s_axis_txref_tdata[30] + NET s_axis_txref_tdata[30] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 95244 ) N ;
    - s_axis_txref_tdata[31] + NET s_axis_txref_tdata[31] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 74694 95820 ) N ;
    - s_axis_txref_tdata[32] + NET s_axis_txref_tdata[32] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 76764 74748 ) N ;
    - s_axis_txref_tdata[33] + NET s_axis_txref_tdata[33] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 77340 74748 ) N ;
    - s_axis_txref_tdata[34] + NET s_axis_txref_tdata[34] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 77916 74748 ) N ;
    - s_axis_txref_tdata[35] + NET s_axis_txref_tdata[35] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 78492 74748 ) N ;
    - s_axis_txref_tdata[36] + NET s_axis_txref_tdata[36] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 79068 74748 ) N ;
    - s_axis_txref_tdata[37] + NET s_axis_txref_tdata[37] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 79644 74748 ) N ;
    - s_axis_txref_tdata[38] + NET s_axis_txref_tdata[38] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 80220 74748 ) N ;
    - s_axis_txref_tdata[39] + NET s_axis_txref_tdata[39] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 80796 74748 ) N ;
    - s_axis_txref_tdata[40] + NET s_axis_txref_tdata[40] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 81372 74748 ) N ;
    - s_axis_txref_tdata[41] + NET s_axis_txref_tdata[41] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 81948 74748 ) N ;
    - s_axis_txref_tdata[42] + NET s_axis_txref_tdata[42] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 82524 74748 ) N ;
    - s_axis_txref_tdata[43] + NET s_axis_txref_tdata[43] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 83100 74748 ) N ;
    - s_axis_txref_tdata[44] + NET s_axis_txref_tdata[44] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 83676 74748 ) N ;
    - s_axis_txref_tdata[45] + NET s_axis_txref_tdata[45] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 84252 74748 ) N ;
    - s_axis_txref_tdata[46] + NET s_axis_txref_tdata[46] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 84828 74748 ) N ;
    - s_axis_txref_tdata[47] + NET s_axis_txref_tdata[47] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 85404 74748 ) N ;
    - s_axis_txref_tdata[48] + NET s_axis_txref_tdata[48] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 85980 74748 ) N ;
    - s_axis_txref_tdata[49] + NET s_axis_txref_tdata[49] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 86556 74748 ) N ;
    - s_axis_txref_tdata[50] + NET s_axis_txref_tdata[50] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 87132 74748 ) N ;
    - s_axis_txref_tdata[51] + NET s_axis_txref_tdata[51] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 87708 74748 ) N ;
    - s_axis_txref_tdata[52] + NET s_axis_txref_tdata[52] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 88284 74748 ) N ;
    - s_axis_txref_tdata[53] + NET s_axis_txref_tdata[53] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 88860 74748 ) N ;
    - s_axis_txref_tdata[54] + NET s_axis_txref_tdata[54] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 89436 74748 ) N ;
    - s_axis_txref_tdata[55] + NET s_axis_txref_tdata[55] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 90012 74748 ) N ;
    - s_axis_txref_tdata[56] + NET s_axis_txref_tdata[56] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 90588 74748 ) N ;
    - s_axis_txref_tdata[57] + NET s_axis_txref_tdata[57] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 91164 74748 ) N ;
    - s_axis_txref_tdata[58] + NET s_axis_txref_tdata[58] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 91740 74748 ) N ;
    - s_axis_txref_tdata[59] + NET s_axis_txref_tdata[59] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 92316 74748 ) N ;
    - s_axis_txref_tdata[60] + NET s_axis_txref_tdata[60] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 92892 74748 ) N ;
    - s_axis_txref_tdata[61] + NET s_axis_txref_tdata[61] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 93468 74748 ) N ;
    - s_axis_txref_tdata[62] + NET s_axis_txref_tdata[62] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 94044 74748 ) N ;
    - s_axis_txref_tdata[63] + NET s_axis_txref_tdata[63] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 94620 74748 ) N ;
    - s_axis_rxin_tvalid + NET s_axis_rxin_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 30012 ) N ;
    - s_axil_awvalid + NET s_axil_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 30012 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 33036 42 ) N ;
END PINS
END DESIGN
