# made by tests/cases/pin_off_track.py from flow/solent_sic_r/pin_assignment.txt and the tracks of build/solent_sic_r/threshold/solent_sic.def, with m_axis_rxout_tdata[12] moved 12 nm along its edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN solent_sic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 168264 125820 ) ;

TRACKS X 116 DO 2102 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 1572 STEP 80 LAYER Pad ;
TRACKS X 116 DO 2102 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 1572 STEP 80 LAYER M9 ;
TRACKS X 116 DO 2102 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 1572 STEP 80 LAYER M8 ;
TRACKS X 16 DO 2629 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 1966 STEP 64 LAYER M7 ;
TRACKS X 60 DO 3504 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 1966 STEP 64 LAYER M6 ;
TRACKS X 12 DO 3506 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 2621 STEP 48 LAYER M5 ;
TRACKS X 45 DO 4673 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 2621 STEP 48 LAYER M4 ;
TRACKS X 9 DO 4674 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 3495 STEP 36 LAYER M3 ;
TRACKS X 9 DO 4674 STEP 36 LAYER M2 ;
TRACKS X 9 DO 4674 STEP 36 LAYER M2 ;
TRACKS X 9 DO 4674 STEP 36 LAYER M2 ;
TRACKS X 9 DO 4674 STEP 36 LAYER M2 ;
TRACKS X 9 DO 4674 STEP 36 LAYER M2 ;
TRACKS X 9 DO 4674 STEP 36 LAYER M2 ;
TRACKS X 9 DO 4674 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 466 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 466 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 466 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 466 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 466 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 466 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 465 STEP 270 LAYER M2 ;
TRACKS X 9 DO 4674 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 3495 STEP 36 LAYER M1 ;

