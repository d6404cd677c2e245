# Release 3.1 on the rectangle. Each line is a spare pin, the net that it joins and the net that it leaves, or
# - where it leaves its module's tie. Unused inputs stay on their ties: both AOI22s keep B2 high, and the
# clear's OAI21 keeps A2 low, which makes it a NAND2 of A1 and B.
set connections {
  spare_0_2_buffer0 A  _02173_                   spare_0_2_low
  spare_0_2_buffer0 Y  result_first_n            -
  spare_1_2_inverter0 A result_first_n           spare_1_2_low
  spare_1_2_inverter0 Y result_first             -
  spare_1_2_flop1   D  result_first              spare_1_2_low
  spare_1_2_aoi0    A1 _16711_                   spare_1_2_high
  spare_1_2_aoi0    A2 _16933_                   spare_1_2_high
  spare_1_2_aoi0    B1 result_first_n            spare_1_2_high
  spare_1_2_aoi0    B2 spare_1_2_flop1_scan      spare_1_2_high
  spare_1_2_aoi0    Y  clip_qualified            -
  spare_1_2_flop0   D  clip_qualified            spare_1_2_low
  spare_1_2_buffer1 A  spare_1_2_flop0_scan      spare_1_2_low
  spare_1_2_buffer1 Y  clip_n                    -

  spare_register_port_nand0   A  _10830_               spare_register_port_high
  spare_register_port_nand0   B  _11957_               spare_register_port_high
  spare_register_port_nand0   Y  clip_clear_commit_n   -
  spare_register_port_nand1   A  _46422_               spare_register_port_high
  spare_register_port_nand1   B  _08041_               spare_register_port_high
  spare_register_port_nand1   Y  clip_clear_address_n  -
  spare_register_port_or0     A  clip_clear_commit_n   spare_register_port_low
  spare_register_port_or0     B  clip_clear_address_n  spare_register_port_low
  spare_register_port_or0     Y  clip_clear_select_n   -
  spare_register_port_and0    A  _08049_               spare_register_port_high
  spare_register_port_and0    B  _08048_               spare_register_port_high
  spare_register_port_and0    Y  clip_clear_high_zero  -
  spare_register_port_nor0    A  _07973_               spare_register_port_low
  spare_register_port_nor0    B  _00600_               spare_register_port_low
  spare_register_port_nor0    Y  clip_clear_data       -
  spare_register_port_oai0    A1 clip_clear_high_zero  spare_register_port_low
  spare_register_port_oai0    B  clip_clear_data       spare_register_port_low
  spare_register_port_oai0    Y  clip_clear_data_n     -
  spare_register_port_nor1    A  clip_clear_select_n   spare_register_port_low
  spare_register_port_nor1    B  clip_clear_data_n     spare_register_port_low
  spare_register_port_nor1    Y  clip_clear_local      -
  spare_register_port_buffer1 A  clip_clear_local      spare_register_port_low
  spare_register_port_buffer1 Y  clip_clear            -

  spare_3_2_or0       A  spare_3_2_flop0_scan    spare_3_2_low
  spare_3_2_or0       B  clip_clear              spare_3_2_low
  spare_3_2_or0       Y  clip_flag_keep_n        -
  spare_3_2_aoi0      A1 clip_n                  spare_3_2_high
  spare_3_2_aoi0      A2 clip_flag_keep_n        spare_3_2_high
  spare_3_2_aoi0      B1 core_reset              spare_3_2_high
  spare_3_2_aoi0      Y  clip_flag_next          -
  spare_3_2_flop0     D  clip_flag_next          spare_3_2_low
  spare_3_2_buffer1   A  spare_3_2_flop0_scan    spare_3_2_low
  spare_3_2_buffer1   Y  clip_flag_n             -
  spare_3_1_buffer1   A  _08051_                 spare_3_1_low
  spare_3_1_buffer1   Y  core_reset              -

  spare_3_1_nor0      A  _10930_                 spare_3_1_low
  spare_3_1_nor0      B  _10949_                 spare_3_1_low
  spare_3_1_nor0      Y  status_read_high_zero   -
  spare_3_1_nor1      A  _10922_                 spare_3_1_low
  spare_3_1_nor1      B  _10931_                 spare_3_1_low
  spare_3_1_nor1      Y  status_read_low         -
  spare_3_1_and0      A  status_read_high_zero   spare_3_1_high
  spare_3_1_and0      B  status_read_low         spare_3_1_high
  spare_3_1_and0      Y  status_read_address     -
  spare_3_1_nand0     A  status_read_address     spare_3_1_high
  spare_3_1_nand0     B  _10943_                 spare_3_1_high
  spare_3_1_nand0     Y  status_read_local_n     -
  spare_3_1_buffer0   A  status_read_local_n     spare_3_1_low
  spare_3_1_buffer0   Y  status_read_n           -
  spare_3_0_inverter0 A  _10974_                 spare_3_0_low
  spare_3_0_inverter0 Y  read_data_1_base_n      -
  spare_3_0_oai0      A1 status_read_n           spare_3_0_low
  spare_3_0_oai0      A2 clip_flag_n             spare_3_0_low
  spare_3_0_oai0      B  read_data_1_base_n      spare_3_0_low
  spare_3_0_oai0      Y  read_data_1_local       -
  spare_3_0_buffer0   A  read_data_1_local       spare_3_0_low
  spare_3_0_buffer0   Y  read_data_1             -
  u_regs.s_axil_rdata\\[1\\]$_DFFE_PP_ D read_data_1 _10974_
}

# the two flops of the flag, for the stage's path report
set clip_flop spare_1_2_flop0
set flag_flop spare_3_2_flop0

# branches that start from another old pin than the nearest one, which has no room for a second via
set taps {
  _08048_ u_regs.write_address\\[8\\]$_DFFE_PP_/QN
}
