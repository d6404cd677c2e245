set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set expected_cells 17

proc um {dbu} {
  format %.3f [expr {$dbu / 1000.0}]
}

# cell kinds and their counts as a list for the reader
proc mix {kinds} {
  join [lmap {kind count} $kinds { expr {$count > 1 ? "$count $kind" : $kind} }] ", "
}

# clock port of a net, through buffers and clock gates
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  foreach pin {CLK A} {
    set input [[$driver getInst] findITerm $pin]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      return [clock_port [$input getNet]]
    }
  }
  return ""
}

# lane of a net's datapath clock gate, through buffers, or "-" when no lane gate drives it
proc clock_lane {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return "-"
  }
  set inst [$driver getInst]
  if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.u_lane\.u_gate\.} [$inst getName] -> lane]} {
    return $lane
  }
  set input [$inst findITerm A]
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    return [clock_lane [$input getNet]]
  }
  return "-"
}

# the spare cells by module
set modules {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_.+)_([a-z]+[0-9]|tie_high|tie_low)$} [$inst getName] -> module]} {
    dict lappend modules $module $inst
  }
}
set faults {}
if {![dict size $modules]} {
  lappend faults "$::env(DEF) holds no spare cell"
}

set rows {}
set use {}
dict for {module cells} $modules {
  set x1 {}
  set kinds {}
  set leaves {}
  set domains {}
  set lanes {}
  foreach inst $cells {
    set box [$inst getBBox]
    if {$x1 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    }
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
    dict incr kinds [regsub {_ASAP7_75t_[RLS]+$} [[$inst getMaster] getName] {}]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      if {[$clock getNet] eq "NULL"} {
        lappend faults "[$inst getName] has no clock"
        continue
      }
      lappend leaves [[$clock getNet] getName]
      lappend domains [clock_port [$clock getNet]]
      lappend lanes [clock_lane [$clock getNet]]
    }
  }
  if {[llength $cells] != $expected_cells} {
    lappend faults "$module has [llength $cells] cells, not $expected_cells"
  }

  # Ties aside, a change has taken a cell when an input is on a net other than the module's ties, or a gate's
  # output is connected. A flop's scan and clock pins and its output stay on the chain.
  set ties {}
  foreach inst $cells {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          dict set ties [[$iterm getNet] getName] 1
        }
      }
    }
  }
  set taken {}
  set left {}
  foreach inst $cells {
    set kind [regsub {_ASAP7_75t_[RLS]+$} [[$inst getMaster] getName] {}]
    if {[string match TIE* $kind]} {
      continue
    }
    set flop [string match SDF* $kind]
    set used 0
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        set used [expr {$used || (!$flop && $net ne "NULL")}]
      } elseif {![$iterm isInputSignal] || ($flop && $pin in {SI SE CLK})} {
        continue
      } elseif {$net eq "NULL"} {
        lappend faults "[$inst getName]/$pin is open"
      } elseif {![dict exists $ties [$net getName]]} {
        set used 1
      }
    }
    if {$used} {
      lappend taken "[string range [$inst getName] [string length $module]+1 end] $kind"
    } else {
      dict incr left $kind
    }
  }
  dict set use $module [list $taken $left]
  # Repair may size a spare flop up, since flops are not dont_touch, so flops are compared by function alone.
  set functions {}
  dict for {kind count} $kinds {
    dict incr functions [regsub {^SDFHx[0-9]+$} $kind SDFH] $count
  }
  if {![info exists mix]} {
    set mix $functions
  } elseif {[lsort -stride 2 $functions] ne [lsort -stride 2 $mix]} {
    lappend faults "$module holds another mix of cells than the first module"
  }
  set domains [lsort -unique $domains]
  if {[llength $domains] != 1 || $domains eq ""} {
    lappend faults "$module: its flops are clocked from '$domains'"
  }
  lappend rows [list $module [um [expr {($x1 + $x2) / 2}]] [um [expr {($y1 + $y2) / 2}]] \
    [um [expr {$x2 - $x1}]] [um [expr {$y2 - $y1}]] [llength $taken] [tcl::mathop::+ 0 {*}[dict values $left]] \
    [join $domains ,] [join [lsort -unique $lanes] ,] [string map {\\ {}} [join [lsort -unique $leaves] ,]] [mix $kinds]]
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "FAIL spare_map: $fault"
  }
  exit 1
}

