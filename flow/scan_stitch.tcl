set block [ord::get_db_block]
set chain_limit 300

# clock port of a net, through buffers and clock gates
proc clock_port {net} {
  global clock_ports
  set name [$net getName]
  if {[info exists clock_ports($name)]} {
    return $clock_ports($name)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {$port ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set port [clock_port [$input getNet]]
    }
  }
  set clock_ports($name) $port
  return $port
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_R"} {
    continue
  }
  set clock [$inst findITerm CLK]
  set port [expr {[$clock getNet] eq "NULL" ? "" : [clock_port [$clock getNet]]}]
  if {$port eq ""} {
    error "[$inst getName] has no clock port"
  }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
    [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# chains per domain: enough for the limit, the rest shared to even out the lengths
set chain_count [llength [get_ports scan_in*]]
set chains {}
dict for {port flops} $domains {
  dict set chains $port [expr {([llength $flops] + $chain_limit - 1) / $chain_limit}]
}
while {[tcl::mathop::+ {*}[dict values $chains]] < $chain_count} {
  set longest ""
  dict for {port count} $chains {
    set length [expr {double([llength [dict get $domains $port]]) / $count}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $port
      set longest_length $length
    }
  }
  dict incr chains $longest
}
if {[tcl::mathop::+ {*}[dict values $chains]] > $chain_count} {
  error "the scan ports allow $chain_count chains, the flops need [tcl::mathop::+ {*}[dict values $chains]]"
}

# split a domain into compact groups of equal size by cutting across the longer side
proc split_group {flops count} {
  if {$count == 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set flops [lsort -real -index [expr {$width >= $height ? 1 : 2}] $flops]
  set first [expr {$count / 2}]
  set cut [expr {round(double([llength $flops]) * $first / $count)}]
  return [concat [split_group [lrange $flops 0 [expr {$cut - 1}]] $first] \
    [split_group [lrange $flops $cut end] [expr {$count - $first}]]]
}

# order a group along horizontal bands, alternating direction
proc serpentine {flops} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - $bottom)}]
  set bands [expr {max(1, round(sqrt([llength $flops] * $height / (3.0 * $width))))}]
  set keyed {}
  foreach flop $flops {
    set band [expr {min($bands - 1, int(([lindex $flop 2] - $bottom) / $height * $bands))}]
    set along [expr {$band % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
    lappend keyed [list $band $along $flop]
  }
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap item $keyed {lindex $item 2}]
}

# remove a constant driver that only fed a scan output
proc remove_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead $input
  }
}

# the fixed place of a port
proc port_place {name} {
  set box [[$::block findBTerm $name] getBBox]
  list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]
}

proc nearest_flop {flops x y} {
  tcl::mathfunc::min {*}[lmap flop $flops { expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)} }]
}

# wire length of a chain from its input port through the flops to its output port
proc chain_length {flops in out} {
  set length 0.0
  lassign $in x y
  foreach flop [concat $flops [list [list - {*}$out]]] {
    set length [expr {$length + abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
    lassign $flop - x y
  }
  return $length
}

# a group ordered along bands that cross its width or its height, from either end
proc chain_orders {flops} {
  set turned [lmap flop $flops { list [lindex $flop 0] [lindex $flop 2] [lindex $flop 1] }]
  set across [lmap flop [serpentine $turned] { list [lindex $flop 0] [lindex $flop 2] [lindex $flop 1] }]
  set along [serpentine $flops]
  list $along [lreverse $along] $across [lreverse $across]
}

# The scan ports are fixed. Each group takes the pair of ports nearest to its flops, cheapest pair first, and
# is ordered from its input port to its output port.
set pairs {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend pairs $index [list [port_place "scan_in\[$index\]"] [port_place "scan_out\[$index\]"]]
}
set groups {}
dict for {port count} $chains {
  foreach group [split_group [dict get $domains $port] $count] {
    lappend groups [list $port $group]
  }
}
set costs {}
for {set g 0} {$g < [llength $groups]} {incr g} {
  set flops [lindex $groups $g 1]
  dict for {index ends} $pairs {
    lassign $ends in out
    lappend costs [list [expr {[nearest_flop $flops {*}$in] + [nearest_flop $flops {*}$out]}] $g $index]
  }
}
set assigned {}
set taken {}
foreach cost [lsort -real -index 0 $costs] {
  lassign $cost - g index
  if {![dict exists $assigned $g] && $index ni $taken} {
    dict set assigned $g $index
    lappend taken $index
  }
}

set rows {}
set report [open $build/place/scan_chains.txt w]
puts $report "chain  clock        flops  length_um  first  last"
set total_length 0.0
foreach g [lsort -integer [dict keys $assigned]] {
  lassign [lindex $groups $g] port group
  set index [dict get $assigned $g]
  lassign [dict get $pairs $index] in out
  set best ""
  foreach order [chain_orders $group] {
    set length [chain_length $order $in $out]
    if {$best eq "" || $length < $best_length} {
      set best $order
      set best_length $length
    }
  }
  set group $best
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $previous
  }
  foreach flop $group {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }
  set constant [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$constant ne "NULL"} {
    remove_dead $constant
  }
  lappend rows [list $index [format "%5d  %-11s  %5d  %9.1f  %s  %s" $index $port [llength $group] $best_length \
    [[lindex $group 0 0] getName] [[lindex $group end 0] getName]]]
  set total_length [expr {$total_length + $best_length}]
}
foreach row [lsort -integer -index 0 $rows] {
  puts $report [lindex $row 1]
}
puts $report [format "total length %.1f um" $total_length]
close $report
puts "scan chains: $chains, [format "%.1f" $total_length] um from port to port"
