set_thread_count 4

# slow corner libraries, as the corner's list names them
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46}
source flow/liberty.tcl
foreach library [liberty_files SS] {
  read_liberty $library
}
check_liberty SS

# design
if {[info exists start_db]} {
  read_db $start_db
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $::env(NETLIST)
  link_design solent_sic
}

# constraints and grade
tee -variable sdc_log [list read_sdc $::env(SDC)]
if {[regexp -line {^.*not found.*$} $sdc_log unmatched]} {
  error "constraint names nothing: $unmatched"
}

# wire parasitics
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}

# the block's own settings
source $block_dir/setup.tcl
