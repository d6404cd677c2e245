# Release 4.2 on the faster grade. Each line is a spare pin, the net that it joins and the net that it leaves,
# or - where it leaves its module's tie. Unused inputs stay on their ties, and the XOR with one input moved to
# the high tie serves as an inverter. A scan flop has QN only, so its QN carries the inverse of what its D pin
# took: spare_0_1's flops carry the two entries of the record of clips, spare_1_1's flop0 the inverse of the
# frame's hold, spare_3_1's flop0 the inverse of CLIP_HOLD and its flop1 the read snapshot of CLIP_HOLD.
set connections {
  spare_0_1_nor0      A  net102152                 spare_0_1_low
  spare_0_1_nor0      B  _06173_                   spare_0_1_low
  spare_0_1_nor0      Y  hold_clip_odd             -
  spare_0_1_or0       A  net102152                 spare_0_1_low
  spare_0_1_or0       B  _01350_                   spare_0_1_low
  spare_0_1_or0       Y  hold_keep_odd             -
  spare_0_1_and0      A  hold_keep_odd             spare_0_1_high
  spare_0_1_and0      B  net90621                  spare_0_1_high
  spare_0_1_and0      Y  hold_load_odd             -
  spare_0_1_oai0      A1 spare_0_1_flop0_scan      spare_0_1_low
  spare_0_1_oai0      A2 hold_clip_odd             spare_0_1_low
  spare_0_1_oai0      B  hold_load_odd             spare_0_1_low
  spare_0_1_oai0      Y  hold_record_odd_n         -
  spare_0_1_flop0     D  hold_record_odd_n         spare_0_1_low
  spare_0_1_buffer1   A  spare_0_1_flop0_scan      spare_0_1_low
  spare_0_1_buffer1   Y  hold_record_odd           -

  spare_0_1_inverter0 A  net102152                 spare_0_1_low
  spare_0_1_inverter0 Y  hold_parity               -
  spare_0_1_inverter1 A  _01350_                   spare_0_1_low
  spare_0_1_inverter1 Y  hold_strobe               -
  spare_0_1_nor1      A  hold_parity               spare_0_1_low
  spare_0_1_nor1      B  _06173_                   spare_0_1_low
  spare_0_1_nor1      Y  hold_clip_even            -
  spare_0_1_nand0     A  net102152                 spare_0_1_high
  spare_0_1_nand0     B  hold_strobe               spare_0_1_high
  spare_0_1_nand0     Y  hold_keep_even            -
  spare_0_1_nand1     A  hold_keep_even            spare_0_1_high
  spare_0_1_nand1     B  net90621                  spare_0_1_high
  spare_0_1_nand1     Y  hold_load_even_n          -
  spare_0_1_xor0      A  hold_load_even_n          spare_0_1_low
  spare_0_1_xor0      B  spare_0_1_high            spare_0_1_low
  spare_0_1_xor0      Y  hold_load_even            -
  spare_0_1_aoi0      A1 spare_0_1_flop1_scan      spare_0_1_high
  spare_0_1_aoi0      A2 hold_load_even            spare_0_1_high
  spare_0_1_aoi0      B1 hold_clip_even            spare_0_1_high
  spare_0_1_aoi0      B2 hold_load_even            spare_0_1_high
  spare_0_1_aoi0      Y  hold_record_even_n        -
  spare_0_1_flop1     D  hold_record_even_n        spare_0_1_low
  spare_0_1_buffer0   A  spare_0_1_flop1_scan      spare_0_1_low
  spare_0_1_buffer0   Y  hold_record_even          -

  spare_1_1_inverter0 A  net102152                 spare_1_1_low
  spare_1_1_inverter0 Y  hold_parity_core          -
  spare_1_1_aoi0      A1 hold_parity_core          spare_1_1_high
  spare_1_1_aoi0      A2 hold_record_even          spare_1_1_high
  spare_1_1_aoi0      B1 net102152                 spare_1_1_high
  spare_1_1_aoi0      B2 hold_record_odd           spare_1_1_high
  spare_1_1_aoi0      Y  hold_select_n             -
  spare_1_1_nand0     A  net95252                  spare_1_1_high
  spare_1_1_nand0     B  hold_enable_core          spare_1_1_high
  spare_1_1_nand0     Y  hold_load_n               -
  spare_1_1_or0       A  net95252                  spare_1_1_low
  spare_1_1_or0       B  spare_1_1_flop0_scan      spare_1_1_low
  spare_1_1_or0       Y  hold_keep                 -
  spare_1_1_oai0      A1 hold_load_n               spare_1_1_low
  spare_1_1_oai0      A2 hold_select_n             spare_1_1_low
  spare_1_1_oai0      B  hold_keep                 spare_1_1_low
  spare_1_1_oai0      Y  hold_frame_load           -
  spare_1_1_inverter1 A  hold_frame_load           spare_1_1_low
  spare_1_1_inverter1 Y  hold_frame_load_n         -
  spare_1_1_nor0      A  hold_frame_load_n         spare_1_1_low
  spare_1_1_nor0      B  net96880                  spare_1_1_low
  spare_1_1_nor0      Y  hold_frame_next           -
  spare_1_1_flop0     D  hold_frame_next           spare_1_1_low
  spare_1_1_and0      A  _06195_                   spare_1_1_high
  spare_1_1_and0      B  spare_1_1_flop0_scan      spare_1_1_high
  spare_1_1_and0      Y  hold_freeze_n             -
  _78284_             E  hold_freeze_n             _06195_

  spare_2_0_buffer1   A  net95786                  spare_2_0_low
  spare_2_0_buffer1   Y  hold_write_select_n       -
  spare_2_0_buffer0   A  _00600_                   spare_2_0_low
  spare_2_0_buffer0   Y  hold_write_data_n         -
  spare_3_1_inverter0 A  spare_3_1_flop0_scan      spare_3_1_low
  spare_3_1_inverter0 Y  hold_enable               -
  spare_3_1_nand0     A  hold_write_select_n       spare_3_1_high
  spare_3_1_nand0     B  hold_enable               spare_3_1_high
  spare_3_1_nand0     Y  hold_enable_keep_n        -
  spare_3_1_oai0      A1 hold_write_select_n       spare_3_1_low
  spare_3_1_oai0      A2 hold_write_data_n         spare_3_1_low
  spare_3_1_oai0      B  hold_enable_keep_n        spare_3_1_low
  spare_3_1_oai0      Y  hold_enable_load          -
  spare_3_1_and0      A  net90409                  spare_3_1_high
  spare_3_1_and0      B  hold_enable_load          spare_3_1_high
  spare_3_1_and0      Y  hold_enable_next          -
  spare_3_1_flop0     D  hold_enable_next          spare_3_1_low
  spare_3_1_buffer1   A  hold_enable               spare_3_1_low
  spare_3_1_buffer1   Y  hold_enable_core          -
  spare_3_1_aoi0      A1 _11718_                   spare_3_1_high
  spare_3_1_aoi0      A2 hold_enable               spare_3_1_high
  spare_3_1_aoi0      B1 _11716_                   spare_3_1_high
  spare_3_1_aoi0      B2 spare_3_1_flop1_scan      spare_3_1_high
  spare_3_1_aoi0      Y  hold_snapshot_next_n      -
  spare_3_1_flop1     D  hold_snapshot_next_n      spare_3_1_low
  spare_3_1_buffer0   A  spare_3_1_flop1_scan      spare_3_1_low
  spare_3_1_buffer0   Y  hold_snapshot             -

  spare_2_1_nand1     A  _11395_                   spare_2_1_high
  spare_2_1_nand1     B  _11377_                   spare_2_1_high
  spare_2_1_nand1     Y  hold_read_address_n       -
  spare_2_1_nand0     A  _11381_                   spare_2_1_high
  spare_2_1_nand0     B  hold_snapshot             spare_2_1_high
  spare_2_1_nand0     Y  hold_read_bit_n           -
  spare_2_1_inverter0 A  _11424_                   spare_2_1_low
  spare_2_1_inverter0 Y  hold_read_other_n         -
  spare_2_1_oai0      A1 hold_read_address_n       spare_2_1_low
  spare_2_1_oai0      A2 hold_read_bit_n           spare_2_1_low
  spare_2_1_oai0      B  hold_read_other_n         spare_2_1_low
  spare_2_1_oai0      Y  hold_read_local           -
  spare_2_1_buffer1   A  hold_read_local           spare_2_1_low
  spare_2_1_buffer1   Y  hold_read_value           -
  _49212_             C  hold_read_value           _11424_
}

# the change's own paths, for the stage's report
set change_paths {
  residual     {-to {u_residual.residual[*]$_DFF_P_/D}}
  write        {-to spare_3_1_flop0/D}
  snapshot     {-to spare_3_1_flop1/D}
  read         {-from spare_3_1_flop1/CLK -to {u_regs.s_axil_rdata[1]$_DFFE_PP_/D}}
  crossing     {-from spare_3_1_flop0/CLK -to spare_1_1_flop0/D}
  record       {-to {spare_0_1_flop0/D spare_0_1_flop1/D}}
  frame_hold   {-to spare_1_1_flop0/D}
  freeze       {-from spare_1_1_flop0/CLK -to {u_adapt.update$_SDFF_PP0_/D}}
  update       {-to {u_adapt.update$_SDFF_PP0_/D}}
}

# a branch that starts from another old pin than the nearest one, whose branch from the nearest one shorted
# the net's own old wire on M2
set taps {
  net95252 load_slew95283/Y
}

# Lane 5's tap read data runs in long M4 wires between the register port and the lanes, and a first route of
# the change beside them on M4 cost those paths 11.2 ps, so the change keeps off M4 there.
set route_keepouts {
  M4 31.0 15.0 69.8 21.5
}