# cells and utilization of the L with and without the spares, taps, end caps, fill and decaps left out
set die [$block getDieArea]
set margin [expr {[[$block getCoreArea] xMin]}]
set width [$die xMax]
set height [$die yMax]
set core [list $margin $margin [expr {$width - $margin}] $margin [expr {$width - $margin}] [expr {$height / 2 - $margin}] \
  [expr {$width / 2 - $margin}] [expr {$height / 2 - $margin}] [expr {$width / 2 - $margin}] [expr {$height - $margin}] \
  $margin [expr {$height - $margin}]]
set core_area 0.0
foreach {x1 y1} $core {x2 y2} [concat [lrange $core 2 end] [lrange $core 0 1]] {
  set core_area [expr {$core_area + (double($x1) * $y2 - double($x2) * $y1) / 2}]
}
set counts {cells 0 area 0.0 spare_cells 0 spare_area 0.0 macro_area 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {[string match spare_* [$inst getName]]} {
      dict incr counts spare_cells
      dict set counts spare_area [expr {[dict get $counts spare_area] + $area}]
    }
  }
}
dict with counts {
  set summary [format "%d standard cells of %.1f um2, %d of %.1f um2 without the spares;\
    utilization of the L %.1f %%, %.1f %% without the spares" $cells [expr {$area / 1e6}] [expr {$cells - $spare_cells}] \
    [expr {($area - $spare_area) / 1e6}] [expr {100.0 * ($area + $macro_area) / $core_area}] \
    [expr {100.0 * ($area - $spare_area + $macro_area) / $core_area}]]
}

set out [open $::env(OUT) w]
puts $out "# spare modules of [$block getName] in $::env(DEF)"
puts $out "# Each module lies within the box given by its centre and size. A cell is taken when a change has"
puts $out "# connected it, and a cell left keeps every input tied and a flop's functional D low. Ties are not counted."
puts $out [format "%-20s %9s %9s %7s %7s %5s %5s  %-12s %-4s %s" module x_um y_um w_um h_um taken left domain lane \
  clock_leaf]
set rows [lsort -dictionary -index 0 $rows]
foreach row $rows {
  lassign $row module x y w h taken left domain lane leaves
  puts $out [format "%-20s %9s %9s %7s %7s %5d %5d  %-12s %-4s %s" $module $x $y $w $h $taken $left $domain $lane $leaves]
}
puts $out "\n# cells of every module"
puts $out [lindex [lindex $rows 0] end]

puts $out "\n# cells taken by changes, and those left, in each module that a change uses"
set taken_cells 0
set left_cells 0
set used_modules 0
foreach row $rows {
  set module [lindex $row 0]
  lassign [dict get $use $module] taken left
  incr taken_cells [llength $taken]
  incr left_cells [tcl::mathop::+ 0 {*}[dict values $left]]
  if {[llength $taken]} {
    incr used_modules
    puts $out [format "%-20s taken: %s" $module [join $taken ", "]]
    puts $out [format "%-20s left: %s" "" [mix $left]]
  }
}
if {!$used_modules} {
  puts $out "none"
}
set spare_use [format "%d of %d spare cells taken in %d module%s, %d left" $taken_cells \
  [expr {$taken_cells + $left_cells}] $used_modules [expr {$used_modules == 1 ? "" : "s"}] $left_cells]
puts $out "\n# spare cells, ties aside"
puts $out $spare_use
puts $out "\n# the layout"
puts $out $summary
close $out
puts "spare_map: $summary"
puts "spare_map: $spare_use"
puts "PASS spare_map: [llength $rows] modules of $expected_cells cells written to $::env(OUT)"
