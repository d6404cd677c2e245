source flow/liberty.tcl
foreach library [liberty_files SS] {
  read_liberty $library
}
check_liberty SS
read_verilog $::env(NETLIST)
link_design $::env(TOP)
foreach sdc $::env(SDC) {
  read_sdc $sdc
}

# the constraints as the timer holds them
set held $::env(OUT)/held.sdc
write_sdc -digits 4 $held
set channel [open $held]
set lines [split [read $channel] \n]
close $channel

# long-life grade
set cell_early 0.95
set cell_late 1.09
set net_early 0.95
set net_late 1.05
set macro_early 0.90
set macro_late 1.14
set data_transition 80.0
set clock_transition 50.0
set setup_share 0.03
set hold_uncertainty 8.0
set macros {fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46}
set faults {}

# derates, global and per macro
set derates {}
foreach line $lines {
  if {![regexp {^set_timing_derate (.*)$} $line -> words]} {
    continue
  }
  set value [lindex [regexp -all -inline {\s([0-9.]+)(?:\s|$)} " $words"] 1]
  set kinds {}
  foreach kind {cell_delay net_delay} {
    if {[string match *-$kind* $words]} {
      lappend kinds $kind
    }
  }
  if {![llength $kinds]} {
    set kinds {cell_delay net_delay}
  }
  set object global
  if {[regexp {get_lib_cells \{?[^/ ]*/([^\} ]+)} $words -> cell]} {
    set object $cell
  } elseif {[regexp {get_(cells|nets|pins)} $words]} {
    set object local
  }
  foreach side {early late} {
    if {[string match *-$side* $words] || ![regexp -- {-early|-late} $words]} {
      foreach kind $kinds {
        dict set derates $object $kind $side $value
        if {$object eq "local"} {
          lappend faults "derate on single objects: $line"
        }
      }
    }
  }
}
proc held {object kind side} {
  if {[dict exists $::derates $object $kind $side]} {
    return [dict get $::derates $object $kind $side]
  }
  return 1.0
}
foreach {kind side limit} [list cell_delay early $cell_early cell_delay late $cell_late net_delay early $net_early net_delay late $net_late] {
  set value [held global $kind $side]
  puts [format "derate %-10s %-5s %.3f (specification %.2f)" $kind $side $value $limit]
  if {$side eq "early" ? $value > $limit : $value < $limit} {
    lappend faults "$side $kind derate $value against $limit"
  }
}
foreach macro $macros {
  set early [expr {[dict exists $derates $macro cell_delay early] ? [held $macro cell_delay early] : [held global cell_delay early]}]
  set late [expr {[dict exists $derates $macro cell_delay late] ? [held $macro cell_delay late] : [held global cell_delay late]}]
  puts [format "derate %-18s %.3f early, %.3f late (specification %.2f, %.2f)" $macro $early $late $macro_early $macro_late]
  if {$early > $macro_early || $late < $macro_late} {
    lappend faults "$macro derates $early and $late against $macro_early and $macro_late"
  }
}

# transition limits
set design_limit ""
set clock_limits {}
foreach line $lines {
  if {[regexp {^set_max_transition ([0-9.]+) \[current_design\]} $line -> value]} {
    set design_limit $value
  } elseif {[regexp {^set_max_transition -clock_path ([0-9.]+) \[get_clocks \{?([^\}\]]+)} $line -> value clock]} {
    dict set clock_limits $clock $value
  }
}
puts "transition limit on the design: [expr {$design_limit eq "" ? "none" : "$design_limit ps"}] (specification $data_transition ps)"
if {$design_limit eq "" || $design_limit > $data_transition} {
  lappend faults "design transition limit '$design_limit' against $data_transition ps"
}

# clocks: clock-path transition and uncertainty
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set limit [expr {[dict exists $clock_limits $name] ? [dict get $clock_limits $name] : "none"}]
  set setup none
  set hold none
  foreach line $lines {
    regexp "^set_clock_uncertainty -setup (\[0-9.\]+) \\\{?$name\\\}?\$" $line -> setup
    regexp "^set_clock_uncertainty -hold (\[0-9.\]+) \\\{?$name\\\}?\$" $line -> hold
  }
  set setup_limit [expr {$setup_share * $period}]
  puts [format "clock %-12s period %.3f ps, clock-path transition limit %s, uncertainty %s setup and %s hold (specification %.0f, %.3f, %.0f)" \
    $name $period $limit $setup $hold $clock_transition $setup_limit $hold_uncertainty]
  if {$limit eq "none" || $limit > $clock_transition} {
    lappend faults "clock $name transition limit $limit against $clock_transition ps"
  }
  if {$setup eq "none" || $setup < $setup_limit - 0.001} {
    lappend faults "clock $name setup uncertainty $setup against [format %.3f $setup_limit] ps"
  }
  if {$hold eq "none" || $hold < $hold_uncertainty} {
    lappend faults "clock $name hold uncertainty $hold against $hold_uncertainty ps"
  }
}
if {![llength [get_clocks *]]} {
  lappend faults "no clock defined"
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "FAIL grade: $fault"
  }
  exit 1
}
puts "PASS grade: $::env(MODE) holds every derate, transition limit and uncertainty of the long-life grade"
