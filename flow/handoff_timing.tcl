set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46}
set corners {ss tt ff}
set mode $::env(MODE)
set constraints $::env(CONSTRAINTS_DIR)/$mode.sdc

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# libraries of each corner; the macros have one view only
source flow/liberty.tcl
define_corners {*}$corners
foreach corner $corners {
  set process [string toupper $corner]
  foreach library [liberty_files $process] {
    read_liberty -corner $corner $library
  }
  check_liberty $process $corner
}
read_def $::env(DEF)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# the text of a report command
proc captured {args} {
  sta::redirect_string_begin
  {*}$args
  return [string trimright [sta::redirect_string_end]]
}

# Worst slack of the paths found, one for each path group, read at once, since the next search frees the
# paths of the last one.
proc slack {paths} {
  if {![llength $paths]} {
    return "unconstrained"
  }
  set slacks [lmap path $paths { get_property $path slack }]
  return [format "%.1f" [tcl::mathfunc::min {*}$slacks]]
}

set report [open $::env(OUT) w]
puts $report "timing of [current_design] in mode $mode, on $::env(DEF) with $::env(SPEF)"
puts $report "constraints: $constraints with the grade set-up of scripts/grade_setup.tcl (build/grade/grade.sdc)"
puts $report "corners: [join [string toupper $corners] {, }], one extraction corner for all three"

# drivers that the SPEF leaves out, where one with a load would mean a SPEF of another layout
set unannotated [lmap line [split [captured report_parasitic_annotation -report_unannotated] \n] {
  expr {[regexp {^\s*(Found .*)?$} $line] ? [continue] : [string trim $line]}
}]
set loaded {}
set unresolved {}
foreach name $unannotated {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [lindex [get_pins -quiet $name] 0]
  }
  if {$pin eq ""} {
    lappend unresolved $name
    continue
  }
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    set direction [sta::pin_direction $other]
    if {$other ne $pin && ([$other is_top_level_port] ? $direction eq "output" : $direction eq "input")} {
      lappend loaded $name
      break
    }
  }
  $pins finish
}
puts $report [string trimright "parasitics: [llength $unannotated] drivers without parasitics, [llength $loaded] of them with a load\
  [expr {[llength $loaded] ? "(such as [lindex $loaded 0])" : ""}]"]
if {[llength $unresolved]} {
  puts $report "parasitics: [llength $unresolved] of these drivers are not found by name, such as [lindex $unresolved 0]"
}

# worst paths of each corner
set worst {}
foreach corner $corners {
  set name [string toupper $corner]
  set setup [slack [find_timing_paths -path_delay max -scenes $corner]]
  set hold [slack [find_timing_paths -path_delay min -scenes $corner]]
  dict set worst $name [list $setup $hold]
  puts $report "\n== $name: worst setup path, slack $setup ps"
  puts $report [captured report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 1]
  puts $report "\n== $name: worst hold path, slack $hold ps"
  puts $report [captured report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 1]
}

# port paths by interface
set interfaces {
  "transmit reference" s_axis_txref_*
  "receive in" s_axis_rxin_*
  "cancelled receive out" m_axis_rxout_*
  "AXI4-Lite" s_axil_*
  "core reset and scan" {rst_n scan_*}
}
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set port_table {}
set port_paths {}
foreach {interface patterns} $interfaces {
  set ports [lmap port [get_ports $patterns] { expr {[get_full_name $port] in $clock_ports ? [continue] : $port} }]
  foreach direction {input output} {
    set selected [lmap port $ports { expr {[get_property $port direction] eq $direction ? $port : [continue]} }]
    if {![llength $selected]} {
      continue
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set row [list $interface $direction [llength $selected]]
    foreach corner $corners {
      lappend row [slack [find_timing_paths $side $selected -path_delay max -scenes $corner]] \
        [slack [find_timing_paths $side $selected -path_delay min -scenes $corner]]
    }
    lappend port_table $row
    lappend port_paths [list $interface $direction $side $selected]
  }
}
puts $report "\n== port paths by interface: worst slack in ps, setup and hold at each corner"
puts $report [format "%-22s %-9s %5s  %s" interface direction ports [join [lmap corner $corners {
  format "%9s %9s" "[string toupper $corner] setup" hold }] "  "]]
foreach row $port_table {
  lassign $row interface direction count
  puts $report [format "%-22s %-9s %5d  %s" $interface $direction $count [join [lmap {setup hold} [lrange $row 3 end] {
    format "%9s %9s" $setup $hold }] "  "]]
}
foreach entry $port_paths {
  lassign $entry interface direction side selected
  puts $report "\n== $interface, ${direction}s: worst setup path at SS"
  puts $report [captured report_checks $side $selected -path_delay max -scenes ss -format full_clock_expanded -digits 1]
  puts $report "\n== $interface, ${direction}s: worst hold path at FF"
  puts $report [captured report_checks $side $selected -path_delay min -scenes ff -format full_clock_expanded -digits 1]
}

# both trees at each corner
foreach corner $corners {
  set name [string toupper $corner]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    puts $report "\n== $name: tree of $clock_name, mean arrival at its registers\
      [format %.1f [mean_clock_arrival $clock_name $corner]] ps"
    puts $report [captured report_clock_latency -clocks $clock -scenes $corner -digits 1]
  }
  puts $report "\n== $name: skew of both trees"
  puts $report [captured report_clock_skew -setup -scenes $corner -digits 1]
  puts $report [captured report_clock_skew -hold -scenes $corner -digits 1]
}

puts $report "\n== summary: worst slack in ps"
puts $report [format "%-6s %9s %9s" corner setup hold]
dict for {name slacks} $worst {
  puts $report [format "%-6s %9s %9s" $name {*}$slacks]
}
close $report
puts "timing $mode: [join [lmap {name slacks} $worst { format "%s setup %s hold %s ps" $name {*}$slacks }] {, }]"
