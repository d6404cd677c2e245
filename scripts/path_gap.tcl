set role [expr {[info exists ::env(PATH_GAP_ROLE)] ? $::env(PATH_GAP_ROLE) : "flow"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# inputs
foreach name {DEF SPEF SIGNOFF_SPEF ENDPOINT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
foreach file [list $::env(DEF) $::env(SPEF) $::env(SIGNOFF_SPEF) $sdc] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46}

# Liberty of one corner from the flow's lists. SIGNOFF_LIBERTY names a file that lists the sign-off's own
# files, one full path a line, for the one-corner session.
source flow/liberty.tcl
proc corner_liberty {corner} {
  if {$::role eq "signoff" && [info exists ::env(SIGNOFF_LIBERTY)] && $::env(SIGNOFF_LIBERTY) ne ""} {
    set list [open $::env(SIGNOFF_LIBERTY)]
    set files [lsearch -all -inline -not [split [read $list] \n] ""]
    close $list
  } else {
    set files [liberty_files [string toupper $corner]]
  }
  foreach file $files {
    if {![file readable $file]} {
      error "cannot read Liberty $file"
    }
    puts "liberty $corner $file"
  }
  return $files
}

# libraries: both corners in one session as the flow times, one corner alone as the sign-off does
if {$role eq "flow"} {
  set corners {ss ff}
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_liberty $corner] {
      read_liberty -corner $corner $file
    }
  }
  set corner_option {-corner ss}
} else {
  set corners {}
  foreach file [corner_liberty ss] {
    read_liberty $file
  }
  set corner_option {}
}

# design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

proc read_parasitics {file} {
  if {[llength $::corners]} {
    foreach corner $::corners {
      read_spef -corner $corner $file
    }
  } else {
    read_spef $file
  }
}

proc constrain {} {
  set ::clock_tree_built 1
  read_sdc $::sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}

set endpoint [get_pins -quiet $::env(ENDPOINT)]
if {[llength $endpoint] != 1} {
  error "endpoint $::env(ENDPOINT) matches [llength $endpoint] pins"
}
set from_option {}
if {[info exists ::env(STARTPOINT)] && $::env(STARTPOINT) ne ""} {
  set startpoint [get_pins -quiet $::env(STARTPOINT)]
  if {[llength $startpoint] != 1} {
    error "startpoint $::env(STARTPOINT) matches [llength $startpoint] pins"
  }
  set from_option [list -from $startpoint]
}

proc number {pattern text what} {
  if {![regexp -line $pattern $text -> value]} {
    error "no $what in the path report"
  }
  return $value
}

# One line of figures for the path, in ps. The report prints uncertainty and pessimism removal only when they
# are not zero, so the required time is rebuilt from the parts and must agree with the report.
proc report_step {label} {
  set ends [find_timing_paths -path_delay max {*}$::corner_option {*}$::from_option -to $::endpoint]
  if {[llength $ends] != 1 || [[lindex $ends 0] is_unconstrained]} {
    error "no constrained setup path to $::env(ENDPOINT)"
  }
  set end [lindex $ends 0]
  set start [get_full_name [get_property $end startpoint]]
  set arrival [sta::time_sta_ui [$end data_arrival_time]]
  set capture [sta::time_sta_ui [$end target_clk_delay]]
  set setup [sta::time_sta_ui [$end margin]]
  set slack [sta::time_sta_ui [$end slack]]

  # a new search frees the path ends above, so the report comes after them
  sta::redirect_string_begin
  report_checks -path_delay max {*}$::corner_option {*}$::from_option -to $::endpoint \
    -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]
  set edges [regexp -all -inline -line {^\s*\S+\s+(\S+)\s+clock \S+ \((?:rise|fall) edge\)} $text]
  if {[llength $edges] != 4} {
    error "no launch and capture edge in the path report"
  }
  set edge [lindex $edges 3]

  # launch clock arrival at the register, the line above the startpoint's output
  set lines [split $text \n]
  set at 0
  while {$at < [llength $lines] && [string first " $start (" [lindex $lines $at]] < 0} {
    incr at
  }
  if {$at == 0 || $at == [llength $lines]
      || ![regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s} [lindex $lines $at-1] -> launch]} {
    error "no launch clock arrival at $start in the path report"
  }
  set uncertainty 0.0
  regexp -line {^\s*(-?[0-9.]+)\s+\S+\s+clock uncertainty} $text -> uncertainty
  set crpr 0.0
  regexp -line {^\s*(-?[0-9.]+)\s+\S+\s+clock reconvergence pessimism} $text -> crpr
  set reported_setup [number {^\s*(-?[0-9.]+)\s+\S+\s+library setup time} $text "setup time"]
  set reported_slack [number {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text "slack"]
  set required [expr {$edge + $capture + $uncertainty + $crpr - $setup}]
  if {abs($required - $arrival - $slack) > 0.01 || abs($reported_slack - $slack) > 0.01
      || abs($reported_setup + $setup) > 0.01} {
    error [format "path report of %s does not add up: required %.3f, arrival %.3f, slack %.3f" \
      $label $required $arrival $slack]
  }
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "step %-34s slack %7.2f  launch %7.2f  data %8.2f  capture %7.2f  crpr %6.2f  setup %6.2f  uncertainty %6.2f  worst %6.2f  from %s" \
    $label $slack $launch $arrival $capture $crpr $setup [expr {-$uncertainty}] $worst $start]
  if {[info exists ::env(REPORT_DIR)]} {
    set file [open $::env(REPORT_DIR)/$::role.[regsub -all {[^A-Za-z0-9]+} $label _].rpt w]
    puts $file $text
    close $file
  }
}

proc report_settings {} {
  set file [file join [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "."}] $::role.sdc]
  write_sdc -no_timestamp -digits 4 $file
  set sdc [open $file]
  set lines [lsearch -all -inline -regexp [split [read $sdc] \n] {^(set_timing_derate|set_clock_uncertainty|set_propagated_clock)}]
  close $sdc
  set mode [expr {[llength [info commands sta::crpr_mode]] ? [sta::crpr_mode] : "mode not reported"}]
  puts "settings $::role: crpr [sta::crpr_enabled] $mode, derate and uncertainty lines [llength $lines]"
  foreach line [lsort -unique $lines] {
    puts "settings $::role: $line"
  }
}

# flow session, then each step towards the sign-off's set-up
if {$role eq "flow"} {
  constrain
  read_parasitics $::env(SPEF)
  report_step "flow"
  report_settings

  read_spef -corner ss $::env(SIGNOFF_SPEF)
  report_step "sign-off parasitics"

  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  report_step "analysis settings of sign-off"

  constrain
  read_spef -corner ss $::env(SIGNOFF_SPEF)
  report_step "constraints read after parasitics"

  # the one-corner session runs in a process of its own
  set ::env(PATH_GAP_ROLE) signoff
  if {[catch {exec [info nameofexecutable] -no_init -threads $threads -exit [info script] >@ stdout 2>@ stderr} message]} {
    error "one-corner session failed: $message"
  }
  exit 0
}

# one-corner session, read in the sign-off's order
read_parasitics $::env(SIGNOFF_SPEF)
constrain
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $::env(SIGNOFF_SPEF)
report_step "one corner, sign-off parasitics"
report_settings

read_parasitics $::env(SPEF)
report_step "one corner, flow parasitics"
