source flow/block.tcl
set start_time [clock milliseconds]
set start_db [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$build/eco/solent_sic.odb"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$build/threshold"}]
file mkdir $out
source flow/corners.tcl
set_thread_count 4
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set design [$block getName]

# timing on the extracted routed wires
extract_timing $out/$design.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup floor. Swaps keep the block's sign-off setup slack in the flow's terms, by the block's own rule. A path
# that already lies below the floor is never slowed, and the stage then ends no lower than it began. FLOOR
# replaces both for a small case.
source $block_dir/threshold.tcl
set start_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set floor [setup_floor $start_slack]
set least [expr {min($floor, $start_slack)}]
if {[info exists ::env(FLOOR)]} {
  set floor $::env(FLOOR)
  set least $floor
}
puts [format "setup floor %.1f ps, worst setup slack at ss %.1f ps" $floor $start_slack]

set data_transition_limit 80.0

proc worst_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc net_pins {pin direction} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    return {}
  }
  return [get_pins -quiet -of_objects $net -filter "direction == $direction"]
}

proc threshold_mix {} {
  set mix {R 0 L 0 SL 0}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      dict incr mix $flavour
    }
  }
  return [join [lmap {flavour count} $mix { list $flavour $count }] ", "]
}
set mix_before [threshold_mix]

# Registers that keep their threshold, so that port skew and the hold at the macros stay as the tree was built
# for them: those that a data port or a macro pin reaches through logic alone, either way.
proc register_reach {nets forward} {
  set registers {}
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        dict set registers [$inst getName] 1
        continue
      }
      foreach next [$inst getITerms] {
        if {($forward ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return $registers
}
set port_nets {in {} out {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni {clk s_axil_aclk scan_en} && [$bterm getNet] ne "NULL" && [$bterm getSigType] eq "SIGNAL"} {
    dict lappend port_nets [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}] [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        dict lappend port_nets [expr {[$iterm isOutputSignal] ? "in" : "out"}] [$iterm getNet]
      }
    }
  }
}
set kept_registers [dict merge [register_reach [dict get $port_nets in] 1] [register_reach [dict get $port_nets out] 0]]
puts "[dict size $kept_registers] registers at ports and macro pins keep their threshold"

# Candidates with the flavours that they may take, in the same footprint. Clock tree cells, clock gates,
# the registers above, spares and dont_touch cells keep their threshold.
set twins {}
set candidates {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} $master -> base flavour] || [regexp {^(TAPCELL|FILLER|DECAP|ICG)} $base]} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  if {[regexp {^(spare_|clkbuf)} [$inst getName]] || [$inst isDoNotTouch]} {
    continue
  }
  if {[[$inst getMaster] isSequential]} {
    if {[dict exists $kept_registers [$inst getName]]} {
      continue
    }
  } elseif {[llength [join [lmap pin [get_pins -of_objects $cell] { get_property $pin clocks }]]]} {
    continue
  }
  if {![dict exists $twins $master]} {
    set width [[[ord::get_db] findMaster $master] getWidth]
    set targets {}
    foreach target [expr {$flavour eq "SL" ? {R L} : {R}}] {
      set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$target]
      if {$twin ne "NULL" && [$twin getWidth] == $width && [llength [get_lib_cells -quiet */[$twin getName]]]} {
        lappend targets [$twin getName]
      }
    }
    dict set twins $master $targets
  }
  if {[llength [dict get $twins $master]]} {
    set slack [worst_slack [get_pins -of_objects $cell -filter "direction == output"]]
    lappend candidates [list $slack $cell $master [dict get $twins $master]]
  }
}
puts "[llength $candidates] cells may take a higher threshold"

# Swap one cell at a time on incremental timing, SLVT cells first and each flavour in order of falling slack.
# A step from SLVT saves about eight times the leakage of a step from LVT, and LVT cells with more slack would
# otherwise use up the slack of paths that the two share. A swap is undone when the swapped driver's
# transition passes its limit, when its input capacitance takes a net that feeds it past the grade's limit,
# or when the slack through the cell, through the cells that drive it or through the cells that it drives
# falls below the floor.
set swaps [open $out/swaps.txt w]
set counts {SL->R 0 SL->L 0 L->R 0 floor 0 transition 0 restore 0}
set kept {}
set loop_start [clock milliseconds]
set order [concat [lsort -real -decreasing -index 0 [lsearch -all -inline -glob -index 2 $candidates *_SL]] \
  [lsort -real -decreasing -index 0 [lsearch -all -inline -glob -index 2 $candidates *_L]]]
