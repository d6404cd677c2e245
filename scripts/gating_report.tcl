set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46}
set corner $::env(CORNER)
set mode $::env(MODE)
set layout $::env(DEF)
set spef $::env(SPEF)
set constraints $::env(SDC)

# inputs, before the long reads
foreach file [list $layout $spef $::env(GATES) {*}$constraints] {
  if {![file isfile $file]} {
    puts "FAIL gating: $file is missing"
    exit 1
  }
}

# synthesis's list of gates, one line a gate after the heading
set listed {}
set channel [open $::env(GATES)]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
if {![regexp {^gate\s+clock\s+enable\s+sinks\s+registers$} [lindex $lines 0]]} {
  puts "FAIL gating: line 1 of $::env(GATES) is not the heading of a gate list"
  exit 1
}
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  if {![regexp {^(\S+)\s+(clk|s_axil_aclk)\s+\S+\s+[0-9]+\s+\S} $line -> name]} {
    puts "FAIL gating: line $number of $::env(GATES) is not understood: $line"
    exit 1
  }
  dict set listed $name 1
}

# One corner a session, since with several loaded the results mix. The sequential cells come from run-time
# copies in which the clock gate's arc has no condition, because with SE held at 1 in shift the timer passes
# no clock edge through a gate and leaves its registers untimed.
source flow/liberty.tcl
foreach library [liberty_files $corner] {
  if {[string match *_SEQ_* [file tail $library]]} {
    set library $::env(CELL_LIBS)/[file tail $library]
  }
  read_liberty $library
}
check_liberty $corner

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $layout
read_spef $spef

# constraints of the mode, with the grade set-up
set ::clock_tree_built 1
foreach file $constraints {
  tee -variable sdc_log [list read_sdc $file]
  if {[regexp -line {^.*not found.*$} $sdc_log unmatched]} {
    puts "FAIL gating: $file names nothing: $unmatched"
    exit 1
  }
}
set_propagated_clock [all_clocks]

# drivers that the extraction leaves out
tee -quiet -variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "FAIL gating: the parasitic annotation report is not understood"
  exit 1
}

# Every clock gate of the layout by kind. A leaf copy takes the kind of its gate. The clock stage's copy of a
# lane gate at a bank's clock pins (the L) counts with the lane gates, and its always-enabled copies for the
# spare modules stand apart, since their enable is tied high and has no check.
proc gate_kind {name} {
  set base [regsub {_leaf[0-9]+$} $name {}]
  if {[regexp {^spare_[0-9a-z_]+_clock_gate$} $name]} {
    return spare
  } elseif {[regexp {^g_lane\[[0-9]+\]\.u_lane\.(u_gate\.u_icg|u_(tap|history)_bank\.u_macro_clock_gate)$} $base]} {
    return lane
  } elseif {[regexp {^g_lane\[[0-9]+\]\.u_lane\.u_(tap|history)_bank\.u_(read|write)_gate\.u_icg$} $base]
      || [regexp {^u_align\.g_stream\[[0-9]+\]\.u_memory\.u_gate\.u_icg$} $base]} {
    return port
  } elseif {$base eq "u_regs.u_bank_gate.u_icg"} {
    return bank
  } elseif {[regexp {^clockgate\$_[0-9]+$} $base] && [dict exists $::listed $base]} {
    return inferred
  }
  return ""
}
set block [ord::get_db_block]
set gates {}
set cells 0
set failures 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master]} {
    continue
  }
  incr cells
  set name [string map {\\ {}} [$inst getName]]
  set kind [gate_kind $name]
  if {$kind eq ""} {
    puts "FAIL gating: $name ($master) is a clock gate of no known kind"
    incr failures
    continue
  }
  dict set gates $name [list $kind $master [$inst getName]]
}
foreach name [dict keys $listed] {
  if {![dict exists $gates $name]} {
    puts "FAIL gating: $name of $::env(GATES) is not in $layout"
    incr failures
  }
}

# an always-enabled copy has its enable on a tie-high cell
foreach {name found} $gates {
  if {[lindex $found 0] ne "spare"} {
    continue
  }
  set net [[[$block findInst [lindex $found 2]] findITerm ENA] getNet]
  set driver ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
  }
  if {![string match TIEHI* $driver]} {
    puts "FAIL gating: $name is an always-enabled copy, and its enable is not tied high"
    incr failures
  }
}

