VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN solent_sic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 168264 125820 ) ;

PINS 72 ;
    - s_axis_txref_tdata[0] + NET s_axis_txref_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 62910 ) N ;
    - s_axis_txref_tvalid + NET s_axis_txref_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 74808 125778 ) N ;
    - s_axis_txref_tready + NET s_axis_txref_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 75096 125778 ) N ;
    - s_axis_txref_tdata[1] + NET s_axis_txref_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 75384 125778 ) N ;
    - s_axis_txref_tdata[2] + NET s_axis_txref_tdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 75672 125778 ) N ;
    - s_axis_txref_tdata[3] + NET s_axis_txref_tdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 75960 125778 ) N ;
    - s_axis_txref_tdata[4] + NET s_axis_txref_tdata[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 76248 125778 ) N ;
    - s_axis_txref_tdata[5] + NET s_axis_txref_tdata[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 76536 125778 ) N ;
    - s_axis_txref_tdata[6] + NET s_axis_txref_tdata[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 76824 125778 ) N ;
    - s_axis_txref_tdata[7] + NET s_axis_txref_tdata[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 77112 125778 ) N ;
    - s_axis_txref_tdata[8] + NET s_axis_txref_tdata[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 77400 125778 ) N ;
    - s_axis_txref_tdata[9] + NET s_axis_txref_tdata[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 77688 125778 ) N ;
    - s_axis_txref_tdata[10] + NET s_axis_txref_tdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 77976 125778 ) N ;
    - s_axis_txref_tdata[11] + NET s_axis_txref_tdata[11] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 78264 125778 ) N ;
    - s_axis_txref_tdata[12] + NET s_axis_txref_tdata[12] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 78552 125778 ) N ;
    - s_axis_txref_tdata[13] + NET s_axis_txref_tdata[13] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 78840 125778 ) N ;
    - s_axis_txref_tdata[14] + NET s_axis_txref_tdata[14] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 79128 125778 ) N ;
    - s_axis_txref_tdata[15] + NET s_axis_txref_tdata[15] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 79416 125778 ) N ;
    - s_axis_txref_tdata[16] + NET s_axis_txref_tdata[16] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 79704 125778 ) N ;
    - s_axis_txref_tdata[17] + NET s_axis_txref_tdata[17] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 79992 125778 ) N ;
    - s_axis_txref_tdata[18] + NET s_axis_txref_tdata[18] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 80280 125778 ) N ;
    - s_axis_txref_tdata[19] + NET s_axis_txref_tdata[19] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 80568 125778 ) N ;
    - s_axis_txref_tdata[20] + NET s_axis_txref_tdata[20] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 80856 125778 ) N ;
    - s_axis_txref_tdata[21] + NET s_axis_txref_tdata[21] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 81144 125778 ) N ;
    - s_axis_txref_tdata[22] + NET s_axis_txref_tdata[22] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 81432 125778 ) N ;
    - s_axis_txref_tdata[23] + NET s_axis_txref_tdata[23] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 81720 125778 ) N ;
    - s_axis_txref_tdata[24] + NET s_axis_txref_tdata[24] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 82008 125778 ) N ;
    - s_axis_txref_tdata[25] + NET s_axis_txref_tdata[25] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 82296 125778 ) N ;
    - s_axis_txref_tdata[26] + NET s_axis_txref_tdata[26] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 82584 125778 ) N ;
    - s_axis_txref_tdata[27] + NET s_axis_txref_tdata[27] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 82872 125778 ) N ;
    - s_axis_txref_tdata[28] + NET s_axis_txref_tdata[28] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 83160 125778 ) N ;
    - s_axis_txref_tdata[29] + NET s_axis_txref_tdata[29] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 83448 125778 ) N ;
    - s_axis_txref_tdata[30] + NET s_axis_txref_tdata[30] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 83736 125778 ) N ;
    - s_axis_txref_tdata[31] + NET s_axis_txref_tdata[31] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 84024 125778 ) N ;
    - s_axis_txref_tdata[32] + NET s_axis_txref_tdata[32] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 84312 125778 ) N ;
    - s_axis_txref_tdata[33] + NET s_axis_txref_tdata[33] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 84600 125778 ) N ;
    - s_axis_txref_tdata[34] + NET s_axis_txref_tdata[34] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 84888 125778 ) N ;
    - s_axis_txref_tdata[35] + NET s_axis_txref_tdata[35] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 85176 125778 ) N ;
    - s_axis_txref_tdata[36] + NET s_axis_txref_tdata[36] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 85464 125778 ) N ;
    - s_axis_txref_tdata[37] + NET s_axis_txref_tdata[37] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 85752 125778 ) N ;
    - s_axis_txref_tdata[38] + NET s_axis_txref_tdata[38] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 86040 125778 ) N ;
    - s_axis_txref_tdata[39] + NET s_axis_txref_tdata[39] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 86328 125778 ) N ;
    - s_axis_txref_tdata[40] + NET s_axis_txref_tdata[40] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 86616 125778 ) N ;
    - s_axis_txref_tdata[41] + NET s_axis_txref_tdata[41] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 86904 125778 ) N ;
    - s_axis_txref_tdata[42] + NET s_axis_txref_tdata[42] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 87192 125778 ) N ;
    - s_axis_txref_tdata[43] + NET s_axis_txref_tdata[43] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 87480 125778 ) N ;
    - s_axis_txref_tdata[44] + NET s_axis_txref_tdata[44] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 87768 125778 ) N ;
    - s_axis_txref_tdata[45] + NET s_axis_txref_tdata[45] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 88056 125778 ) N ;
    - s_axis_txref_tdata[46] + NET s_axis_txref_tdata[46] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 88344 125778 ) N ;
    - s_axis_txref_tdata[47] + NET s_axis_txref_tdata[47] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 88632 125778 ) N ;
    - s_axis_txref_tdata[48] + NET s_axis_txref_tdata[48] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 88920 125778 ) N ;
    - s_axis_txref_tdata[49] + NET s_axis_txref_tdata[49] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 89208 125778 ) N ;
    - s_axis_txref_tdata[50] + NET s_axis_txref_tdata[50] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 89496 125778 ) N ;
    - s_axis_txref_tdata[51] + NET s_axis_txref_tdata[51] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 89784 125778 ) N ;
    - s_axis_txref_tdata[52] + NET s_axis_txref_tdata[52] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 90072 125778 ) N ;
    - s_axis_txref_tdata[53] + NET s_axis_txref_tdata[53] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 90360 125778 ) N ;
    - s_axis_txref_tdata[54] + NET s_axis_txref_tdata[54] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 90648 125778 ) N ;
    - s_axis_txref_tdata[55] + NET s_axis_txref_tdata[55] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 90936 125778 ) N ;
    - s_axis_txref_tdata[56] + NET s_axis_txref_tdata[56] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 91224 125778 ) N ;
    - s_axis_txref_tdata[57] + NET s_axis_txref_tdata[57] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 91512 125778 ) N ;
    - s_axis_txref_tdata[58] + NET s_axis_txref_tdata[58] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 91800 125778 ) N ;
    - s_axis_txref_tdata[59] + NET s_axis_txref_tdata[59] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 92088 125778 ) N ;
    - s_axis_txref_tdata[60] + NET s_axis_txref_tdata[60] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 92376 125778 ) N ;
    - s_axis_txref_tdata[61] + NET s_axis_txref_tdata[61] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 92664 125778 ) N ;
    - s_axis_txref_tdata[62] + NET s_axis_txref_tdata[62] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 92952 125778 ) N ;
    - s_axis_txref_tdata[63] + NET s_axis_txref_tdata[63] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 93240 125778 ) N ;
    - s_axis_rxin_tvalid + NET s_axis_rxin_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 60012 ) N ;
    - m_axis_rxout_tvalid + NET m_axis_rxout_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 64044 ) N ;
    - s_axil_awvalid + NET s_axil_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 30012 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 33036 42 ) N ;
    - s_axil_aclk + NET s_axil_aclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 34044 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 168222 40020 ) N ;
END PINS
END DESIGN
