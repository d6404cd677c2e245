set_thread_count 4

# one corner alone, since with several loaded the fast view takes the slow clock-to-output. The sequential
# cells come from run-time copies in which the clock gate's arc has no condition, because with the gate's
# enable or SE held at 1 the timer passes no clock edge through it and leaves its registers untimed.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
source flow/liberty.tcl
foreach library [liberty_files $corner] {
  if {[string match *_SEQ_* [file tail $library]]} {
    set library $::env(CELL_LIBS)/[file tail $library]
  }
  read_liberty $library
}
check_liberty $corner

# the router reads its own database, the timer the DEF
if {[file extension $::env(LAYOUT)] eq ".odb"} {
  read_db $::env(LAYOUT)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $::env(LAYOUT)
}
read_spef $::env(SPEF)

# constraints of the mode, with budgets from the built tree
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $::env(SDC)]
if {[regexp -line {^.*not found.*$} $sdc_log unmatched]} {
  error "constraint names nothing: $unmatched"
}
set_propagated_clock [all_clocks]

if {[info exists ::env(LIBERTY)]} {
  write_timing_model -library_name $::env(LIBRARY) -cell_name solent_sic $::env(LIBERTY)
}
