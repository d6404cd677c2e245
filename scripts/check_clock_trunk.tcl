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
set clock_ports $::env(CLOCKS)
set trunk_layers {M6 M7}
set limit_percent 90.0

proc repeater {master} {
  return [regexp {^(BUF|HB|INV|ICG|CKINV)} [$master getName]]
}

# clock nets from the clock ports; a net that drives a buffer, inverter or clock gate is a trunk net,
# and one that reaches only register and macro clock pins is a leaf net.
set trunks {}
set leaves 0
set pending {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL clock_trunk: no clock port $port"
    exit 1
  }
  lappend pending [$bterm getNet]
}
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set trunk 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![repeater [$inst getMaster]]} {
      continue
    }
    if {[regexp {^ICG} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set trunk 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  if {$trunk} {
    lappend trunks $net
  } else {
    incr leaves
  }
}

# routed length of each trunk net by layer, from the decoded wire
set decoder [odb::dbWireDecoder]
set lengths {}
set unrouted {}
foreach net $trunks {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  $decoder begin $wire
  set layer ""
  set last ""
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode in {0 1 2}} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$opcode in {6 7}} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode in {4 5}} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths $layer $length
      }
      set last [lrange $point 0 1]
    }
  }
}

set total 0
set on_trunk_layers 0
set detail {}
foreach layer [lsort [dict keys $lengths]] {
  set length [dict get $lengths $layer]
  incr total $length
  if {$layer in $trunk_layers} {
    incr on_trunk_layers $length
  }
  lappend detail [format "%s %.1f um" $layer [expr {$length / 1000.0}]]
}
puts "check_clock_trunk: [llength $trunks] trunk nets, $leaves leaf nets; [join $detail {, }]"
if {[llength $unrouted]} {
  puts "FAIL clock_trunk: [llength $unrouted] trunk nets are not routed, such as [lindex $unrouted 0]"
  exit 1
}
if {$total == 0} {
  puts "FAIL clock_trunk: no routed trunk length"
  exit 1
}
set share [expr {100.0 * $on_trunk_layers / $total}]
if {$share < $limit_percent} {
  puts [format "FAIL clock_trunk: %.1f %% of %.1f um of trunk on %s, below %.0f %%" $share [expr {$total / 1000.0}] [join $trunk_layers " and "] $limit_percent]
  exit 1
}
puts [format "PASS clock_trunk: %.1f %% of %.1f um of trunk on %s" $share [expr {$total / 1000.0}] [join $trunk_layers " and "]]
