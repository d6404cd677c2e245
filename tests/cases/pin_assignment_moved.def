# made by tests/cases/pin_assignment_moved.py from flow/pin_assignment.txt, with s_axil_wdata[12] moved 48 nm along its edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN solent_sic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 168480 ) ( 84132 168480 ) ( 84132 84240 ) ( 168264 84240 ) ( 168264 0 ) ;

PINS 371 ;
    - s_axis_txref_tvalid + NET s_axis_txref_tvalid + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 86256 ) N ;
    - s_axis_txref_tready + NET s_axis_txref_tready + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 86832 ) N ;
    - s_axis_txref_tdata[0] + NET s_axis_txref_tdata[0] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 87408 ) N ;
    - s_axis_txref_tdata[1] + NET s_axis_txref_tdata[1] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 87984 ) N ;
    - s_axis_txref_tdata[2] + NET s_axis_txref_tdata[2] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 88560 ) N ;
    - s_axis_txref_tdata[3] + NET s_axis_txref_tdata[3] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 89136 ) N ;
    - s_axis_txref_tdata[4] + NET s_axis_txref_tdata[4] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 89712 ) N ;
    - s_axis_txref_tdata[5] + NET s_axis_txref_tdata[5] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 90288 ) N ;
    - s_axis_txref_tdata[6] + NET s_axis_txref_tdata[6] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 90864 ) N ;
    - s_axis_txref_tdata[7] + NET s_axis_txref_tdata[7] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 91440 ) N ;
    - s_axis_txref_tdata[8] + NET s_axis_txref_tdata[8] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 92016 ) N ;
    - s_axis_txref_tdata[9] + NET s_axis_txref_tdata[9] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 92592 ) N ;
    - s_axis_txref_tdata[10] + NET s_axis_txref_tdata[10] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 93168 ) N ;
    - s_axis_txref_tdata[11] + NET s_axis_txref_tdata[11] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 93744 ) N ;
    - s_axis_txref_tdata[12] + NET s_axis_txref_tdata[12] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 94320 ) N ;
    - s_axis_txref_tdata[13] + NET s_axis_txref_tdata[13] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 94896 ) N ;
    - s_axis_txref_tdata[14] + NET s_axis_txref_tdata[14] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 95472 ) N ;
    - s_axis_txref_tdata[15] + NET s_axis_txref_tdata[15] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 96048 ) N ;
    - s_axis_txref_tdata[16] + NET s_axis_txref_tdata[16] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 96624 ) N ;
    - s_axis_txref_tdata[17] + NET s_axis_txref_tdata[17] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 97200 ) N ;
    - s_axis_txref_tdata[18] + NET s_axis_txref_tdata[18] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 97776 ) N ;
    - s_axis_txref_tdata[19] + NET s_axis_txref_tdata[19] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 98352 ) N ;
    - s_axis_txref_tdata[20] + NET s_axis_txref_tdata[20] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 98928 ) N ;
    - s_axis_txref_tdata[21] + NET s_axis_txref_tdata[21] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 99504 ) N ;
    - s_axis_txref_tdata[22] + NET s_axis_txref_tdata[22] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 100080 ) N ;
    - s_axis_txref_tdata[23] + NET s_axis_txref_tdata[23] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 100656 ) N ;
    - s_axis_txref_tdata[24] + NET s_axis_txref_tdata[24] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 101232 ) N ;
    - s_axis_txref_tdata[25] + NET s_axis_txref_tdata[25] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 101808 ) N ;
    - s_axis_txref_tdata[26] + NET s_axis_txref_tdata[26] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 102384 ) N ;
    - s_axis_txref_tdata[27] + NET s_axis_txref_tdata[27] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 102960 ) N ;
    - s_axis_txref_tdata[28] + NET s_axis_txref_tdata[28] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 103536 ) N ;
    - s_axis_txref_tdata[29] + NET s_axis_txref_tdata[29] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 104112 ) N ;
    - s_axis_txref_tdata[30] + NET s_axis_txref_tdata[30] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 104688 ) N ;
    - s_axis_txref_tdata[31] + NET s_axis_txref_tdata[31] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 84048 105264 ) N ;
    - s_axis_txref_tdata[32] + NET s_axis_txref_tdata[32] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 86160 84156 ) N ;
    - s_axis_txref_tdata[33] + NET s_axis_txref_tdata[33] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 86736 84156 ) N ;
    - s_axis_txref_tdata[34] + NET s_axis_txref_tdata[34] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 87312 84156 ) N ;
    - s_axis_txref_tdata[35] + NET s_axis_txref_tdata[35] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 87888 84156 ) N ;
    - s_axis_txref_tdata[36] + NET s_axis_txref_tdata[36] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 88464 84156 ) N ;
    - s_axis_txref_tdata[37] + NET s_axis_txref_tdata[37] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 89040 84156 ) N ;
    - s_axis_txref_tdata[38] + NET s_axis_txref_tdata[38] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 89616 84156 ) N ;
    - s_axis_txref_tdata[39] + NET s_axis_txref_tdata[39] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 90192 84156 ) N ;
    - s_axis_txref_tdata[40] + NET s_axis_txref_tdata[40] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 90768 84156 ) N ;
    - s_axis_txref_tdata[41] + NET s_axis_txref_tdata[41] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 91344 84156 ) N ;
    - s_axis_txref_tdata[42] + NET s_axis_txref_tdata[42] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 91920 84156 ) N ;
    - s_axis_txref_tdata[43] + NET s_axis_txref_tdata[43] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 92496 84156 ) N ;
    - s_axis_txref_tdata[44] + NET s_axis_txref_tdata[44] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 93072 84156 ) N ;
    - s_axis_txref_tdata[45] + NET s_axis_txref_tdata[45] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 93648 84156 ) N ;
    - s_axis_txref_tdata[46] + NET s_axis_txref_tdata[46] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 94224 84156 ) N ;
    - s_axis_txref_tdata[47] + NET s_axis_txref_tdata[47] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 94800 84156 ) N ;
    - s_axis_txref_tdata[48] + NET s_axis_txref_tdata[48] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 95376 84156 ) N ;
    - s_axis_txref_tdata[49] + NET s_axis_txref_tdata[49] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 95952 84156 ) N ;
    - s_axis_txref_tdata[50] + NET s_axis_txref_tdata[50] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 96528 84156 ) N ;
    - s_axis_txref_tdata[51] + NET s_axis_txref_tdata[51] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 97104 84156 ) N ;
    - s_axis_txref_tdata[52] + NET s_axis_txref_tdata[52] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 97680 84156 ) N ;
    - s_axis_txref_tdata[53] + NET s_axis_txref_tdata[53] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 98256 84156 ) N ;
    - s_axis_txref_tdata[54] + NET s_axis_txref_tdata[54] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 98832 84156 ) N ;
    - s_axis_txref_tdata[55] + NET s_axis_txref_tdata[55] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 99408 84156 ) N ;
    - s_axis_txref_tdata[56] + NET s_axis_txref_tdata[56] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 99984 84156 ) N ;
    - s_axis_txref_tdata[57] + NET s_axis_txref_tdata[57] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 100560 84156 ) N ;
    - s_axis_txref_tdata[58] + NET s_axis_txref_tdata[58] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 101136 84156 ) N ;
    - s_axis_txref_tdata[59] + NET s_axis_txref_tdata[59] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 101712 84156 ) N ;
    - s_axis_txref_tdata[60] + NET s_axis_txref_tdata[60] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 102288 84156 ) N ;
    - s_axis_txref_tdata[61] + NET s_axis_txref_tdata[61] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 102864 84156 ) N ;
    - s_axis_txref_tdata[62] + NET s_axis_txref_tdata[62] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 103440 84156 ) N ;
    - s_axis_txref_tdata[63] + NET s_axis_txref_tdata[63] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 104016 84156 ) N ;
    - scan_out[1] + NET scan_out[1] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 22512 ) N ;
    - scan_out[2] + NET scan_out[2] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 23472 ) N ;
    - scan_in[2] + NET scan_in[2] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 34224 ) N ;
    - scan_in[0] + NET scan_in[0] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 35904 ) N ;
    - scan_in[3] + NET scan_in[3] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 36912 ) N ;
    - scan_in[5] + NET scan_in[5] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 37680 ) N ;
    - s_axis_rxin_tdata[34] + NET s_axis_rxin_tdata[34] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 40512 ) N ;
    - s_axis_rxin_tdata[2] + NET s_axis_rxin_tdata[2] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 40608 ) N ;
    - s_axis_rxin_tdata[9] + NET s_axis_rxin_tdata[9] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 40704 ) N ;
    - s_axis_rxin_tdata[49] + NET s_axis_rxin_tdata[49] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 40800 ) N ;
    - s_axis_rxin_tdata[27] + NET s_axis_rxin_tdata[27] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 40896 ) N ;
    - s_axis_rxin_tdata[18] + NET s_axis_rxin_tdata[18] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 40992 ) N ;
    - s_axis_rxin_tdata[60] + NET s_axis_rxin_tdata[60] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 41088 ) N ;
    - s_axis_rxin_tdata[41] + NET s_axis_rxin_tdata[41] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 41568 ) N ;
    - s_axis_rxin_tdata[17] + NET s_axis_rxin_tdata[17] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 41856 ) N ;
    - s_axis_rxin_tdata[28] + NET s_axis_rxin_tdata[28] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 41952 ) N ;
    - s_axis_rxin_tdata[11] + NET s_axis_rxin_tdata[11] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 42528 ) N ;
    - s_axis_rxin_tdata[59] + NET s_axis_rxin_tdata[59] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 42720 ) N ;
    - s_axis_rxin_tdata[24] + NET s_axis_rxin_tdata[24] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 43008 ) N ;
    - s_axis_rxin_tdata[56] + NET s_axis_rxin_tdata[56] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 43200 ) N ;
    - s_axis_rxin_tdata[43] + NET s_axis_rxin_tdata[43] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 43392 ) N ;
    - s_axis_rxin_tdata[50] + NET s_axis_rxin_tdata[50] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 43584 ) N ;
    - s_axis_rxin_tdata[47] + NET s_axis_rxin_tdata[47] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 44256 ) N ;
    - s_axis_rxin_tdata[15] + NET s_axis_rxin_tdata[15] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 44544 ) N ;
    - s_axis_rxin_tdata[8] + NET s_axis_rxin_tdata[8] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 44640 ) N ;
    - s_axis_rxin_tdata[40] + NET s_axis_rxin_tdata[40] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 44736 ) N ;
    - s_axis_rxin_tdata[30] + NET s_axis_rxin_tdata[30] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 45024 ) N ;
    - s_axis_rxin_tdata[62] + NET s_axis_rxin_tdata[62] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 45696 ) N ;
    - s_axis_rxin_tdata[44] + NET s_axis_rxin_tdata[44] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 45888 ) N ;
    - s_axis_rxin_tdata[12] + NET s_axis_rxin_tdata[12] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 45984 ) N ;
    - s_axis_rxin_tdata[14] + NET s_axis_rxin_tdata[14] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 46464 ) N ;
    - s_axis_rxin_tdata[46] + NET s_axis_rxin_tdata[46] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 46656 ) N ;
    - s_axis_rxin_tvalid + NET s_axis_rxin_tvalid + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 47136 ) N ;
    - s_axis_rxin_tdata[45] + NET s_axis_rxin_tdata[45] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 47232 ) N ;
    - s_axis_rxin_tdata[63] + NET s_axis_rxin_tdata[63] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 47328 ) N ;
    - s_axis_rxin_tready + NET s_axis_rxin_tready + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 47424 ) N ;
    - s_axis_rxin_tdata[13] + NET s_axis_rxin_tdata[13] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 47520 ) N ;
    - s_axis_rxin_tdata[31] + NET s_axis_rxin_tdata[31] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 48000 ) N ;
    - s_axis_rxin_tdata[32] + NET s_axis_rxin_tdata[32] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 48192 ) N ;
    - s_axis_rxin_tdata[10] + NET s_axis_rxin_tdata[10] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 48480 ) N ;
    - s_axis_rxin_tdata[42] + NET s_axis_rxin_tdata[42] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 48768 ) N ;
    - s_axis_rxin_tdata[0] + NET s_axis_rxin_tdata[0] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 48960 ) N ;
    - s_axis_rxin_tdata[61] + NET s_axis_rxin_tdata[61] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 49056 ) N ;
    - scan_out[3] + NET scan_out[3] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 49248 ) N ;
    - s_axis_rxin_tdata[4] + NET s_axis_rxin_tdata[4] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 49632 ) N ;
    - s_axis_rxin_tdata[36] + NET s_axis_rxin_tdata[36] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 49728 ) N ;
    - s_axis_rxin_tdata[29] + NET s_axis_rxin_tdata[29] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 49920 ) N ;
    - scan_in[4] + NET scan_in[4] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 50112 ) N ;
    - s_axis_rxin_tdata[7] + NET s_axis_rxin_tdata[7] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 50304 ) N ;
    - s_axis_rxin_tdata[39] + NET s_axis_rxin_tdata[39] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 50592 ) N ;
    - s_axis_rxin_tdata[20] + NET s_axis_rxin_tdata[20] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 50880 ) N ;
    - s_axis_rxin_tdata[55] + NET s_axis_rxin_tdata[55] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 50976 ) N ;
    - s_axis_rxin_tdata[23] + NET s_axis_rxin_tdata[23] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 51072 ) N ;
    - scan_in[6] + NET scan_in[6] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 51264 ) N ;
    - s_axis_rxin_tdata[52] + NET s_axis_rxin_tdata[52] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 51456 ) N ;
    - s_axis_rxin_tdata[48] + NET s_axis_rxin_tdata[48] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 51552 ) N ;
    - s_axis_rxin_tdata[16] + NET s_axis_rxin_tdata[16] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 52032 ) N ;
    - s_axis_rxin_tdata[1] + NET s_axis_rxin_tdata[1] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 52128 ) N ;
    - s_axis_rxin_tdata[51] + NET s_axis_rxin_tdata[51] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 52512 ) N ;
    - s_axis_rxin_tdata[33] + NET s_axis_rxin_tdata[33] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 52704 ) N ;
    - s_axis_rxin_tdata[19] + NET s_axis_rxin_tdata[19] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 52896 ) N ;
    - s_axis_rxin_tdata[37] + NET s_axis_rxin_tdata[37] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 53472 ) N ;
    - s_axis_rxin_tdata[21] + NET s_axis_rxin_tdata[21] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 53664 ) N ;
    - s_axis_rxin_tdata[22] + NET s_axis_rxin_tdata[22] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 53760 ) N ;
    - s_axis_rxin_tdata[53] + NET s_axis_rxin_tdata[53] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 53856 ) N ;
    - s_axis_rxin_tdata[5] + NET s_axis_rxin_tdata[5] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 54048 ) N ;
    - s_axis_rxin_tdata[35] + NET s_axis_rxin_tdata[35] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 54432 ) N ;
    - s_axis_rxin_tdata[57] + NET s_axis_rxin_tdata[57] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 54624 ) N ;
    - s_axis_rxin_tdata[6] + NET s_axis_rxin_tdata[6] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 54720 ) N ;
    - s_axis_rxin_tdata[25] + NET s_axis_rxin_tdata[25] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 54816 ) N ;
    - s_axis_rxin_tdata[38] + NET s_axis_rxin_tdata[38] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 55200 ) N ;
    - s_axis_rxin_tdata[3] + NET s_axis_rxin_tdata[3] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 55296 ) N ;
    - s_axis_rxin_tdata[54] + NET s_axis_rxin_tdata[54] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 55392 ) N ;
    - s_axis_rxin_tdata[26] + NET s_axis_rxin_tdata[26] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 55488 ) N ;
    - s_axis_rxin_tdata[58] + NET s_axis_rxin_tdata[58] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 55584 ) N ;
    - m_axis_rxout_tdata[63] + NET m_axis_rxout_tdata[63] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 56736 ) N ;
    - m_axis_rxout_tdata[27] + NET m_axis_rxout_tdata[27] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 56832 ) N ;
    - m_axis_rxout_tdata[31] + NET m_axis_rxout_tdata[31] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 56928 ) N ;
    - m_axis_rxout_tdata[60] + NET m_axis_rxout_tdata[60] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 57024 ) N ;
    - m_axis_rxout_tdata[28] + NET m_axis_rxout_tdata[28] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 57120 ) N ;
    - m_axis_rxout_tdata[59] + NET m_axis_rxout_tdata[59] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 57312 ) N ;
    - m_axis_rxout_tdata[62] + NET m_axis_rxout_tdata[62] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 57408 ) N ;
    - m_axis_rxout_tdata[30] + NET m_axis_rxout_tdata[30] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 57696 ) N ;
    - m_axis_rxout_tdata[61] + NET m_axis_rxout_tdata[61] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 57984 ) N ;
    - m_axis_rxout_tdata[57] + NET m_axis_rxout_tdata[57] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 58272 ) N ;
    - m_axis_rxout_tdata[17] + NET m_axis_rxout_tdata[17] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 58560 ) N ;
    - m_axis_rxout_tdata[29] + NET m_axis_rxout_tdata[29] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 58656 ) N ;
    - m_axis_rxout_tdata[49] + NET m_axis_rxout_tdata[49] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 58752 ) N ;
    - m_axis_rxout_tdata[25] + NET m_axis_rxout_tdata[25] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 59040 ) N ;
    - m_axis_rxout_tdata[58] + NET m_axis_rxout_tdata[58] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 59136 ) N ;
    - m_axis_rxout_tdata[26] + NET m_axis_rxout_tdata[26] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 59424 ) N ;
    - m_axis_rxout_tdata[56] + NET m_axis_rxout_tdata[56] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 59712 ) N ;
    - m_axis_rxout_tdata[24] + NET m_axis_rxout_tdata[24] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 59808 ) N ;
    - m_axis_rxout_tdata[21] + NET m_axis_rxout_tdata[21] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 60192 ) N ;
    - m_axis_rxout_tdata[53] + NET m_axis_rxout_tdata[53] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 60288 ) N ;
    - m_axis_rxout_tdata[18] + NET m_axis_rxout_tdata[18] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 60384 ) N ;
    - m_axis_rxout_tdata[50] + NET m_axis_rxout_tdata[50] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 60672 ) N ;
    - m_axis_rxout_tdata[19] + NET m_axis_rxout_tdata[19] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 60960 ) N ;
    - m_axis_rxout_tdata[54] + NET m_axis_rxout_tdata[54] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 61056 ) N ;
    - scan_out[6] + NET scan_out[6] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 61248 ) N ;
    - m_axis_rxout_tdata[51] + NET m_axis_rxout_tdata[51] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 61440 ) N ;
    - m_axis_rxout_tdata[55] + NET m_axis_rxout_tdata[55] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 61536 ) N ;
    - m_axis_rxout_tdata[20] + NET m_axis_rxout_tdata[20] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 61728 ) N ;
    - m_axis_rxout_tdata[52] + NET m_axis_rxout_tdata[52] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 61920 ) N ;
    - m_axis_rxout_tdata[48] + NET m_axis_rxout_tdata[48] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 62016 ) N ;
    - m_axis_rxout_tdata[22] + NET m_axis_rxout_tdata[22] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 62112 ) N ;
    - scan_out[4] + NET scan_out[4] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 62304 ) N ;
    - m_axis_rxout_tdata[23] + NET m_axis_rxout_tdata[23] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 62688 ) N ;
    - m_axis_rxout_tvalid + NET m_axis_rxout_tvalid + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 62880 ) N ;
    - m_axis_rxout_tdata[16] + NET m_axis_rxout_tdata[16] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 62976 ) N ;
    - m_axis_rxout_tready + NET m_axis_rxout_tready + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 63072 ) N ;
    - m_axis_rxout_tdata[41] + NET m_axis_rxout_tdata[41] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 63168 ) N ;
    - scan_out[22] + NET scan_out[22] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 63408 ) N ;
    - m_axis_rxout_tdata[40] + NET m_axis_rxout_tdata[40] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 63648 ) N ;
    - m_axis_rxout_tdata[38] + NET m_axis_rxout_tdata[38] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 63744 ) N ;
    - m_axis_rxout_tdata[42] + NET m_axis_rxout_tdata[42] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 63936 ) N ;
    - m_axis_rxout_tdata[33] + NET m_axis_rxout_tdata[33] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 64224 ) N ;
    - scan_in[16] + NET scan_in[16] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 64416 ) N ;
    - m_axis_rxout_tdata[1] + NET m_axis_rxout_tdata[1] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 64608 ) N ;
    - m_axis_rxout_tdata[10] + NET m_axis_rxout_tdata[10] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 64896 ) N ;
    - m_axis_rxout_tdata[6] + NET m_axis_rxout_tdata[6] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 64992 ) N ;
    - scan_in[15] + NET scan_in[15] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 65184 ) N ;
    - m_axis_rxout_tdata[45] + NET m_axis_rxout_tdata[45] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 65376 ) N ;
    - m_axis_rxout_tdata[9] + NET m_axis_rxout_tdata[9] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 65472 ) N ;
    - m_axis_rxout_tdata[34] + NET m_axis_rxout_tdata[34] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 65664 ) N ;
    - m_axis_rxout_tdata[8] + NET m_axis_rxout_tdata[8] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 65760 ) N ;
    - m_axis_rxout_tdata[2] + NET m_axis_rxout_tdata[2] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 65856 ) N ;
    - m_axis_rxout_tdata[44] + NET m_axis_rxout_tdata[44] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 66432 ) N ;
    - m_axis_rxout_tdata[32] + NET m_axis_rxout_tdata[32] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 66528 ) N ;
    - m_axis_rxout_tdata[35] + NET m_axis_rxout_tdata[35] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 66720 ) N ;
    - m_axis_rxout_tdata[0] + NET m_axis_rxout_tdata[0] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 66912 ) N ;
    - m_axis_rxout_tdata[13] + NET m_axis_rxout_tdata[13] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 67392 ) N ;
    - m_axis_rxout_tdata[3] + NET m_axis_rxout_tdata[3] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 67488 ) N ;
    - m_axis_rxout_tdata[39] + NET m_axis_rxout_tdata[39] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 67584 ) N ;
    - m_axis_rxout_tdata[37] + NET m_axis_rxout_tdata[37] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 67680 ) N ;
    - m_axis_rxout_tdata[43] + NET m_axis_rxout_tdata[43] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 67776 ) N ;
    - m_axis_rxout_tdata[7] + NET m_axis_rxout_tdata[7] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 67872 ) N ;
    - m_axis_rxout_tdata[47] + NET m_axis_rxout_tdata[47] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 68448 ) N ;
    - m_axis_rxout_tdata[12] + NET m_axis_rxout_tdata[12] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 68928 ) N ;
    - m_axis_rxout_tdata[36] + NET m_axis_rxout_tdata[36] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 69024 ) N ;
    - m_axis_rxout_tdata[46] + NET m_axis_rxout_tdata[46] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 69120 ) N ;
    - m_axis_rxout_tdata[5] + NET m_axis_rxout_tdata[5] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 69312 ) N ;
    - m_axis_rxout_tdata[11] + NET m_axis_rxout_tdata[11] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 69408 ) N ;
    - m_axis_rxout_tdata[15] + NET m_axis_rxout_tdata[15] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 69504 ) N ;
    - m_axis_rxout_tdata[14] + NET m_axis_rxout_tdata[14] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 69600 ) N ;
    - m_axis_rxout_tdata[4] + NET m_axis_rxout_tdata[4] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 69696 ) N ;
    - scan_out[16] + NET scan_out[16] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 73680 ) N ;
    - scan_out[17] + NET scan_out[17] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 75552 ) N ;
    - scan_out[28] + NET scan_out[28] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 76560 ) N ;
    - scan_in[22] + NET scan_in[22] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 77520 ) N ;
    - scan_in[23] + NET scan_in[23] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 80016 ) N ;
    - scan_out[15] + NET scan_out[15] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 95568 ) N ;
    - scan_in[17] + NET scan_in[17] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 97824 ) N ;
    - scan_in[18] + NET scan_in[18] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 98112 ) N ;
    - scan_out[19] + NET scan_out[19] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 98688 ) N ;
    - scan_in[19] + NET scan_in[19] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 120864 ) N ;
    - scan_out[18] + NET scan_out[18] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 121488 ) N ;
    - scan_out[20] + NET scan_out[20] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 123216 ) N ;
    - scan_in[20] + NET scan_in[20] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 138096 ) N ;
    - scan_out[21] + NET scan_out[21] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 139008 ) N ;
    - s_axil_araddr[0] + NET s_axil_araddr[0] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 2016 0 ) N ;
    - s_axil_araddr[1] + NET s_axil_araddr[1] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 2112 0 ) N ;
    - s_axil_awaddr[0] + NET s_axil_awaddr[0] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 2208 0 ) N ;
    - s_axil_awaddr[1] + NET s_axil_awaddr[1] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 2304 0 ) N ;
    - s_axil_wdata[16] + NET s_axil_wdata[16] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 2400 0 ) N ;
    - s_axil_wdata[17] + NET s_axil_wdata[17] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 2496 0 ) N ;
    - s_axil_wdata[18] + NET s_axil_wdata[18] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 2592 0 ) N ;
    - s_axil_wdata[19] + NET s_axil_wdata[19] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 2688 0 ) N ;
    - scan_out[0] + NET scan_out[0] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 13872 0 ) N ;
    - scan_in[1] + NET scan_in[1] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 18864 0 ) N ;
    - scan_in[30] + NET scan_in[30] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 37536 0 ) N ;
    - clk + NET clk + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 48672 0 ) N ;
    - scan_out[30] + NET scan_out[30] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 49920 0 ) N ;
    - scan_in[9] + NET scan_in[9] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 50112 0 ) N ;
    - scan_out[5] + NET scan_out[5] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 50304 0 ) N ;
    - s_axil_awaddr[7] + NET s_axil_awaddr[7] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 50496 0 ) N ;
    - s_axil_awaddr[6] + NET s_axil_awaddr[6] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 50592 0 ) N ;
    - s_axil_awaddr[9] + NET s_axil_awaddr[9] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 50688 0 ) N ;
    - s_axil_awaddr[5] + NET s_axil_awaddr[5] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 50784 0 ) N ;
    - s_axil_awaddr[10] + NET s_axil_awaddr[10] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 50880 0 ) N ;
    - s_axil_wdata[8] + NET s_axil_wdata[8] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 50976 0 ) N ;
    - s_axil_awaddr[4] + NET s_axil_awaddr[4] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 51072 0 ) N ;
    - s_axil_awaddr[8] + NET s_axil_awaddr[8] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 51168 0 ) N ;
    - s_axil_araddr[8] + NET s_axil_araddr[8] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 51264 0 ) N ;
    - s_axil_wdata[15] + NET s_axil_wdata[15] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 51360 0 ) N ;
    - s_axil_wdata[11] + NET s_axil_wdata[11] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 51456 0 ) N ;
    - s_axil_wdata[14] + NET s_axil_wdata[14] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 51552 0 ) N ;
    - s_axil_wdata[10] + NET s_axil_wdata[10] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 51648 0 ) N ;
    - s_axil_wstrb[1] + NET s_axil_wstrb[1] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 51744 0 ) N ;
    - s_axil_araddr[5] + NET s_axil_araddr[5] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 51840 0 ) N ;
    - s_axil_araddr[6] + NET s_axil_araddr[6] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 51936 0 ) N ;
    - s_axil_araddr[7] + NET s_axil_araddr[7] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 52032 0 ) N ;
    - s_axil_araddr[4] + NET s_axil_araddr[4] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 52128 0 ) N ;
    - s_axil_wdata[13] + NET s_axil_wdata[13] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 52224 0 ) N ;
    - s_axil_awaddr[2] + NET s_axil_awaddr[2] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 52320 0 ) N ;
    - s_axil_wdata[9] + NET s_axil_wdata[9] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 52416 0 ) N ;
    - s_axil_awaddr[3] + NET s_axil_awaddr[3] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 52512 0 ) N ;
    - s_axil_wdata[12] + NET s_axil_wdata[12] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 52656 0 ) N ;
    - s_axil_wstrb[0] + NET s_axil_wstrb[0] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 52704 0 ) N ;
    - s_axil_araddr[9] + NET s_axil_araddr[9] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 52800 0 ) N ;
    - s_axil_wdata[4] + NET s_axil_wdata[4] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 52896 0 ) N ;
    - s_axil_awaddr[11] + NET s_axil_awaddr[11] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 52992 0 ) N ;
    - s_axil_araddr[11] + NET s_axil_araddr[11] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 53088 0 ) N ;
    - s_axil_araddr[10] + NET s_axil_araddr[10] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 53184 0 ) N ;
    - s_axil_wdata[0] + NET s_axil_wdata[0] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 53280 0 ) N ;
    - s_axil_araddr[3] + NET s_axil_araddr[3] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 53376 0 ) N ;
    - s_axil_awvalid + NET s_axil_awvalid + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 53472 0 ) N ;
    - s_axil_wdata[5] + NET s_axil_wdata[5] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 53568 0 ) N ;
    - s_axil_arvalid + NET s_axil_arvalid + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 53664 0 ) N ;
    - s_axil_wdata[6] + NET s_axil_wdata[6] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 53760 0 ) N ;
    - s_axil_aresetn + NET s_axil_aresetn + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 53856 0 ) N ;
    - s_axil_wdata[3] + NET s_axil_wdata[3] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 53952 0 ) N ;
    - s_axil_wdata[1] + NET s_axil_wdata[1] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 54048 0 ) N ;
    - s_axil_wdata[7] + NET s_axil_wdata[7] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 54144 0 ) N ;
    - s_axil_wdata[2] + NET s_axil_wdata[2] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 54240 0 ) N ;
    - s_axil_awready + NET s_axil_awready + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 54336 0 ) N ;
    - s_axil_bvalid + NET s_axil_bvalid + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 54432 0 ) N ;
    - s_axil_arready + NET s_axil_arready + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 54528 0 ) N ;
    - s_axil_araddr[2] + NET s_axil_araddr[2] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 54624 0 ) N ;
    - s_axil_wvalid + NET s_axil_wvalid + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 54720 0 ) N ;
    - s_axil_rready + NET s_axil_rready + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 54816 0 ) N ;
    - s_axil_rresp[1] + NET s_axil_rresp[1] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 54912 0 ) N ;
    - s_axil_bready + NET s_axil_bready + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 55008 0 ) N ;
    - s_axil_rvalid + NET s_axil_rvalid + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 55104 0 ) N ;
    - s_axil_wready + NET s_axil_wready + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 55200 0 ) N ;
    - scan_out[7] + NET scan_out[7] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 55392 0 ) N ;
    - s_axil_aclk + NET s_axil_aclk + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 55968 0 ) N ;
    - scan_in[7] + NET scan_in[7] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 56304 0 ) N ;
    - s_axil_rdata[30] + NET s_axil_rdata[30] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 57792 0 ) N ;
    - s_axil_rdata[26] + NET s_axil_rdata[26] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 57888 0 ) N ;
    - s_axil_rdata[27] + NET s_axil_rdata[27] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 58368 0 ) N ;
    - s_axil_rdata[22] + NET s_axil_rdata[22] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 58944 0 ) N ;
    - s_axil_rdata[23] + NET s_axil_rdata[23] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 59424 0 ) N ;
    - s_axil_rdata[28] + NET s_axil_rdata[28] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 60096 0 ) N ;
    - s_axil_rdata[31] + NET s_axil_rdata[31] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 60672 0 ) N ;
    - s_axil_rdata[25] + NET s_axil_rdata[25] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 61344 0 ) N ;
    - s_axil_rdata[1] + NET s_axil_rdata[1] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 61440 0 ) N ;
    - s_axil_rdata[29] + NET s_axil_rdata[29] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 62112 0 ) N ;
    - s_axil_bresp[0] + NET s_axil_bresp[0] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 62688 0 ) N ;
    - s_axil_bresp[1] + NET s_axil_bresp[1] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 62784 0 ) N ;
    - s_axil_rresp[0] + NET s_axil_rresp[0] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 63168 0 ) N ;
    - s_axil_rdata[24] + NET s_axil_rdata[24] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 63552 0 ) N ;
    - s_axil_rdata[8] + NET s_axil_rdata[8] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 68448 0 ) N ;
    - s_axil_rdata[14] + NET s_axil_rdata[14] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 68736 0 ) N ;
    - s_axil_rdata[15] + NET s_axil_rdata[15] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 68832 0 ) N ;
    - s_axil_rdata[11] + NET s_axil_rdata[11] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 69024 0 ) N ;
    - s_axil_rdata[10] + NET s_axil_rdata[10] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 69216 0 ) N ;
    - s_axil_rdata[13] + NET s_axil_rdata[13] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 69504 0 ) N ;
    - s_axil_rdata[17] + NET s_axil_rdata[17] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 70080 0 ) N ;
    - s_axil_rdata[12] + NET s_axil_rdata[12] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 70368 0 ) N ;
    - s_axil_rdata[6] + NET s_axil_rdata[6] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 70464 0 ) N ;
    - s_axil_rdata[0] + NET s_axil_rdata[0] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 70560 0 ) N ;
    - s_axil_rdata[16] + NET s_axil_rdata[16] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 70656 0 ) N ;
    - s_axil_rdata[20] + NET s_axil_rdata[20] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 71040 0 ) N ;
    - s_axil_rdata[7] + NET s_axil_rdata[7] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 71136 0 ) N ;
    - s_axil_rdata[3] + NET s_axil_rdata[3] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 71232 0 ) N ;
    - s_axil_rdata[2] + NET s_axil_rdata[2] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 71328 0 ) N ;
    - s_axil_rdata[18] + NET s_axil_rdata[18] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 71424 0 ) N ;
    - s_axil_rdata[4] + NET s_axil_rdata[4] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 71520 0 ) N ;
    - s_axil_rdata[9] + NET s_axil_rdata[9] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 71616 0 ) N ;
    - s_axil_rdata[19] + NET s_axil_rdata[19] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 71712 0 ) N ;
    - s_axil_rdata[5] + NET s_axil_rdata[5] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 71808 0 ) N ;
    - s_axil_rdata[21] + NET s_axil_rdata[21] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 71904 0 ) N ;
    - scan_in[26] + NET scan_in[26] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 73200 0 ) N ;
    - scan_out[26] + NET scan_out[26] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 74256 0 ) N ;
    - scan_en + NET scan_en + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 78048 0 ) N ;
    - scan_in[8] + NET scan_in[8] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 78480 0 ) N ;
    - rst_n + NET rst_n + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 79872 0 ) N ;
    - s_axil_wdata[20] + NET s_axil_wdata[20] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 82656 0 ) N ;
    - s_axil_wdata[21] + NET s_axil_wdata[21] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 82752 0 ) N ;
    - s_axil_wdata[22] + NET s_axil_wdata[22] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 82848 0 ) N ;
    - s_axil_wdata[23] + NET s_axil_wdata[23] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 82944 0 ) N ;
    - s_axil_wdata[24] + NET s_axil_wdata[24] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 83040 0 ) N ;
    - s_axil_wdata[25] + NET s_axil_wdata[25] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 83136 0 ) N ;
    - s_axil_wdata[26] + NET s_axil_wdata[26] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 83232 0 ) N ;
    - s_axil_wdata[27] + NET s_axil_wdata[27] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 83328 0 ) N ;
    - s_axil_wdata[28] + NET s_axil_wdata[28] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 83424 0 ) N ;
    - s_axil_wdata[29] + NET s_axil_wdata[29] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 83520 0 ) N ;
    - s_axil_wdata[30] + NET s_axil_wdata[30] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 83616 0 ) N ;
    - s_axil_wdata[31] + NET s_axil_wdata[31] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 83712 0 ) N ;
    - s_axil_wstrb[2] + NET s_axil_wstrb[2] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 83808 0 ) N ;
    - s_axil_wstrb[3] + NET s_axil_wstrb[3] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 83904 0 ) N ;
    - scan_out[29] + NET scan_out[29] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 84336 0 ) N ;
    - scan_out[9] + NET scan_out[9] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 85200 0 ) N ;
    - scan_in[10] + NET scan_in[10] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 87696 0 ) N ;
    - scan_out[10] + NET scan_out[10] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 106944 0 ) N ;
    - scan_out[8] + NET scan_out[8] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 107184 0 ) N ;
    - scan_out[11] + NET scan_out[11] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 109104 0 ) N ;
    - scan_out[13] + NET scan_out[13] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 109344 0 ) N ;
    - scan_in[11] + NET scan_in[11] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 119088 0 ) N ;
    - scan_in[12] + NET scan_in[12] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 138576 0 ) N ;
    - scan_out[12] + NET scan_out[12] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 168180 44352 ) N ;
    - scan_out[14] + NET scan_out[14] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 168180 49872 ) N ;
    - scan_in[14] + NET scan_in[14] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 168180 60960 ) N ;
    - scan_in[13] + NET scan_in[13] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 168180 61776 ) N ;
    - scan_out[27] + NET scan_out[27] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 168180 65664 ) N ;
    - scan_in[27] + NET scan_in[27] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 168180 72960 ) N ;
    - scan_in[29] + NET scan_in[29] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 168180 80736 ) N ;
    - scan_in[21] + NET scan_in[21] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 11184 168396 ) N ;
    - scan_out[25] + NET scan_out[25] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 49248 168396 ) N ;
    - scan_in[25] + NET scan_in[25] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 49728 168396 ) N ;
    - scan_out[24] + NET scan_out[24] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 60144 168396 ) N ;
    - scan_out[23] + NET scan_out[23] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 72000 168396 ) N ;
    - scan_in[24] + NET scan_in[24] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 72192 168396 ) N ;
    - scan_in[28] + NET scan_in[28] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 72384 168396 ) N ;
END PINS
END DESIGN
