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
set stitched $::env(STITCHED)
set faults {}

# buffers and inverters, which repair may put on a chain
set buffers {}
set inverters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      lappend buffers [$master getName]
    } elseif {[regexp {^INV} [$master getName]]} {
      lappend inverters [$master getName]
    }
  }
}

# the scan input or scan output that a net reaches next, and the inverters on the way
proc follow {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list [$iterm getInst] 0]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list $bterm 0]
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master getName] ni [concat $::buffers $::inverters]} {
      continue
    }
    lassign [follow [[[$iterm getInst] findITerm Y] getNet]] next inversions
    if {$next ne ""} {
      return [list $next [expr {$inversions + ([$master getName] in $::inverters)}]]
    }
  }
  return {}
}

# clock port of a net, through buffers and clock gates
proc clock_port {net} {
  global clock_ports
  set name [$net getName]
  if {![info exists clock_ports($name)]} {
    set clock_ports($name) ""
    foreach bterm [$net getBTerms] {
      set clock_ports($name) [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {$clock_ports($name) ne "" || ![$iterm isOutputSignal]} {
        continue
      }
      foreach pin {CLK A} {
        set input [[$iterm getInst] findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set clock_ports($name) [clock_port [$input getNet]]
          break
        }
      }
    }
  }
  return $clock_ports($name)
}

# names as the netlist writes them, without the DEF's escapes
proc plain {name} {
  return [string map {\\ {}} $name]
}

# trace every chain from its scan input
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    dict set chains $index {}
  }
}
set chains [dict create {*}[lsort -integer -stride 2 -index 0 $chains]]
dict for {index -} $chains {
  set scan_in "scan_in\[$index\]"
  set inversions 0
  set order {}
  set clocks {}
  set box [[$block findBTerm $scan_in] getBBox]
  set places [list [list [$box xCenter] [$box yCenter]]]
  lassign [follow [[$block findBTerm $scan_in] getNet]] next step
  while {$next ne "" && [string match *dbInst* $next] && [llength $order] <= $scan_flops} {
    incr inversions $step
    set box [$next getBBox]
    lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend order [list [plain [$next getName]] [expr {$inversions % 2 ? "inverted" : "true"}]]
    set clock [[$next findITerm CLK] getNet]
    lappend clocks [expr {$clock eq "NULL" ? "none" : [clock_port $clock]}]
    incr inversions
    lassign [follow [[$next findITerm QN] getNet]] next step
  }
  set clocks [lsort -unique $clocks]
  set end [expr {$next ne "" && [string match *dbBTerm* $next] ? [$next getName] : "none"}]
  if {$end ne "none"} {
    set box [$next getBBox]
    lappend places [list [$box xCenter] [$box yCenter]]
  }
  set wire 0
  foreach from [lrange $places 0 end-1] to [lrange $places 1 end] {
    incr wire [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  if {$end ne "scan_out\[$index\]"} {
    lappend faults "$scan_in does not end on scan_out\[$index\] (the trace ends at $end after [llength $order] flops)"
  } else {
    incr inversions $step
  }
  if {[llength $clocks] != 1} {
    lappend faults "$scan_in mixes clocks: $clocks"
  }
  dict set chains $index [dict create scan_out $end clock [join $clocks ,] order $order wire $wire \
    polarity [expr {$inversions % 2 ? "inverted" : "true"}]]
}
set traced [tcl::mathop::+ 0 {*}[lmap {index chain} $chains { llength [dict get $chain order] }]]
if {$traced != $scan_flops} {
  lappend faults "$traced of $scan_flops scan flops lie on a chain"
}

# chain list for test integration
set report [open $::env(OUT) w]
puts $report "# scan chains of [$block getName], traced through the netlist of $::env(DEF)"
puts $report "# Each SDFH flop takes SI into Q and passes QN on, so every stage inverts. The Q column gives each flop's"
puts $report "# polarity against the bit entered at scan_in, and the polarity column that of scan_out."
puts $report "# The wire column is the distance from port to flop to port, in x plus y."
puts $report [format "%-6s %-13s %-14s %-12s %-7s %-9s %s" chain scan_in scan_out clock length wire_um polarity]
dict for {index chain} $chains {
  puts $report [format "%-6d %-13s %-14s %-12s %-7d %-9.1f %s" $index "scan_in\[$index\]" [dict get $chain scan_out] \
    [dict get $chain clock] [llength [dict get $chain order]] [expr {[dict get $chain wire] / 1000.0}] \
    [dict get $chain polarity]]
}
dict for {index chain} $chains {
  puts $report "\nchain $index: scan_in\[$index\] to [dict get $chain scan_out], clock [dict get $chain clock],\
    [llength [dict get $chain order]] flops"
  puts $report [format "%-9s %-9s %s" position Q flop]
  set position 0
  foreach flop [dict get $chain order] {
    puts $report [format "%-9d %-9s %s" [incr position] [lindex $flop 1] [lindex $flop 0]]
  }
}
close $report

# the stitch list of placement against the trace
set listed {}
set channel [open $stitched]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*([0-9]+)\s+(\S+)\s+([0-9]+)\s+(?:[0-9.]+\s+)?(\S+)\s+(\S+)\s*$} $line -> index clock length first last]} {
    dict set listed $index [list $clock $length [plain $first] [plain $last]]
  }
}
close $channel
if {![dict size $listed]} {
  lappend faults "$stitched lists no chain"
}
foreach index [lsort -integer -unique [concat [dict keys $chains] [dict keys $listed]]] {
  if {![dict exists $listed $index]} {
    lappend faults "chain $index is traced but not in $stitched"
    continue
  }
  if {![dict exists $chains $index]} {
    lappend faults "chain $index of $stitched has no scan input"
    continue
  }
  set chain [dict get $chains $index]
  set order [dict get $chain order]
  set trace [list [dict get $chain clock] [llength $order] [lindex $order 0 0] [lindex $order end 0]]
  foreach field {clock flops first last} mine $trace theirs [dict get $listed $index] {
    if {$mine ne $theirs} {
      lappend faults "chain $index: $field is $mine in the trace and $theirs in $stitched"
    }
  }
}

set lengths [lmap {index chain} $chains { llength [dict get $chain order] }]
if {[llength $faults]} {
  foreach fault $faults {
    puts "FAIL scan_chains: $fault"
  }
  exit 1
}
set wire [tcl::mathop::+ 0 {*}[lmap {index chain} $chains { dict get $chain wire }]]
puts [format "PASS scan_chains: %d chains over %d flops (%d to %d long, %.1f um from port to port) agree with %s" \
  [dict size $chains] $traced [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [expr {$wire / 1000.0}] \
  $stitched]
