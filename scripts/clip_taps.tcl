set platform $::env(FLOW_HOME)/platforms/asap7
foreach name {DEF SPEF NETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [list $::env(DEF) $::env(SPEF)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# one slow corner, as the sign-off times it
source flow/liberty.tcl
foreach file [liberty_files SS] {
  read_liberty $file
}
check_liberty SS ""
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set sdc constraints/func.sdc
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc $::env(SDC)
}
read_sdc $sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

proc ps {value} {
  format %.1f $value
}

# worst setup slack, and the endpoints within 10 ps of it
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts "worst setup slack at ss: [ps $worst] ps"
set near [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max [expr {$worst + 10.0}]]
set residual_near 0
foreach path $near {
  if {[string match u_residual.* [get_full_name [get_property $path endpoint]]]} {
    incr residual_near
  }
}
puts "endpoints within 10 ps of it: [llength $near], [expr {$residual_near}] of them at the residual register"

# the residual stage: every input of the residual register
set residual [get_pins -quiet {u_residual.residual[*]$_DFF_P_/D}]
if {[llength $residual] != 32} {
  error "found [llength $residual] residual register inputs, not 32"
}
set stage [lindex [find_timing_paths -path_delay max -to $residual] 0]
puts "residual stage: worst slack [ps [get_property $stage slack]] ps at [get_full_name [get_property $stage endpoint]]"

# every candidate net: driver, load, arrival and the worst slack of a path through it
puts [format "%-16s %-22s %-26s %6s %7s %7s %8s %8s" net driver cell fanout pin_ff wire_ff arrival slack]
foreach name $::env(NETS) {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    error "no net $name"
  }
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  tee -quiet -variable report [list report_net -digits 2 $name]
  if {![regexp {Pin capacitance: (?:[0-9.]+-)?([0-9.]+)} $report -> pin_load]
      || ![regexp {Wire capacitance: (?:[0-9.]+-)?([0-9.]+)} $report -> wire_load]} {
    error "no capacitance of $name in the net report"
  }
  set arrival [expr {max([get_property $driver arrival_max_rise], [get_property $driver arrival_max_fall])}]
  puts [format "%-16s %-22s %-26s %6d %7.2f %7.2f %8.1f %8.1f" $name [get_full_name $driver] \
    [get_property [get_cells -of_objects $driver] ref_name] [llength $loads] $pin_load $wire_load $arrival \
    [get_property $driver slack_max]]
}

# clock arrival at candidate spare flops, against the residual register's own
if {[info exists ::env(FLOPS)]} {
  set arrivals [lmap pin [get_pins -quiet {u_residual.residual[*]$_DFF_P_/CLK}] { get_property $pin arrival_max_rise }]
  set arrivals [lsort -real $arrivals]
  puts [format "residual register clock arrival at ss: %.1f to %.1f ps, median %.1f ps" [lindex $arrivals 0] \
    [lindex $arrivals end] [lindex $arrivals [expr {[llength $arrivals] / 2}]]]
  foreach name $::env(FLOPS) {
    set pin [get_pins $name/CLK]
    puts [format "  %-24s clock %s arrival %.1f ps" $name [get_full_name [get_nets -of_objects $pin]] \
      [get_property $pin arrival_max_rise]]
  }
}

# setup slack at ss of the paths into given pins
if {[info exists ::env(ENDS)]} {
  foreach name $::env(ENDS) {
    set path [lindex [find_timing_paths -path_delay max -to [get_pins $name]] 0]
    puts [format "  %-40s setup %7.1f ps from %s" $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
  }
}
