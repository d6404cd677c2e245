# the three paths of the stall flag on a sign-off run's layout and extraction, one corner a session
set run $::env(RUN)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*] 0]
  }
}
foreach macro {fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set flag spare_2_1_flop0
set check [expr {$corner eq "SS" ? "max" : "min"}]
set paths [list \
  clear [list -from [get_pins -of_objects [get_cells {u_regs.write_*}] -filter "direction == output"] -to [get_pins $flag/D]] \
  stall [list -from [get_ports m_axis_rxout_tready] -to [get_pins $flag/D]] \
  read [list -from [get_pins $flag/CLK] -to [get_pins {u_regs.s_axil_rdata[0]$_DFFE_PP_/D}]]]
foreach {path ends} $paths {
  set found [find_timing_paths {*}$ends -path_delay $check]
  if {![llength $found]} {
    error "no $path path at $corner"
  }
  puts [format "%s %s %s %.1f ps" $path [expr {$check eq "max" ? "setup" : "hold"}] $corner \
    [get_property [lindex $found 0] slack]]
  report_checks {*}$ends -path_delay $check -format full_clock_expanded -fields {cap slew}
}
