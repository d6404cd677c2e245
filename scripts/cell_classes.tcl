set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46}
set layout $::env(DEF)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# slow corner libraries
source flow/liberty.tcl
foreach library [liberty_files SS] {
  read_liberty $library
}
check_liberty SS
if {![file exists $layout]} {
  puts "FAIL cell_classes: $layout is missing"
  exit 1
}
read_def $layout

# The first rule that matches names the class. Repair at placement splits the synthesized tie cells, one per
# tied pin, and names each copy after its load, so tie cells are taken by master before the RTL names.
proc cell_class {name master} {
  set cell [$master getName]
  if {[regexp {^(FILLER|DECAP)} $cell]} {
    return fill
  } elseif {[regexp {^(TAP|PHY_EDGE_ROW)_} $name]} {
    return tap
  } elseif {[string match spare_* $name]} {
    return spare
  } elseif {[$master isBlock]} {
    return macro
  } elseif {[regexp {^(clkbuf_|register_clock_delay)} $name] || [string match ICG* $cell]
      || [regexp {_(clock_head|clock_repeater|[rw]?clk_buffer)$} $name]} {
    return clock
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    return port
  } elseif {[regexp {^load_slew[0-9]+$} $name]} {
    return slew
  } elseif {[regexp {^(rebuffer|remap|split|clone)[0-9]+$} $name]} {
    return setup
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    return hold
  } elseif {[regexp {^TIE(HI|LO)} $cell]} {
    return tie
  } elseif {[string match SDFH* $cell]} {
    return scan
  } elseif {![$master isSequential] && [regexp {^_[0-9]+_$|[.$]} $name]} {
    return logic
  }
  return ""
}
set labels {
  logic "synthesized logic"
  scan "scan flops"
  port "port buffers"
  slew "slew repair buffers"
  setup "setup repair cells"
  hold "hold buffers"
  clock "clock tree buffers and gates"
  tie "tie cells"
  spare "spares"
  tap "taps and end caps"
  fill "fill and decap"
  macro "macros"
}

# every instance by class and threshold flavour
set db [ord::get_db]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set classes {}
set unmatched {}
foreach key [dict keys $labels] {
  dict set cells $key 0
  dict set area $key 0.0
  foreach flavour {R L SL} {
    dict set mix $key $flavour 0
  }
}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [$db findMaster [get_property $inst ref_name]]
  set key [cell_class $name $master]
  if {$key eq ""} {
    lappend unmatched "$name ([$master getName])"
    continue
  }
  set flavour ""
  regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour
  dict set classes $name [list $key $flavour]
  dict incr cells $key
  dict set area $key [expr {[dict get $area $key] + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {$flavour ne ""} {
    dict set mix $key $flavour [expr {[dict get $mix $key $flavour] + 1}]
  }
}
if {[llength $unmatched]} {
  foreach cell [lrange $unmatched 0 19] {
    puts "FAIL cell_classes: $cell matches no class"
  }
  puts "FAIL cell_classes: [llength $unmatched] instances of $layout match no class"
  exit 1
}

# timing at the slow corner on the layout's own extraction
set spef $::env(SPEF)
if {![file exists $spef]} {
  puts "FAIL cell_classes: $spef is missing"
  exit 1
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
set_propagated_clock [all_clocks]

# worst setup slack over the outputs of each SLVT and LVT cell outside the clock tree and the spares
set worst {}
dict for {name found} $classes {
  lassign $found key flavour
  if {$flavour in {L SL} && $key ni {clock spare tap fill macro}} {
    dict set worst $name inf
  }
}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set pin_name [get_full_name $pin]
  set name [string range $pin_name 0 [string last / $pin_name]-1]
  if {![dict exists $worst $name]} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "INF"} {
    set slack inf
  } elseif {![string is double -strict $slack]} {
    puts "FAIL cell_classes: slack '$slack' of $pin_name is not understood"
    exit 1
  }
  if {$slack < [dict get $worst $name]} {
    dict set worst $name $slack
  }
}
set edges {0 10 20 40 80 160 320}
set bins [list "below 0"]
foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
  lappend bins "$low-$high"
}
lappend bins "above 320" unconstrained
foreach flavour {L SL} {
  foreach bin $bins {
    dict set histogram $flavour $bin 0
  }
}
dict for {name slack} $worst {
  set flavour [lindex [dict get $classes $name] 1]
  if {$slack eq "inf"} {
    set bin unconstrained
  } elseif {$slack < 0} {
    set bin "below 0"
  } elseif {$slack >= 320} {
    set bin "above 320"
  } else {
    set index [lsearch -bisect -real $edges $slack]
    set bin [lindex $bins [expr {$index + 1}]]
  }
  dict set histogram $flavour $bin [expr {[dict get $histogram $flavour $bin] + 1}]
}

