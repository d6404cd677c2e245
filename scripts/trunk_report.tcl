# The trunk check reads the layout, finds the trunk nets and prints its verdict on their share of M6 and M7.
# It stops here with exit 1 when the share misses.
source scripts/check_clock_trunk.tcl

# routed length of one net by layer, in dbu, read from its wire as the check reads it
proc layer_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  $::decoder begin $wire
  set layer ""
  set last ""
  while {[set opcode [$::decoder next]] != 12} {
    if {$opcode in {0 1 2}} {
      set layer [[$::decoder getLayer] getName]
      set last ""
    } elseif {$opcode in {6 7}} {
      set layer [[$::decoder getLayer] getName]
    } elseif {$opcode in {4 5}} {
      set point [$::decoder getPoint]
      if {$last ne ""} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last [lrange $point 0 1]
    }
  }
  return $lengths
}

set layers [lsort [dict keys $lengths]]
set report [open $::env(OUT) w]
puts $report "clock trunk nets of [$block getName] on $::env(DEF), from the clock ports $clock_ports"
puts $report "A trunk net drives a buffer, inverter or clock gate of the tree, and a leaf net only register and macro clock pins."
puts $report [format "%d trunk nets, %d leaf nets" [llength $trunks] $leaves]
puts $report "\nrouted length in um by layer"
puts $report [format "%-57s %s %9s %9s" net [join [lmap layer $layers { format %8s $layer }] " "] total on_M6_M7]
set summed {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunks] {
  set net_lengths [layer_lengths $net]
  set net_total [tcl::mathop::+ 0 {*}[dict values $net_lengths]]
  set on_trunk_layers 0
  foreach layer $layers {
    set length [expr {[dict exists $net_lengths $layer] ? [dict get $net_lengths $layer] : 0}]
    dict incr summed $layer $length
    if {$layer in $trunk_layers} {
      incr on_trunk_layers $length
    }
  }
  puts $report [format "%-57s %s %9.1f %8.1f%%" [string map {\\ {}} [$net getName]] [join [lmap layer $layers {
    format %8.1f [expr {([dict exists $net_lengths $layer] ? [dict get $net_lengths $layer] : 0) / 1000.0}] }] " "] \
    [expr {$net_total / 1000.0}] [expr {$net_total ? 100.0 * $on_trunk_layers / $net_total : 0.0}]]
}
puts $report [format "%-57s %s %9.1f %8.1f%%" "all trunk nets" [join [lmap layer $layers {
  format %8.1f [expr {[dict get $summed $layer] / 1000.0}] }] " "] [expr {$total / 1000.0}] $share]
puts $report [format "\nshare on %s: %.1f %% of %.1f um, limit %.0f %%" [join $trunk_layers " and "] $share [expr {$total / 1000.0}] \
  $limit_percent]
close $report
