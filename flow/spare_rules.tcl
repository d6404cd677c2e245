set lane_reach 21.6
set lane_modules 2
set port_reach 8.0

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# each lane's datapath gate output and the flops behind it, spare flops aside
proc lane_flops {block} {
  set lanes {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]
        || ![regexp {^g_lane\\?\[([0-9]+)\\?\]\.u_lane\.u_gate\.} [$inst getName] -> lane]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set flops {}
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {[string match SDFH* [[$sink getMaster] getName]] && ![string match spare_* [$sink getName]]} {
        lappend flops [list [$sink getName] {*}[inst_centre $sink]]
      }
    }
    dict set lanes $lane [list $net [lsort -index 0 $flops]]
  }
  lsort -integer -stride 2 -index 0 $lanes
}

# The logic of a lane is taken to stand at its densest flop, the one with the most of the lane's flops within
# the reach, ties to the first name. The nearest flop would let a few strays count, and the centroid of a lane
# split between its banks and the elbow falls between the two groups or in a macro.
proc lane_logic {flops} {
  set reach $::lane_reach
  set by_x [lsort -real -index 1 $flops]
  set best ""
  foreach flop $flops {
    lassign $flop name x y
    set count 0
    foreach other $by_x {
      lassign $other - other_x other_y
      if {$other_x < $x - $reach} {
        continue
      }
      if {$other_x > $x + $reach} {
        break
      }
      if {hypot($other_x - $x, $other_y - $y) <= $reach} {
        incr count
      }
    }
    if {$best eq "" || $count > [lindex $best 3]} {
      set best [list $name $x $y $count]
    }
  }
  return $best
}

# write address flops of the register port, and its write data flops
proc port_flops {block} {
  set address {}
  set data {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_regs\.write_(address|data)(\\?\[[0-9]+\\?\]|_held)} [$inst getName] -> kind]} {
      lappend $kind [list [$inst getName] {*}[inst_centre $inst]]
    }
  }
  list [lsort -index 0 $address] [lsort -index 0 $data]
}

# spare modules by name: the centre of the box around their cells and the clock nets of their flops
proc spare_modules {block} {
  set boxes {}
  set clocks {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_.+)_([a-z]+[0-9]|tie_high|tie_low)$} [$inst getName] -> module]} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $boxes $module]} {
      lassign [dict get $boxes $module] x1 y1 x2 y2
      dict set boxes $module [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    } else {
      dict set boxes $module [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      dict lappend clocks $module [$clock getNet]
    }
  }
  set modules {}
  foreach module [lsort -dictionary [dict keys $boxes]] {
    lassign [dict get $boxes $module] x1 y1 x2 y2
    set nets [expr {[dict exists $clocks $module] ? [lsort -unique [dict get $clocks $module]] : {}}]
    dict set modules $module [list [expr {($x1 + $x2) / 2000.0}] [expr {($y1 + $y2) / 2000.0}] $nets]
  }
  return $modules
}

# distances from a point to the nearest and the farthest of a list of flops
proc flop_span {x y flops} {
  set distances [lmap flop $flops { expr {hypot([lindex $flop 1] - $x, [lindex $flop 2] - $y)} }]
  list [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances]
}

# A change at the register port decodes the whole write address and takes one data bit, so a module serves it
# when every write address flop and the nearest write data flop lie within port_reach: the larger of the two
# distances is its reach.
proc port_span {x y flops} {
  lassign $flops address data
  set farthest [lindex [flop_span $x $y $address] 1]
  set nearest [lindex [flop_span $x $y $data] 0]
  list $farthest $nearest [expr {max($farthest, $nearest)}]
}

# Each lane needs lane_modules modules on its own gate within lane_reach of its logic, and the register port
# one module on s_axil_aclk within port_reach of its write address and data flops. Distances run from the
# centre of the box around a module's cells.
proc spare_rules {block} {
  set faults {}
  set modules [spare_modules $block]
  if {![dict size $modules]} {
    lappend faults "no spare module"
  }

  set lanes {}
  set gates [lane_flops $block]
  if {![dict size $gates]} {
    lappend faults "no lane datapath clock gate"
  }
  dict for {lane gate} $gates {
    lassign $gate net flops
    if {![llength $flops]} {
      lappend faults "lane $lane: no flop behind its gate"
      continue
    }
    set logic [lane_logic $flops]
    lassign $logic - logic_x logic_y
    set near {}
    set within 0
    dict for {module place} $modules {
      lassign $place x y nets
      if {$nets eq [list $net]} {
        set distance [expr {hypot($x - $logic_x, $y - $logic_y)}]
        lappend near [list $module $x $y $distance]
        incr within [expr {$distance <= $::lane_reach}]
      }
    }
    set near [lsort -real -index 3 $near]
    dict set lanes $lane [list $logic [llength $flops] $near]
    if {$within < $::lane_modules} {
      lappend faults [format "lane %s: %d module%s on its gate within %.1f um of its logic at (%.1f, %.1f), %d needed" \
        $lane $within [expr {$within == 1 ? "" : "s"}] $::lane_reach $logic_x $logic_y $::lane_modules]
    }
  }

  set port {}
  set flops [port_flops $block]
  set bterm [$block findBTerm s_axil_aclk]
  if {![llength [lindex $flops 0]] || ![llength [lindex $flops 1]]} {
    lappend faults "no write address or data flop of u_regs"
  } elseif {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend faults "no s_axil_aclk net"
  } else {
    dict for {module place} $modules {
      lassign $place x y nets
      if {$nets eq [list [$bterm getNet]]} {
        lappend port [list $module $x $y {*}[port_span $x $y $flops]]
      }
    }
    set port [lsort -real -index 5 $port]
    if {![llength $port] || [lindex $port 0 5] > $::port_reach} {
      lappend faults [format "no s_axil_aclk module has the %d write address flops and a write data flop within %.1f um%s" \
        [llength [lindex $flops 0]] $::port_reach [expr {[llength $port] ? [format ", the best %.1f um" [lindex $port 0 5]] : ""}]]
    }
  }
  dict create lanes $lanes port $port port_flops [llength [lindex $flops 0]] faults $faults
}
