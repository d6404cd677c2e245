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

# outer edges of the L, which carry the scan ports
set die [$block getDieArea]
set width [expr {[$die xMax] / 1000.0}]
set height [expr {[$die yMax] / 1000.0}]
set edges [list \
  [list west 0 0 0 $height] \
  [list north 0 $height [expr {$width / 2}] $height] \
  [list east $width 0 $width [expr {$height / 2}]] \
  [list south 0 0 $width 0]]

proc nearest_edge {x y} {
  set best ""
  foreach edge $::edges {
    lassign $edge side x1 y1 x2 y2
    set px [expr {min(max($x, $x1 + 2.0), $x2 - 2.0)}]
    set py [expr {min(max($y, $y1 + 2.0), $y2 - 2.0)}]
    if {$x1 == $x2} {
      set px $x1
    } else {
      set py $y1
    }
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $side $px $py]
    }
  }
  return $best
}

# put a port on the free track of its edge nearest to a point
proc place_scan_port {port x y} {
  lassign [nearest_edge $x $y] distance side px py
  set vertical [expr {$side in {west east}}]
  set along [expr {$vertical ? $py : $px}]
  set edge [expr {round(($vertical ? $px : $py) * 1000)}]
  set taken {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getName] eq $port} {
      continue
    }
    set box [$bterm getBBox]
    if {$vertical && ([$box xMin] == $edge || [$box xMax] == $edge)} {
      lappend taken [expr {[$box yCenter] / 1000.0}]
    } elseif {!$vertical && ([$box yMin] == $edge || [$box yMax] == $edge)} {
      lappend taken [expr {[$box xCenter] / 1000.0}]
    }
  }
  set track [expr {round(($along - 0.012) / 0.048)}]
  for {set step 0} {$step < 2000} {incr step} {
    set candidate [expr {0.012 + ($track + ($step % 2 ? ($step + 1) / 2 : -$step / 2)) * 0.048}]
    set free 1
    foreach other $taken {
      if {abs($other - $candidate) < 0.19} {
        set free 0
        break
      }
    }
    if {$free} {
      break
    }
  }
  if {$vertical} {
    set centre [expr {$side eq "west" ? 0.042 : $px - 0.042}]
    place_pin -pin_name $port -layer M4 -pin_size {0.084 0.024} -location [list $centre $candidate]
  } else {
    set centre [expr {$side eq "south" ? 0.042 : $py - 0.042}]
    place_pin -pin_name $port -layer M5 -pin_size {0.024 0.084} -location [list $candidate $centre]
  }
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

# stitch each group from its end nearer the outer edge
set report [open build/place/scan_chains.txt w]
puts $report "chain  clock        flops  first  last"
set index 0
dict for {port count} $chains {
  foreach group [split_group [dict get $domains $port] $count] {
    set group [serpentine $group]
    lassign [lindex $group 0] - x y
    lassign [lindex $group end] - end_x end_y
    if {[lindex [nearest_edge $end_x $end_y] 0] < [lindex [nearest_edge $x $y] 0]} {
      set group [lreverse $group]
    }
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
    lassign [lindex $group 0] first x y
    place_scan_port [$scan_in getName] $x $y
    lassign [lindex $group end] last x y
    place_scan_port [$scan_out getName] $x $y
    puts $report [format "%5d  %-11s  %5d  %s  %s" $index $port [llength $group] [$first getName] [$last getName]]
    incr index
  }
}
close $report
puts "scan chains: $chains"