# class table
set report {}
lappend report "cell classes of $layout"
lappend report [format "%-30s %7s %10s %7s %7s %7s %7s %6s %6s %6s" class cells area_um2 area_% R L SL R_% L_% SL_%]
set standard_area 0.0
foreach key {logic scan port slew setup hold clock tie spare tap} {
  set standard_area [expr {$standard_area + [dict get $area $key]}]
}
set totals {cells 0 R 0 L 0 SL 0}
proc mix_line {label count area share mix} {
  set shares {}
  foreach flavour {R L SL} {
    lappend shares [expr {$count ? 100.0 * [dict get $mix $flavour] / $count : 0.0}]
  }
  format "%-30s %7d %10.1f %7s %7d %7d %7d %6.1f %6.1f %6.1f" $label $count $area $share \
    [dict get $mix R] [dict get $mix L] [dict get $mix SL] {*}$shares
}
foreach key {logic scan port slew setup hold clock tie spare tap} {
  set share [format %.1f [expr {100.0 * [dict get $area $key] / $standard_area}]]
  lappend report [mix_line [dict get $labels $key] [dict get $cells $key] [dict get $area $key] $share [dict get $mix $key]]
  dict incr totals cells [dict get $cells $key]
  foreach flavour {R L SL} {
    dict incr totals $flavour [dict get $mix $key $flavour]
  }
}
lappend report [mix_line "standard cells" [dict get $totals cells] $standard_area 100.0 $totals]
lappend report ""
lappend report [mix_line "fill and decap, not counted" [dict get $cells fill] [dict get $area fill] - [dict get $mix fill]]
lappend report [format "%-30s %7d %10.1f" "macros, not counted" [dict get $cells macro] [dict get $area macro]]

# the classes against the design area, which holds every instance but fill
set design_area [expr {[rsz::design_area] * 1e12}]
set layout_area [expr {$design_area - [dict get $area macro]}]
set verdict [expr {abs($layout_area - $standard_area) < 0.01 ? "PASS" : "FAIL"}]
lappend report ""
lappend report [format "%s cell_classes: classes %.2f um2, layout %.2f um2 (design area %.2f less macros %.2f)" \
  $verdict $standard_area $layout_area $design_area [dict get $area macro]]

# slack histogram
lappend report ""
lappend report "worst setup slack at SS of the SLVT and LVT cells outside the clock tree and the spares (ps)"
lappend report [format "%-14s %7s %7s" slack SL L]
foreach bin $bins {
  lappend report [format "%-14s %7d %7d" $bin [dict get $histogram SL $bin] [dict get $histogram L $bin]]
}
lappend report [format "%-14s %7d %7d" cells [tcl::mathop::+ {*}[dict values [dict get $histogram SL]]] \
  [tcl::mathop::+ {*}[dict values [dict get $histogram L]]]]

set channel [open $::env(OUT) w]
foreach line $report {
  puts $line
  puts $channel $line
}
close $channel
if {$verdict ne "PASS"} {
  exit 1
}