foreach candidate $order {
  lassign $candidate order_slack cell master targets
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set guarded [concat $outputs [get_pins -of_objects $cell -filter "direction == input"]]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    foreach driver [net_pins $pin output] {
      lappend guarded {*}[get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == output"]
    }
  }
  foreach pin $outputs {
    foreach load [net_pins $pin input] {
      lappend guarded {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
    }
  }
  set feeding {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    lappend feeding {*}[net_pins $pin output] {*}[net_pins $pin input]
  }
  set slack [worst_slack $outputs]
  set slack_text [expr {$slack == 1e30 ? "unconstrained" : [format %.1f $slack]}]

  foreach target $targets {
    replace_cell $cell $target
    set transition [tcl::mathfunc::max 0.0 {*}[lmap pin $outputs { get_property $pin slew_max }]]
    set fed [tcl::mathfunc::max 0.0 {*}[lmap pin $feeding { get_property $pin slew_max }]]
    set worst [expr {$transition > $transition_limit || $fed > $data_transition_limit ? "" : [worst_slack $guarded]}]
    set line "[get_full_name $cell] $master $target slack $slack_text"
    if {$worst eq ""} {
      replace_cell $cell $master
      puts $swaps [format "%s undone transition %.1f ps, %.1f ps at its inputs" $line $transition $fed]
      dict incr counts transition
    } elseif {$worst < $floor} {
      replace_cell $cell $master
      puts $swaps [format "%s undone floor %.1f ps" $line $worst]
      dict incr counts floor
    } else {
      puts $swaps $line
      dict incr counts [regsub {.*_ASAP7_75t_} $master ""]->[regsub {.*_ASAP7_75t_} $target ""]
      lappend kept [list $cell $master]
      break
    }
  }
}

# A swap also moves the transitions that reach the cells beyond those that the guard reads, which can take a
# path a few femtoseconds below the floor. While one is, the latest swap within two nets of its cells is undone.
while {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] < $least} {
  set near {}
  foreach pin [[[lindex [find_timing_paths -path_delay max -sort_by_slack] 0] path] pins] {
    if {![llength [get_property $pin clocks]]} {
      set near [concat $near [get_cells -quiet -of_objects $pin]]
    }
  }
  foreach step {1 2} {
    foreach cell $near {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        foreach driver [net_pins $pin output] {
          lappend near [get_cells -of_objects $driver]
        }
      }
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        foreach load [net_pins $pin input] {
          lappend near [get_cells -of_objects $load]
        }
      }
    }
    set near [lsort -unique $near]
  }
  set index [llength $kept]
  while {[incr index -1] >= 0 && [lindex $kept $index 0] ni $near} {}
  if {$index < 0} {
    break
  }
  lassign [lindex $kept $index] cell master
  replace_cell $cell $master
  set kept [lreplace $kept $index $index]
  puts $swaps [format "%s %s restored near a path at %.2f ps" [get_full_name $cell] $master \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]]
  dict incr counts restore
}
set loop_time [expr {([clock milliseconds] - $loop_start) / 1000.0}]

# reports
set end_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set hold_ff [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
set hold_ss [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] min]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded > $out/hold_ff.rpt
report_checks -path_delay min -corner ss -group_path_count 5 -format full_clock_expanded > $out/hold_ss.rpt
report_design_area

set summary [list \
  [format "swaps: SL->R %d, SL->L %d, L->R %d, undone by floor %d, undone by transition %d, restored %d" \
    {*}[dict values $counts]] \
  [format "worst setup at ss: %.2f ps before, %.2f ps after, floor %.2f ps" $start_slack $end_slack $floor] \
  [format "worst hold: %.1f ps at ff, %.1f ps at ss" $hold_ff $hold_ss] \
  "cells by threshold before: $mix_before" \
  "cells by threshold after: [threshold_mix]" \
  [format "run time: %.0f s, of which %.0f s in the swaps" [expr {([clock milliseconds] - $start_time) / 1000.0}] \
    $loop_time]]
puts $swaps [join $summary \n]
close $swaps
puts [join $summary \n]

# the stage fails on a limit, on setup below the floor or on negative hold
set limits [open $out/limits.rpt]
set faults {}
if {[string trim [read $limits]] ne ""} {
  lappend faults "limits violated, see $out/limits.rpt"
}
close $limits
if {$end_slack < $least} {
  lappend faults [format "worst setup slack %.2f ps is below the floor of %.2f ps" $end_slack $floor]
}
if {min($hold_ff, $hold_ss) < 0} {
  lappend faults [format "hold fails: %.1f ps at ff, %.1f ps at ss" $hold_ff $hold_ss]
}
if {[llength $faults]} {
  error [join $faults "; "]
}

write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $out/$design.v