PINS 371 ;
    - scan_out[7] + NET scan_out[7] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 4128 ) N ;
    - scan_in[7] + NET scan_in[7] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 4416 ) N ;
    - scan_out[6] + NET scan_out[6] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 15120 ) N ;
    - scan_in[6] + NET scan_in[6] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 15408 ) N ;
    - scan_out[5] + NET scan_out[5] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 26112 ) N ;
    - scan_in[5] + NET scan_in[5] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 26400 ) N ;
    - scan_out[4] + NET scan_out[4] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 37104 ) N ;
    - scan_in[4] + NET scan_in[4] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 37392 ) N ;
    - m_axis_rxout_tready + NET m_axis_rxout_tready + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 44160 ) N ;
    - m_axis_rxout_tvalid + NET m_axis_rxout_tvalid + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 44448 ) N ;
    - m_axis_rxout_tdata[63] + NET m_axis_rxout_tdata[63] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 44736 ) N ;
    - m_axis_rxout_tdata[62] + NET m_axis_rxout_tdata[62] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 45024 ) N ;
    - m_axis_rxout_tdata[61] + NET m_axis_rxout_tdata[61] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 45312 ) N ;
    - m_axis_rxout_tdata[60] + NET m_axis_rxout_tdata[60] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 45600 ) N ;
    - m_axis_rxout_tdata[59] + NET m_axis_rxout_tdata[59] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 45888 ) N ;
    - m_axis_rxout_tdata[58] + NET m_axis_rxout_tdata[58] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 46176 ) N ;
    - m_axis_rxout_tdata[57] + NET m_axis_rxout_tdata[57] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 46464 ) N ;
    - m_axis_rxout_tdata[56] + NET m_axis_rxout_tdata[56] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 46752 ) N ;
    - m_axis_rxout_tdata[55] + NET m_axis_rxout_tdata[55] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 47040 ) N ;
    - m_axis_rxout_tdata[54] + NET m_axis_rxout_tdata[54] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 47328 ) N ;
    - m_axis_rxout_tdata[53] + NET m_axis_rxout_tdata[53] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 47616 ) N ;
    - m_axis_rxout_tdata[52] + NET m_axis_rxout_tdata[52] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 47904 ) N ;
    - m_axis_rxout_tdata[51] + NET m_axis_rxout_tdata[51] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 48192 ) N ;
    - m_axis_rxout_tdata[50] + NET m_axis_rxout_tdata[50] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 48480 ) N ;
    - m_axis_rxout_tdata[49] + NET m_axis_rxout_tdata[49] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 48768 ) N ;
    - m_axis_rxout_tdata[48] + NET m_axis_rxout_tdata[48] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 49056 ) N ;
    - m_axis_rxout_tdata[47] + NET m_axis_rxout_tdata[47] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 49344 ) N ;
    - m_axis_rxout_tdata[46] + NET m_axis_rxout_tdata[46] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 49632 ) N ;
    - m_axis_rxout_tdata[45] + NET m_axis_rxout_tdata[45] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 49920 ) N ;
    - m_axis_rxout_tdata[44] + NET m_axis_rxout_tdata[44] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 50208 ) N ;
    - m_axis_rxout_tdata[43] + NET m_axis_rxout_tdata[43] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 50496 ) N ;
    - m_axis_rxout_tdata[42] + NET m_axis_rxout_tdata[42] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 50784 ) N ;
    - m_axis_rxout_tdata[41] + NET m_axis_rxout_tdata[41] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 51072 ) N ;
    - m_axis_rxout_tdata[40] + NET m_axis_rxout_tdata[40] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 51360 ) N ;
    - m_axis_rxout_tdata[39] + NET m_axis_rxout_tdata[39] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 51648 ) N ;
    - m_axis_rxout_tdata[38] + NET m_axis_rxout_tdata[38] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 51936 ) N ;
    - m_axis_rxout_tdata[37] + NET m_axis_rxout_tdata[37] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 52224 ) N ;
    - m_axis_rxout_tdata[36] + NET m_axis_rxout_tdata[36] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 52512 ) N ;
    - m_axis_rxout_tdata[35] + NET m_axis_rxout_tdata[35] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 52800 ) N ;
    - m_axis_rxout_tdata[34] + NET m_axis_rxout_tdata[34] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 53088 ) N ;
    - m_axis_rxout_tdata[33] + NET m_axis_rxout_tdata[33] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 53376 ) N ;
    - m_axis_rxout_tdata[32] + NET m_axis_rxout_tdata[32] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 53664 ) N ;
    - m_axis_rxout_tdata[31] + NET m_axis_rxout_tdata[31] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 53952 ) N ;
    - m_axis_rxout_tdata[30] + NET m_axis_rxout_tdata[30] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 54240 ) N ;
    - m_axis_rxout_tdata[29] + NET m_axis_rxout_tdata[29] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 54528 ) N ;
    - m_axis_rxout_tdata[28] + NET m_axis_rxout_tdata[28] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 54816 ) N ;
    - m_axis_rxout_tdata[27] + NET m_axis_rxout_tdata[27] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 55104 ) N ;
    - m_axis_rxout_tdata[26] + NET m_axis_rxout_tdata[26] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 55392 ) N ;
    - m_axis_rxout_tdata[25] + NET m_axis_rxout_tdata[25] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 55680 ) N ;
    - m_axis_rxout_tdata[24] + NET m_axis_rxout_tdata[24] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 55968 ) N ;
    - m_axis_rxout_tdata[23] + NET m_axis_rxout_tdata[23] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 56256 ) N ;
    - m_axis_rxout_tdata[22] + NET m_axis_rxout_tdata[22] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 56544 ) N ;
    - m_axis_rxout_tdata[21] + NET m_axis_rxout_tdata[21] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 56832 ) N ;
    - m_axis_rxout_tdata[20] + NET m_axis_rxout_tdata[20] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 57120 ) N ;
    - m_axis_rxout_tdata[19] + NET m_axis_rxout_tdata[19] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 57408 ) N ;
    - m_axis_rxout_tdata[18] + NET m_axis_rxout_tdata[18] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 57696 ) N ;
    - m_axis_rxout_tdata[17] + NET m_axis_rxout_tdata[17] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 57984 ) N ;
    - m_axis_rxout_tdata[16] + NET m_axis_rxout_tdata[16] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 58272 ) N ;
    - m_axis_rxout_tdata[15] + NET m_axis_rxout_tdata[15] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 58560 ) N ;
    - m_axis_rxout_tdata[14] + NET m_axis_rxout_tdata[14] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 58848 ) N ;
    - m_axis_rxout_tdata[13] + NET m_axis_rxout_tdata[13] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 59136 ) N ;
    - m_axis_rxout_tdata[12] + NET m_axis_rxout_tdata[12] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 59436 ) N ;
    - m_axis_rxout_tdata[11] + NET m_axis_rxout_tdata[11] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 59712 ) N ;
    - m_axis_rxout_tdata[10] + NET m_axis_rxout_tdata[10] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 60000 ) N ;
    - m_axis_rxout_tdata[9] + NET m_axis_rxout_tdata[9] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 60288 ) N ;
    - m_axis_rxout_tdata[8] + NET m_axis_rxout_tdata[8] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 60576 ) N ;
    - m_axis_rxout_tdata[7] + NET m_axis_rxout_tdata[7] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 60864 ) N ;
    - m_axis_rxout_tdata[6] + NET m_axis_rxout_tdata[6] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 61152 ) N ;
    - m_axis_rxout_tdata[5] + NET m_axis_rxout_tdata[5] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 61440 ) N ;
    - m_axis_rxout_tdata[4] + NET m_axis_rxout_tdata[4] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 61728 ) N ;
    - m_axis_rxout_tdata[3] + NET m_axis_rxout_tdata[3] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 62016 ) N ;
    - m_axis_rxout_tdata[2] + NET m_axis_rxout_tdata[2] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 62304 ) N ;
    - m_axis_rxout_tdata[1] + NET m_axis_rxout_tdata[1] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 62592 ) N ;
    - m_axis_rxout_tdata[0] + NET m_axis_rxout_tdata[0] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 62880 ) N ;
    - s_axis_rxin_tready + NET s_axis_rxin_tready + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 63168 ) N ;
    - s_axis_rxin_tvalid + NET s_axis_rxin_tvalid + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 63456 ) N ;
    - s_axis_rxin_tdata[63] + NET s_axis_rxin_tdata[63] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 63744 ) N ;
    - s_axis_rxin_tdata[62] + NET s_axis_rxin_tdata[62] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 64032 ) N ;
    - s_axis_rxin_tdata[61] + NET s_axis_rxin_tdata[61] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 64320 ) N ;
    - s_axis_rxin_tdata[60] + NET s_axis_rxin_tdata[60] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 64608 ) N ;
    - s_axis_rxin_tdata[59] + NET s_axis_rxin_tdata[59] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 64896 ) N ;
    - s_axis_rxin_tdata[58] + NET s_axis_rxin_tdata[58] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 65184 ) N ;
    - s_axis_rxin_tdata[57] + NET s_axis_rxin_tdata[57] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 65472 ) N ;
    - s_axis_rxin_tdata[56] + NET s_axis_rxin_tdata[56] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 65760 ) N ;
    - s_axis_rxin_tdata[55] + NET s_axis_rxin_tdata[55] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 66048 ) N ;
    - s_axis_rxin_tdata[54] + NET s_axis_rxin_tdata[54] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 66336 ) N ;
    - s_axis_rxin_tdata[53] + NET s_axis_rxin_tdata[53] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 66624 ) N ;
    - s_axis_rxin_tdata[52] + NET s_axis_rxin_tdata[52] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 66912 ) N ;
    - s_axis_rxin_tdata[51] + NET s_axis_rxin_tdata[51] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 67200 ) N ;
    - s_axis_rxin_tdata[50] + NET s_axis_rxin_tdata[50] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 67488 ) N ;
    - s_axis_rxin_tdata[49] + NET s_axis_rxin_tdata[49] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 67776 ) N ;
    - s_axis_rxin_tdata[48] + NET s_axis_rxin_tdata[48] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 68064 ) N ;
    - s_axis_rxin_tdata[47] + NET s_axis_rxin_tdata[47] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 68352 ) N ;
    - s_axis_rxin_tdata[46] + NET s_axis_rxin_tdata[46] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 68640 ) N ;
    - s_axis_rxin_tdata[45] + NET s_axis_rxin_tdata[45] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 68928 ) N ;
    - s_axis_rxin_tdata[44] + NET s_axis_rxin_tdata[44] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 69216 ) N ;
    - s_axis_rxin_tdata[43] + NET s_axis_rxin_tdata[43] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 69504 ) N ;
    - s_axis_rxin_tdata[42] + NET s_axis_rxin_tdata[42] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 69792 ) N ;
    - s_axis_rxin_tdata[41] + NET s_axis_rxin_tdata[41] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 70080 ) N ;
    - s_axis_rxin_tdata[40] + NET s_axis_rxin_tdata[40] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 70368 ) N ;
    - s_axis_rxin_tdata[39] + NET s_axis_rxin_tdata[39] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 70656 ) N ;
    - s_axis_rxin_tdata[38] + NET s_axis_rxin_tdata[38] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 70944 ) N ;
    - s_axis_rxin_tdata[37] + NET s_axis_rxin_tdata[37] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 71232 ) N ;
    - s_axis_rxin_tdata[36] + NET s_axis_rxin_tdata[36] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 71520 ) N ;
    - s_axis_rxin_tdata[35] + NET s_axis_rxin_tdata[35] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 71808 ) N ;
    - s_axis_rxin_tdata[34] + NET s_axis_rxin_tdata[34] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 72096 ) N ;
    - s_axis_rxin_tdata[33] + NET s_axis_rxin_tdata[33] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 72384 ) N ;
    - s_axis_rxin_tdata[32] + NET s_axis_rxin_tdata[32] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 72672 ) N ;
    - s_axis_rxin_tdata[31] + NET s_axis_rxin_tdata[31] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 72960 ) N ;
    - s_axis_rxin_tdata[30] + NET s_axis_rxin_tdata[30] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 73248 ) N ;
    - s_axis_rxin_tdata[29] + NET s_axis_rxin_tdata[29] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 73536 ) N ;
    - s_axis_rxin_tdata[28] + NET s_axis_rxin_tdata[28] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 73824 ) N ;
    - s_axis_rxin_tdata[27] + NET s_axis_rxin_tdata[27] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 74112 ) N ;
    - s_axis_rxin_tdata[26] + NET s_axis_rxin_tdata[26] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 74400 ) N ;
    - s_axis_rxin_tdata[25] + NET s_axis_rxin_tdata[25] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 74688 ) N ;
    - s_axis_rxin_tdata[24] + NET s_axis_rxin_tdata[24] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 74976 ) N ;
    - s_axis_rxin_tdata[23] + NET s_axis_rxin_tdata[23] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 75264 ) N ;
    - s_axis_rxin_tdata[22] + NET s_axis_rxin_tdata[22] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 75552 ) N ;
    - s_axis_rxin_tdata[21] + NET s_axis_rxin_tdata[21] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 75840 ) N ;
    - s_axis_rxin_tdata[20] + NET s_axis_rxin_tdata[20] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 76128 ) N ;
    - s_axis_rxin_tdata[19] + NET s_axis_rxin_tdata[19] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 76416 ) N ;
    - s_axis_rxin_tdata[18] + NET s_axis_rxin_tdata[18] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 76704 ) N ;
    - s_axis_rxin_tdata[17] + NET s_axis_rxin_tdata[17] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 76992 ) N ;
    - s_axis_rxin_tdata[16] + NET s_axis_rxin_tdata[16] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 77280 ) N ;
    - s_axis_rxin_tdata[15] + NET s_axis_rxin_tdata[15] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 77568 ) N ;
    - s_axis_rxin_tdata[14] + NET s_axis_rxin_tdata[14] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 77856 ) N ;
    - s_axis_rxin_tdata[13] + NET s_axis_rxin_tdata[13] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 78144 ) N ;
    - s_axis_rxin_tdata[12] + NET s_axis_rxin_tdata[12] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 78432 ) N ;
    - s_axis_rxin_tdata[11] + NET s_axis_rxin_tdata[11] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 78720 ) N ;
    - s_axis_rxin_tdata[10] + NET s_axis_rxin_tdata[10] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 79008 ) N ;
    - s_axis_rxin_tdata[9] + NET s_axis_rxin_tdata[9] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 79296 ) N ;
    - s_axis_rxin_tdata[8] + NET s_axis_rxin_tdata[8] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 79584 ) N ;
    - s_axis_rxin_tdata[7] + NET s_axis_rxin_tdata[7] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 79872 ) N ;
    - s_axis_rxin_tdata[6] + NET s_axis_rxin_tdata[6] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 80160 ) N ;
    - s_axis_rxin_tdata[5] + NET s_axis_rxin_tdata[5] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 80448 ) N ;
    - s_axis_rxin_tdata[4] + NET s_axis_rxin_tdata[4] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 80736 ) N ;
    - s_axis_rxin_tdata[3] + NET s_axis_rxin_tdata[3] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 81024 ) N ;
    - s_axis_rxin_tdata[2] + NET s_axis_rxin_tdata[2] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 81312 ) N ;
    - s_axis_rxin_tdata[1] + NET s_axis_rxin_tdata[1] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 81600 ) N ;
    - s_axis_rxin_tdata[0] + NET s_axis_rxin_tdata[0] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 81888 ) N ;
    - scan_out[3] + NET scan_out[3] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 86112 ) N ;
    - scan_in[3] + NET scan_in[3] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 86400 ) N ;
    - scan_out[2] + NET scan_out[2] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 97104 ) N ;
    - scan_in[2] + NET scan_in[2] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 97392 ) N ;
    - scan_out[1] + NET scan_out[1] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 108096 ) N ;
    - scan_in[1] + NET scan_in[1] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 108384 ) N ;
    - scan_out[0] + NET scan_out[0] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 119088 ) N ;
    - scan_in[0] + NET scan_in[0] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 0 119376 ) N ;
    - scan_in[8] + NET scan_in[8] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 8736 0 ) N ;
    - scan_out[8] + NET scan_out[8] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 9024 0 ) N ;
    - scan_in[9] + NET scan_in[9] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 19728 0 ) N ;
    - scan_out[9] + NET scan_out[9] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 20016 0 ) N ;
    - scan_in[10] + NET scan_in[10] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 30720 0 ) N ;
    - scan_out[10] + NET scan_out[10] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 31008 0 ) N ;
    - scan_in[11] + NET scan_in[11] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 41712 0 ) N ;
    - scan_out[11] + NET scan_out[11] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 42000 0 ) N ;
    - scan_in[12] + NET scan_in[12] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 52704 0 ) N ;
    - scan_out[12] + NET scan_out[12] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 52992 0 ) N ;
    - scan_in[13] + NET scan_in[13] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 63696 0 ) N ;
    - scan_out[13] + NET scan_out[13] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 63984 0 ) N ;
    - s_axil_awaddr[0] + NET s_axil_awaddr[0] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 67920 0 ) N ;
    - s_axil_awaddr[1] + NET s_axil_awaddr[1] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 68208 0 ) N ;
    - s_axil_awaddr[2] + NET s_axil_awaddr[2] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 68496 0 ) N ;
    - s_axil_awaddr[3] + NET s_axil_awaddr[3] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 68784 0 ) N ;
    - s_axil_awaddr[4] + NET s_axil_awaddr[4] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 69072 0 ) N ;
    - s_axil_awaddr[5] + NET s_axil_awaddr[5] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 69360 0 ) N ;
    - s_axil_awaddr[6] + NET s_axil_awaddr[6] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 69648 0 ) N ;
    - s_axil_awaddr[7] + NET s_axil_awaddr[7] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 69936 0 ) N ;
    - s_axil_awaddr[8] + NET s_axil_awaddr[8] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 70224 0 ) N ;
    - s_axil_awaddr[9] + NET s_axil_awaddr[9] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 70512 0 ) N ;
    - s_axil_awaddr[10] + NET s_axil_awaddr[10] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 70800 0 ) N ;
    - s_axil_awaddr[11] + NET s_axil_awaddr[11] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 71088 0 ) N ;
    - s_axil_awready + NET s_axil_awready + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 71376 0 ) N ;
    - s_axil_awvalid + NET s_axil_awvalid + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 71664 0 ) N ;
    - s_axil_wdata[0] + NET s_axil_wdata[0] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 71952 0 ) N ;
    - s_axil_wdata[1] + NET s_axil_wdata[1] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 72240 0 ) N ;
    - s_axil_wdata[2] + NET s_axil_wdata[2] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 72528 0 ) N ;
    - s_axil_wdata[3] + NET s_axil_wdata[3] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 72816 0 ) N ;
    - s_axil_wdata[4] + NET s_axil_wdata[4] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 73104 0 ) N ;
    - s_axil_wdata[5] + NET s_axil_wdata[5] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 73392 0 ) N ;
    - s_axil_wdata[6] + NET s_axil_wdata[6] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 73680 0 ) N ;
    - s_axil_wdata[7] + NET s_axil_wdata[7] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 73968 0 ) N ;
    - s_axil_wdata[8] + NET s_axil_wdata[8] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 74256 0 ) N ;
    - s_axil_wdata[9] + NET s_axil_wdata[9] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 74544 0 ) N ;
    - s_axil_wdata[10] + NET s_axil_wdata[10] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 74832 0 ) N ;
    - s_axil_wdata[11] + NET s_axil_wdata[11] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 75120 0 ) N ;
    - s_axil_wdata[12] + NET s_axil_wdata[12] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 75408 0 ) N ;
    - s_axil_wdata[13] + NET s_axil_wdata[13] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 75696 0 ) N ;
    - s_axil_wdata[14] + NET s_axil_wdata[14] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 75984 0 ) N ;
    - s_axil_wdata[15] + NET s_axil_wdata[15] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 76272 0 ) N ;
    - s_axil_wdata[16] + NET s_axil_wdata[16] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 76560 0 ) N ;
    - s_axil_wdata[17] + NET s_axil_wdata[17] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 76848 0 ) N ;
    - s_axil_wdata[18] + NET s_axil_wdata[18] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 77136 0 ) N ;
    - s_axil_wdata[19] + NET s_axil_wdata[19] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 77424 0 ) N ;
    - s_axil_wdata[20] + NET s_axil_wdata[20] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 77712 0 ) N ;
    - s_axil_wdata[21] + NET s_axil_wdata[21] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 78000 0 ) N ;
    - s_axil_wdata[22] + NET s_axil_wdata[22] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 78288 0 ) N ;
    - s_axil_wdata[23] + NET s_axil_wdata[23] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 78576 0 ) N ;
    - s_axil_wdata[24] + NET s_axil_wdata[24] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 78864 0 ) N ;
    - s_axil_wdata[25] + NET s_axil_wdata[25] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 79152 0 ) N ;
    - s_axil_wdata[26] + NET s_axil_wdata[26] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 79440 0 ) N ;
    - s_axil_wdata[27] + NET s_axil_wdata[27] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 79728 0 ) N ;
    - s_axil_wdata[28] + NET s_axil_wdata[28] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 80016 0 ) N ;
    - s_axil_wdata[29] + NET s_axil_wdata[29] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 80304 0 ) N ;
    - s_axil_wdata[30] + NET s_axil_wdata[30] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 80592 0 ) N ;
    - s_axil_wdata[31] + NET s_axil_wdata[31] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 80880 0 ) N ;
    - s_axil_wready + NET s_axil_wready + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 81168 0 ) N ;
    - s_axil_wstrb[0] + NET s_axil_wstrb[0] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 81456 0 ) N ;
    - s_axil_wstrb[1] + NET s_axil_wstrb[1] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 81744 0 ) N ;
    - s_axil_wstrb[2] + NET s_axil_wstrb[2] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 82032 0 ) N ;
    - s_axil_wstrb[3] + NET s_axil_wstrb[3] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 82320 0 ) N ;
    - s_axil_wvalid + NET s_axil_wvalid + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 82608 0 ) N ;
    - s_axil_bready + NET s_axil_bready + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 82896 0 ) N ;
    - s_axil_bresp[0] + NET s_axil_bresp[0] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 83184 0 ) N ;
    - s_axil_bresp[1] + NET s_axil_bresp[1] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 83472 0 ) N ;
    - s_axil_bvalid + NET s_axil_bvalid + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 83760 0 ) N ;
    - s_axil_araddr[0] + NET s_axil_araddr[0] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 84048 0 ) N ;
    - s_axil_araddr[1] + NET s_axil_araddr[1] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 84336 0 ) N ;
    - s_axil_araddr[2] + NET s_axil_araddr[2] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 84624 0 ) N ;
    - s_axil_araddr[3] + NET s_axil_araddr[3] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 84912 0 ) N ;
    - s_axil_araddr[4] + NET s_axil_araddr[4] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 85200 0 ) N ;
    - s_axil_araddr[5] + NET s_axil_araddr[5] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 85488 0 ) N ;
    - s_axil_araddr[6] + NET s_axil_araddr[6] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 85776 0 ) N ;
    - s_axil_araddr[7] + NET s_axil_araddr[7] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 86064 0 ) N ;
    - s_axil_araddr[8] + NET s_axil_araddr[8] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 86352 0 ) N ;
    - s_axil_araddr[9] + NET s_axil_araddr[9] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 86640 0 ) N ;
    - s_axil_araddr[10] + NET s_axil_araddr[10] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 86928 0 ) N ;
    - s_axil_araddr[11] + NET s_axil_araddr[11] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 87216 0 ) N ;
    - s_axil_arready + NET s_axil_arready + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 87504 0 ) N ;
    - s_axil_arvalid + NET s_axil_arvalid + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 87792 0 ) N ;
    - s_axil_rdata[0] + NET s_axil_rdata[0] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 88080 0 ) N ;
    - s_axil_rdata[1] + NET s_axil_rdata[1] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 88368 0 ) N ;
    - s_axil_rdata[2] + NET s_axil_rdata[2] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 88656 0 ) N ;
    - s_axil_rdata[3] + NET s_axil_rdata[3] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 88944 0 ) N ;
    - s_axil_rdata[4] + NET s_axil_rdata[4] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 89232 0 ) N ;
    - s_axil_rdata[5] + NET s_axil_rdata[5] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 89520 0 ) N ;
    - s_axil_rdata[6] + NET s_axil_rdata[6] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 89808 0 ) N ;
    - s_axil_rdata[7] + NET s_axil_rdata[7] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 90096 0 ) N ;
    - s_axil_rdata[8] + NET s_axil_rdata[8] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 90384 0 ) N ;
    - s_axil_rdata[9] + NET s_axil_rdata[9] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 90672 0 ) N ;
    - s_axil_rdata[10] + NET s_axil_rdata[10] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 90960 0 ) N ;
    - s_axil_rdata[11] + NET s_axil_rdata[11] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 91248 0 ) N ;
    - s_axil_rdata[12] + NET s_axil_rdata[12] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 91536 0 ) N ;
    - s_axil_rdata[13] + NET s_axil_rdata[13] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 91824 0 ) N ;
    - s_axil_rdata[14] + NET s_axil_rdata[14] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 92112 0 ) N ;
    - s_axil_rdata[15] + NET s_axil_rdata[15] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 92400 0 ) N ;
    - s_axil_rdata[16] + NET s_axil_rdata[16] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 92688 0 ) N ;
    - s_axil_rdata[17] + NET s_axil_rdata[17] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 92976 0 ) N ;
    - s_axil_rdata[18] + NET s_axil_rdata[18] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 93264 0 ) N ;
    - s_axil_rdata[19] + NET s_axil_rdata[19] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 93552 0 ) N ;
    - s_axil_rdata[20] + NET s_axil_rdata[20] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 93840 0 ) N ;
    - s_axil_rdata[21] + NET s_axil_rdata[21] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 94128 0 ) N ;
    - s_axil_rdata[22] + NET s_axil_rdata[22] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 94416 0 ) N ;
    - s_axil_rdata[23] + NET s_axil_rdata[23] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 94704 0 ) N ;
    - s_axil_rdata[24] + NET s_axil_rdata[24] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 94992 0 ) N ;
    - s_axil_rdata[25] + NET s_axil_rdata[25] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 95280 0 ) N ;
    - s_axil_rdata[26] + NET s_axil_rdata[26] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 95568 0 ) N ;
    - s_axil_rdata[27] + NET s_axil_rdata[27] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 95856 0 ) N ;
    - s_axil_rdata[28] + NET s_axil_rdata[28] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 96144 0 ) N ;
    - s_axil_rdata[29] + NET s_axil_rdata[29] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 96432 0 ) N ;
    - s_axil_rdata[30] + NET s_axil_rdata[30] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 96720 0 ) N ;
    - s_axil_rdata[31] + NET s_axil_rdata[31] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 97008 0 ) N ;
    - s_axil_rready + NET s_axil_rready + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 97296 0 ) N ;
    - s_axil_rresp[0] + NET s_axil_rresp[0] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 97584 0 ) N ;
    - s_axil_rresp[1] + NET s_axil_rresp[1] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 97872 0 ) N ;
    - s_axil_rvalid + NET s_axil_rvalid + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 98160 0 ) N ;
    - s_axil_aresetn + NET s_axil_aresetn + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 98448 0 ) N ;
    - s_axil_aclk + NET s_axil_aclk + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 98736 0 ) N ;
    - clk + NET clk + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 99024 0 ) N ;
    - rst_n + NET rst_n + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 99312 0 ) N ;
    - scan_en + NET scan_en + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 99600 0 ) N ;
    - scan_in[14] + NET scan_in[14] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 109248 0 ) N ;
    - scan_out[14] + NET scan_out[14] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 109536 0 ) N ;
    - scan_in[15] + NET scan_in[15] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 120288 0 ) N ;
    - scan_out[15] + NET scan_out[15] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 120576 0 ) N ;
    - scan_in[16] + NET scan_in[16] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 131280 0 ) N ;
    - scan_out[16] + NET scan_out[16] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 131568 0 ) N ;
    - scan_in[17] + NET scan_in[17] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 142272 0 ) N ;
    - scan_out[17] + NET scan_out[17] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 142560 0 ) N ;
    - scan_in[18] + NET scan_in[18] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 153264 0 ) N ;
    - scan_out[18] + NET scan_out[18] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 153552 0 ) N ;
    - scan_in[19] + NET scan_in[19] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 164256 0 ) N ;
    - scan_out[19] + NET scan_out[19] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 164544 0 ) N ;
    - scan_in[20] + NET scan_in[20] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 168180 9120 ) N ;
    - scan_out[20] + NET scan_out[20] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 168180 9408 ) N ;
    - scan_in[21] + NET scan_in[21] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 168180 20112 ) N ;
    - scan_out[21] + NET scan_out[21] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 168180 20400 ) N ;
    - scan_in[22] + NET scan_in[22] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 168180 31104 ) N ;
    - scan_out[22] + NET scan_out[22] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 168180 31392 ) N ;
    - scan_in[23] + NET scan_in[23] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 168180 42144 ) N ;
    - scan_out[23] + NET scan_out[23] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 168180 42432 ) N ;
    - scan_in[24] + NET scan_in[24] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 168180 53136 ) N ;
    - scan_out[24] + NET scan_out[24] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 168180 53424 ) N ;
    - scan_in[25] + NET scan_in[25] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 168180 64128 ) N ;
    - scan_out[25] + NET scan_out[25] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 168180 64416 ) N ;
    - scan_in[26] + NET scan_in[26] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 168180 75120 ) N ;
    - scan_out[26] + NET scan_out[26] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 168180 75408 ) N ;
    - scan_in[27] + NET scan_in[27] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 168180 86112 ) N ;
    - scan_out[27] + NET scan_out[27] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 168180 86400 ) N ;
    - scan_in[28] + NET scan_in[28] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 168180 97104 ) N ;
    - scan_out[28] + NET scan_out[28] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 168180 97392 ) N ;
    - scan_in[29] + NET scan_in[29] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 168180 108096 ) N ;
    - scan_out[29] + NET scan_out[29] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 168180 108384 ) N ;
    - scan_in[30] + NET scan_in[30] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 168180 119088 ) N ;
    - scan_out[30] + NET scan_out[30] + USE SIGNAL
      + PORT + LAYER M4 ( 0 0 ) ( 84 24 ) + FIXED ( 168180 119376 ) N ;
    - s_axis_txref_tdata[0] + NET s_axis_txref_tdata[0] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 74784 125736 ) N ;
    - s_axis_txref_tdata[1] + NET s_axis_txref_tdata[1] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 75072 125736 ) N ;
    - s_axis_txref_tdata[2] + NET s_axis_txref_tdata[2] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 75360 125736 ) N ;
    - s_axis_txref_tdata[3] + NET s_axis_txref_tdata[3] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 75648 125736 ) N ;
    - s_axis_txref_tdata[4] + NET s_axis_txref_tdata[4] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 75936 125736 ) N ;
    - s_axis_txref_tdata[5] + NET s_axis_txref_tdata[5] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 76224 125736 ) N ;
    - s_axis_txref_tdata[6] + NET s_axis_txref_tdata[6] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 76512 125736 ) N ;
    - s_axis_txref_tdata[7] + NET s_axis_txref_tdata[7] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 76800 125736 ) N ;
    - s_axis_txref_tdata[8] + NET s_axis_txref_tdata[8] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 77088 125736 ) N ;
    - s_axis_txref_tdata[9] + NET s_axis_txref_tdata[9] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 77376 125736 ) N ;
    - s_axis_txref_tdata[10] + NET s_axis_txref_tdata[10] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 77664 125736 ) N ;
    - s_axis_txref_tdata[11] + NET s_axis_txref_tdata[11] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 77952 125736 ) N ;
    - s_axis_txref_tdata[12] + NET s_axis_txref_tdata[12] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 78240 125736 ) N ;
    - s_axis_txref_tdata[13] + NET s_axis_txref_tdata[13] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 78528 125736 ) N ;
    - s_axis_txref_tdata[14] + NET s_axis_txref_tdata[14] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 78816 125736 ) N ;
    - s_axis_txref_tdata[15] + NET s_axis_txref_tdata[15] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 79104 125736 ) N ;
    - s_axis_txref_tdata[16] + NET s_axis_txref_tdata[16] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 79392 125736 ) N ;
    - s_axis_txref_tdata[17] + NET s_axis_txref_tdata[17] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 79680 125736 ) N ;
    - s_axis_txref_tdata[18] + NET s_axis_txref_tdata[18] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 79968 125736 ) N ;
    - s_axis_txref_tdata[19] + NET s_axis_txref_tdata[19] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 80256 125736 ) N ;
    - s_axis_txref_tdata[20] + NET s_axis_txref_tdata[20] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 80544 125736 ) N ;
    - s_axis_txref_tdata[21] + NET s_axis_txref_tdata[21] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 80832 125736 ) N ;
    - s_axis_txref_tdata[22] + NET s_axis_txref_tdata[22] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 81120 125736 ) N ;
    - s_axis_txref_tdata[23] + NET s_axis_txref_tdata[23] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 81408 125736 ) N ;
    - s_axis_txref_tdata[24] + NET s_axis_txref_tdata[24] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 81696 125736 ) N ;
    - s_axis_txref_tdata[25] + NET s_axis_txref_tdata[25] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 81984 125736 ) N ;
    - s_axis_txref_tdata[26] + NET s_axis_txref_tdata[26] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 82272 125736 ) N ;
    - s_axis_txref_tdata[27] + NET s_axis_txref_tdata[27] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 82560 125736 ) N ;
    - s_axis_txref_tdata[28] + NET s_axis_txref_tdata[28] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 82848 125736 ) N ;
    - s_axis_txref_tdata[29] + NET s_axis_txref_tdata[29] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 83136 125736 ) N ;
    - s_axis_txref_tdata[30] + NET s_axis_txref_tdata[30] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 83424 125736 ) N ;
    - s_axis_txref_tdata[31] + NET s_axis_txref_tdata[31] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 83712 125736 ) N ;
    - s_axis_txref_tvalid + NET s_axis_txref_tvalid + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 84000 125736 ) N ;
    - s_axis_txref_tready + NET s_axis_txref_tready + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 84288 125736 ) N ;
    - s_axis_txref_tdata[32] + NET s_axis_txref_tdata[32] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 84576 125736 ) N ;
    - s_axis_txref_tdata[33] + NET s_axis_txref_tdata[33] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 84864 125736 ) N ;
    - s_axis_txref_tdata[34] + NET s_axis_txref_tdata[34] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 85152 125736 ) N ;
    - s_axis_txref_tdata[35] + NET s_axis_txref_tdata[35] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 85440 125736 ) N ;
    - s_axis_txref_tdata[36] + NET s_axis_txref_tdata[36] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 85728 125736 ) N ;
    - s_axis_txref_tdata[37] + NET s_axis_txref_tdata[37] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 86016 125736 ) N ;
    - s_axis_txref_tdata[38] + NET s_axis_txref_tdata[38] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 86304 125736 ) N ;
    - s_axis_txref_tdata[39] + NET s_axis_txref_tdata[39] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 86592 125736 ) N ;
    - s_axis_txref_tdata[40] + NET s_axis_txref_tdata[40] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 86880 125736 ) N ;
    - s_axis_txref_tdata[41] + NET s_axis_txref_tdata[41] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 87168 125736 ) N ;
    - s_axis_txref_tdata[42] + NET s_axis_txref_tdata[42] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 87456 125736 ) N ;
    - s_axis_txref_tdata[43] + NET s_axis_txref_tdata[43] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 87744 125736 ) N ;
    - s_axis_txref_tdata[44] + NET s_axis_txref_tdata[44] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 88032 125736 ) N ;
    - s_axis_txref_tdata[45] + NET s_axis_txref_tdata[45] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 88320 125736 ) N ;
    - s_axis_txref_tdata[46] + NET s_axis_txref_tdata[46] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 88608 125736 ) N ;
    - s_axis_txref_tdata[47] + NET s_axis_txref_tdata[47] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 88896 125736 ) N ;
    - s_axis_txref_tdata[48] + NET s_axis_txref_tdata[48] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 89184 125736 ) N ;
    - s_axis_txref_tdata[49] + NET s_axis_txref_tdata[49] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 89472 125736 ) N ;
    - s_axis_txref_tdata[50] + NET s_axis_txref_tdata[50] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 89760 125736 ) N ;
    - s_axis_txref_tdata[51] + NET s_axis_txref_tdata[51] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 90048 125736 ) N ;
    - s_axis_txref_tdata[52] + NET s_axis_txref_tdata[52] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 90336 125736 ) N ;
    - s_axis_txref_tdata[53] + NET s_axis_txref_tdata[53] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 90624 125736 ) N ;
    - s_axis_txref_tdata[54] + NET s_axis_txref_tdata[54] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 90912 125736 ) N ;
    - s_axis_txref_tdata[55] + NET s_axis_txref_tdata[55] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 91200 125736 ) N ;
    - s_axis_txref_tdata[56] + NET s_axis_txref_tdata[56] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 91488 125736 ) N ;
    - s_axis_txref_tdata[57] + NET s_axis_txref_tdata[57] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 91776 125736 ) N ;
    - s_axis_txref_tdata[58] + NET s_axis_txref_tdata[58] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 92064 125736 ) N ;
    - s_axis_txref_tdata[59] + NET s_axis_txref_tdata[59] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 92352 125736 ) N ;
    - s_axis_txref_tdata[60] + NET s_axis_txref_tdata[60] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 92640 125736 ) N ;
    - s_axis_txref_tdata[61] + NET s_axis_txref_tdata[61] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 92928 125736 ) N ;
    - s_axis_txref_tdata[62] + NET s_axis_txref_tdata[62] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 93216 125736 ) N ;
    - s_axis_txref_tdata[63] + NET s_axis_txref_tdata[63] + USE SIGNAL
      + PORT + LAYER M5 ( 0 0 ) ( 24 84 ) + FIXED ( 93504 125736 ) N ;
END PINS
END DESIGN
