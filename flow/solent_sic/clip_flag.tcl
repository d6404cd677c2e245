# Release 3.1 on the L. Each line is a spare pin, the net that it joins and the net that it leaves, or
# - where it leaves its module's tie. Unused inputs stay on their ties: both AOI22s keep B2 high, and the
# clear's OAI21 keeps A2 low, which makes it a NAND2 of A1 and B.
set connections {
  spare_0_1_flop0   D  _17936_                   spare_0_1_low
  spare_0_1_and0    A  _02173_                   spare_0_1_high
  spare_0_1_and0    B  spare_0_1_flop0_scan      spare_0_1_high
  spare_0_1_and0    Y  clip_valid_n              -
  spare_0_2_aoi0    A1 net103143                 spare_0_2_high
  spare_0_2_aoi0    A2 net103026                 spare_0_2_high
  spare_0_2_aoi0    B1 clip_valid_n              spare_0_2_high
  spare_0_2_aoi0    Y  clip_qualified            -
  spare_0_2_flop0   D  clip_qualified            spare_0_2_low
  spare_0_2_buffer1 A  spare_0_2_flop0_scan      spare_0_2_low
  spare_0_2_buffer1 Y  clip_n                    -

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
  spare_register_port_nor0    B  write_data_1_n        spare_register_port_low
  spare_register_port_nor0    Y  clip_clear_data       -
  spare_register_port_oai0    A1 clip_clear_high_zero  spare_register_port_low
  spare_register_port_oai0    B  clip_clear_data       spare_register_port_low
  spare_register_port_oai0    Y  clip_clear_data_n     -
  spare_register_port_nor1    A  clip_clear_select_n   spare_register_port_low
  spare_register_port_nor1    B  clip_clear_data_n     spare_register_port_low
  spare_register_port_nor1    Y  clip_clear_local      -
  spare_register_port_buffer1 A  clip_clear_local      spare_register_port_low
  spare_register_port_buffer1 Y  clip_clear            -
  spare_2_1_buffer1           A  _00600_               spare_2_1_low
  spare_2_1_buffer1           Y  write_data_1_n        -

  spare_2_1_or0       A  spare_2_1_flop0_scan    spare_2_1_low
  spare_2_1_or0       B  clip_clear              spare_2_1_low
  spare_2_1_or0       Y  clip_flag_keep_n        -
  spare_2_1_aoi0      A1 clip_n                  spare_2_1_high
  spare_2_1_aoi0      A2 clip_flag_keep_n        spare_2_1_high
  spare_2_1_aoi0      B1 _08051_                 spare_2_1_high
  spare_2_1_aoi0      Y  clip_flag_next          -
  spare_2_1_flop0     D  clip_flag_next          spare_2_1_low

  spare_2_1_nor0      A  _10930_                 spare_2_1_low
  spare_2_1_nor0      B  _10949_                 spare_2_1_low
  spare_2_1_nor0      Y  status_read_high_zero   -
  spare_2_1_nor1      A  _10922_                 spare_2_1_low
  spare_2_1_nor1      B  _10931_                 spare_2_1_low
  spare_2_1_nor1      Y  status_read_low         -
  spare_2_1_and0      A  status_read_high_zero   spare_2_1_high
  spare_2_1_and0      B  status_read_low         spare_2_1_high
  spare_2_1_and0      Y  status_read_address     -
  spare_2_1_nand0     A  status_read_address     spare_2_1_high
  spare_2_1_nand0     B  _10943_                 spare_2_1_high
  spare_2_1_nand0     Y  status_read_n           -
  spare_2_1_inverter0 A  net108188               spare_2_1_low
  spare_2_1_inverter0 Y  read_data_1_base_n      -
  spare_2_1_oai0      A1 status_read_n           spare_2_1_low
  spare_2_1_oai0      A2 spare_2_1_flop0_scan    spare_2_1_low
  spare_2_1_oai0      B  read_data_1_base_n      spare_2_1_low
  spare_2_1_oai0      Y  read_data_1_local       -
  spare_2_1_buffer0   A  read_data_1_local       spare_2_1_low
  spare_2_1_buffer0   Y  read_data_1             -
  u_regs.s_axil_rdata\\[1\\]$_DFFE_PP_ D read_data_1 net108188
}

# the two flops of the flag, for the stage's path report
set clip_flop spare_0_2_flop0
set flag_flop spare_2_1_flop0

# branches that start from another old pin than the nearest one, whose branch ended one end-of-line space
# from the net's own old wire
set taps {
  _17936_ _54852_/Y
}
