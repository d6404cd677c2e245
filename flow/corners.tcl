set_thread_count 8

# slow and fast corners, with the one typical view of each macro read into both
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46}
define_corners ss ff
foreach {corner process} {ss SS ff FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*] 0]
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

read_db $start_db

# constraints and grade
proc read_constraints {} {
  tee -variable sdc_log [list read_sdc $::env(SDC)]
  if {[regexp -line {^.*not found.*$} $sdc_log unmatched]} {
    error "constraint names nothing: $unmatched"
  }
}
read_constraints

# wire parasitics
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