# the enable check of every gate, one path an endpoint
set enables [get_pins -hierarchical */ENA]
if {[llength $enables] != $cells} {
  puts "FAIL gating: [llength $enables] enable pins for $cells clock gates"
  exit 1
}
set checks {}
foreach side {max min} {
  foreach path [find_timing_paths -to $enables -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![regexp {^(.+)/ENA$} $pin -> name] || ![string is double -strict $slack]} {
      puts "FAIL gating: enable path to $pin with slack '$slack' is not understood"
      exit 1
    }
    dict set checks $name $side [list $slack [get_full_name [get_property $path startpoint]]]
  }
}

# gates, then the worst of each kind
set report [open $::env(OUT) w]
puts $report "gating checks of [current_design] in mode $mode at $corner, on $layout with $spef"
puts $report "constraints: $constraints, with the grade set-up of build/grade/grade.sdc"
puts $report "parasitics: $unannotated drivers without parasitics, $partial partly without"
puts $report "\n== gates: kind, cell, enable setup and hold slack (ps), start point of the worst setup path"
set count {lane 0 bank 0 port 0 inferred 0 spare 0}
set worst {}
foreach name [lsort -dictionary [dict keys $gates]] {
  lassign [dict get $gates $name] kind master
  dict incr count $kind
  if {$kind eq "spare"} {
    puts $report [format "%-56s %-8s %-18s %9s %9s -" $name $kind $master tied tied]
    continue
  }
  set line [format "%-56s %-8s %-18s" $name $kind $master]
  foreach side {max min} label {setup hold} {
    if {![dict exists $checks $name $side]} {
      puts "FAIL gating: $name ($kind) has no timed $label check at its enable in mode $mode at $corner"
      incr failures
      append line [format " %9s" none]
      continue
    }
    set slack [lindex [dict get $checks $name $side] 0]
    append line [format " %9.2f" $slack]
    if {![dict exists $worst $kind $side] || $slack < [lindex [dict get $worst $kind $side] 0]} {
      dict set worst $kind $side [list $slack $name]
    }
  }
  set start [expr {[dict exists $checks $name max] ? [lindex [dict get $checks $name max] 1] : "-"}]
  puts $report "$line $start"
}

puts $report "\n== kinds: gates, worst enable setup and hold slack (ps) and the gate that has it"
dict for {kind number} $count {
  if {$kind eq "spare" || !$number} {
    set text [expr {$number ? "tied" : "-"}]
    puts $report [format "%-8s %5d %9s %-56s %9s %s" $kind $number $text - $text -]
  } elseif {[dict exists $worst $kind max] && [dict exists $worst $kind min]} {
    puts $report [format "%-8s %5d %9.2f %-56s %9.2f %s" $kind $number {*}[dict get $worst $kind max] \
      {*}[dict get $worst $kind min]]
  } else {
    puts $report [format "%-8s %5d %9s %-56s %9s %s" $kind $number none - none -]
  }
}

# worst path of each clock, setup and hold
puts $report "\n== worst paths: check, clock, slack (ps), start point, end point"
foreach side {max min} label {setup hold} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "FAIL gating: no $label path in mode $mode at $corner"
    incr failures
  }
  foreach path $paths {
    puts $report [format "%-5s %-12s %9.2f %s %s" $label [get_name [get_property $path endpoint_clock]] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
set paths_file [file rootname $::env(OUT)]
report_checks -path_delay max -format full_clock_expanded -digits 2 > $paths_file.setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 2 > $paths_file.hold.rpt

set timed [expr {[dict size $gates] - [dict get $count spare]}]
if {$failures} {
  set verdict "FAIL gating: $mode $corner, $failures failures"
} else {
  set verdict "PASS gating: $mode $corner, [dict size $gates] clock gates, $timed enables timed for setup and hold,\
    [dict get $count spare] always-enabled copies tied high"
}
puts $report "\n$verdict"
close $report
puts $verdict
exit [expr {$failures ? 1 : 0}]
