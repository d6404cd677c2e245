# Spare modules for metal-only changes, one near each point of a 21.6 um grid over the outline. The points
# follow from the outline, and one that falls in a macro, its halo, a pin strip, the core margin or outside
# the core moves to the nearest place where a module's footprint is free. The lanes and the register port then get modules on
# their own clocks near their logic as global placement left it (flow/spare_rules.tcl).
source flow/spare_rules.tcl
set spare_pitch 21.6
set spare_cells {
  flop0 SDFHx1 flop1 SDFHx1 inverter0 INVx1 inverter1 INVx1 buffer0 BUFx2 buffer1 BUFx4
  nand0 NAND2xp5 nand1 NAND2xp5 nor0 NOR2xp33 nor1 NOR2xp33 and0 AND2x2 or0 OR2x2 xor0 XOR2xp5
  aoi0 AOI22xp5 oai0 OAI21xp5 tie_high TIEHIx1 tie_low TIELOx1
}
set spare_width 3.24
set spare_height 1.35
set spare_apart 5.4

# inputs of the AND-like gates are tied high, all others low
set tied_high {nand0 nand1 and0 aoi0}

set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]
set margin $core_left

# macros with their halos, and the pin strips
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] / 1000.0 - 1.08}] [expr {[$box yMin] / 1000.0 - 0.54}] \
      [expr {[$box xMax] / 1000.0 + 1.08}] [expr {[$box yMax] / 1000.0 + 0.54}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}

proc spare_free {x y} {
  set x1 [expr {$x - $::spare_width / 2}]
  set x2 [expr {$x + $::spare_width / 2}]
  set y1 [expr {$y - $::spare_height / 2}]
  set y2 [expr {$y + $::spare_height / 2}]
  if {$x1 < $::core_left || $y1 < $::core_bottom || $x2 > $::core_right || $y2 > $::core_top} {
    return 0
  }
  if {[spare_outside_core $x1 $y1 $x2 $y2]} {
    return 0
  }
  foreach box $::keep_outs {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 0
    }
  }
  return 1
}

# the nearest free point, searched in square rings until no ring can hold a nearer one
proc spare_place {x y} {
  set step 0.54
  set best ""
  for {set ring 0} {$ring < 120} {incr ring} {
    if {$best ne "" && $ring * $step > [lindex $best 0]} {
      return [lrange $best 1 2]
    }
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {($best eq "" || $distance < [lindex $best 0]) && [spare_free $px $py]} {
          set best [list $distance $px $py]
        }
      }
    }
  }
  if {$best eq ""} {
    error "no free place for a spare module near $x $y"
  }
  lrange $best 1 2
}

# lanes by arm, as the floorplan spreads them
set spare_lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [regexp {lane[^0-9./]*([0-9]+)} [$inst getName] -> lane]} {
    lappend spare_lanes $lane
  }
}
set spare_lanes [lsort -integer $spare_lanes]
set north_lanes [lrange $spare_lanes 0 [expr {([llength $spare_lanes] + 1) / 2 - 1}]]
set south_lanes [lrange $spare_lanes [llength $north_lanes] end]

# the clock gate of each lane's datapath
set lane_clocks {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^g_lane\\?\[([0-9]+)\\?\]\.u_lane\.u_gate\.} \
      [$inst getName] -> lane]} {
    dict set lane_clocks $lane [[$inst findITerm GCLK] getNet]
  }
}
set register_clock [[$block findBTerm s_axil_aclk] getNet]
set core_clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# one module around a point, with its flops on a clock net
proc spare_module {name x y clock_net} {
  lappend ::keep_outs [list [expr {$x - $::spare_width - $::spare_apart}] [expr {$y - $::spare_height - $::spare_apart}] \
    [expr {$x + $::spare_width + $::spare_apart}] [expr {$y + $::spare_height + $::spare_apart}]]
  set cells {}
  set index 0
  foreach {cell master} $::spare_cells {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster ${master}_ASAP7_75t_R] "${name}_$cell"]
    $inst setLocation [expr {round(($x - $::spare_width / 2) * 1000) + $index % 4 * 810}] \
      [expr {round(($y - $::spare_height / 2) * 1000) + $index / 4 * 270}]
    $inst setPlacementStatus PLACED
    dict set cells $cell $inst
    incr index
    set ::spare_area [expr {$::spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
  }

  set high [odb::dbNet_create $::block "${name}_high"]
  set low [odb::dbNet_create $::block "${name}_low"]
  [[dict get $cells tie_high] findITerm H] connect $high
  [[dict get $cells tie_low] findITerm L] connect $low
  dict for {cell inst} $cells {
    if {[string match flop* $cell]} {
      [$inst findITerm D] connect $low
      [$inst findITerm SE] connect $::scan_enable
      [$inst findITerm CLK] connect $clock_net
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [expr {$cell in $::tied_high ? $high : $low}]
      }
    }
    $inst setDoNotTouch 1
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
}

proc spare_reclock {module clock_net} {
  foreach {cell master} $::spare_cells {
    if {[string match flop* $cell]} {
      set iterm [[$::block findInst "${module}_$cell"] findITerm CLK]
      $iterm disconnect
      $iterm connect $clock_net
    }
  }
}

# the grid, clocked by the elbow rule
set spare_area 0.0
set spare_rows {}
for {set column 0} {($column + 0.5) * $spare_pitch < $die_width} {incr column} {
  for {set row 0} {($row + 0.5) * $spare_pitch < $die_height} {incr row} {
    set grid_x [expr {($column + 0.5) * $spare_pitch}]
    set grid_y [expr {($row + 0.5) * $spare_pitch}]
    if {[spare_grid_skip $grid_x $grid_y]} {
      continue
    }
    lassign [spare_place $grid_x $grid_y] x y
    lassign [spare_clock $x $y] clock_name clock_net
    set name "spare_${column}_${row}"
    spare_module $name $x $y $clock_net
    dict set spare_rows $name [list [format %.3f $grid_x] [format %.3f $grid_y] $x $y $clock_name grid]
  }
}
set grid_modules [dict size $spare_rows]

# The register port's module takes s_axil_aclk and must lie within port_reach of its write address and data
# flops. A grid module that already does is taken, or else one is added at the centre of the address flops.
set port [port_flops $block]
if {![llength [lindex $port 0]] || ![llength [lindex $port 1]]} {
  error "no write address or data flop of u_regs"
}
set serving {}
set moved 0
dict for {module place} [spare_modules $block] {
  lassign $place x y
  if {![dict size $serving] && [lindex [port_span $x $y $port] 2] <= $port_reach} {
    spare_reclock $module $register_clock
    dict set serving $module "register port"
    dict set spare_rows $module [lreplace [dict get $spare_rows $module] 4 5 s_axil_aclk "register port"]
    incr moved
  }
}
if {![dict size $serving]} {
  set xs [lmap flop [lindex $port 0] { lindex $flop 1 }]
  set ys [lmap flop [lindex $port 0] { lindex $flop 2 }]
  lassign [spare_place [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]] x y
  spare_module spare_register_port $x $y $register_clock
  dict set serving spare_register_port "register port"
  dict set spare_rows spare_register_port [list - - $x $y s_axil_aclk "register port"]
}

# Modules on a lane's gate within lane_reach of its logic serve that lane. A lane short of lane_modules takes
# grid modules within reach whose clock serves no rule, the nearest first, and then new modules at the nearest
# free place to its logic.
set gates [lane_flops $block]
if {[lsort -integer [dict keys $gates]] ne $spare_lanes} {
  error "lane clock gates [dict keys $gates] do not match the lanes of the banks, $spare_lanes"
}
set lane_places {}

# Legalization and repair move the flops that mark a lane's logic, so modules are chosen within a reach one
# module width short of the rule, which the placed layout is then held to.
set insert_reach [expr {$lane_reach - $spare_width}]
dict for {lane gate} $gates {
  dict set lane_places $lane [lrange [lane_logic [lindex $gate 1]] 1 2]
}
set modules [spare_modules $block]
dict for {lane gate} $gates {
  lassign [dict get $lane_places $lane] logic_x logic_y
  dict for {module place} $modules {
    lassign $place x y nets
    if {$nets eq [list [lindex $gate 0]] && hypot($x - $logic_x, $y - $logic_y) <= $insert_reach} {
      dict set serving $module "lane $lane"
    }
  }
}
set added [expr {[dict exists $spare_rows spare_register_port] ? 1 : 0}]
dict for {lane gate} $gates {
  set net [lindex $gate 0]
  lassign [dict get $lane_places $lane] logic_x logic_y
  set count [llength [lsearch -all -exact [dict values $serving] "lane $lane"]]
  set free {}
  dict for {module place} $modules {
    lassign $place x y
    set distance [expr {hypot($x - $logic_x, $y - $logic_y)}]
    if {![dict exists $serving $module] && $distance <= $insert_reach} {
      lappend free [list $module $distance]
    }
  }
  foreach candidate [lsort -real -index 1 $free] {
    if {$count >= $lane_modules} {
      break
    }
    set module [lindex $candidate 0]
    spare_reclock $module $net
    dict set serving $module "lane $lane"
    dict set spare_rows $module [lreplace [dict get $spare_rows $module] 4 5 "clk lane $lane" "lane $lane"]
    incr count
    incr moved
  }
  for {set index 0} {$count < $lane_modules} {incr index} {
    set module "spare_lane${lane}_$index"
    lassign [spare_place $logic_x $logic_y] x y
    spare_module $module $x $y $net
    dict set serving $module "lane $lane"
    dict set spare_rows $module [list - - $x $y "clk lane $lane" "lane $lane"]
    incr count
    incr added
  }
}

# the rules measured again on the database
set rules [spare_rules $block]

set spare_report [open $build/place/spares.txt w]
puts $spare_report "# each module's grid point, the point that it took, the clock of its flops and the rule that set it"
puts $spare_report [format "%-20s %9s %9s %9s %9s  %-14s %s" module grid_x grid_y x y clock rule]
dict for {module row} $spare_rows {
  lassign $row grid_x grid_y x y clock_name rule
  puts $spare_report [format "%-20s %9s %9s %9.3f %9.3f  %-14s %s" $module $grid_x $grid_y $x $y $clock_name $rule]
}

puts $spare_report "\n# the logic of each lane, at the flop behind its gate with the most of its flops within $lane_reach um,"
puts $spare_report "# and the modules on its gate within $lane_reach um of it"
puts $spare_report [format "%-4s %9s %9s %6s %6s %8s  %s" lane x y flops near modules flop]
dict for {lane result} [dict get $rules lanes] {
  lassign $result logic flops modules
  lassign $logic flop x y near
  set within 0
  foreach module $modules {
    incr within [expr {[lindex $module 3] <= $lane_reach}]
  }
  puts $spare_report [format "%-4s %9.3f %9.3f %6d %6d %8d  %s" $lane $x $y $flops $near $within [string map {\\ {}} $flop]]
}

puts $spare_report "\n# modules on each lane's gate, by the distance from the centre of the box around their cells to its logic"
puts $spare_report [format "%-4s %-20s %9s %9s %11s  %s" lane module x y distance_um within]
dict for {lane result} [dict get $rules lanes] {
  foreach module [lindex $result 2] {
    lassign $module name x y distance
    puts $spare_report [format "%-4s %-20s %9.3f %9.3f %11.1f  %s" $lane $name $x $y $distance \
      [expr {$distance <= $lane_reach ? "yes" : "no"}]]
  }
}

puts $spare_report "\n# s_axil_aclk modules by their distance to the farthest of the [dict get $rules port_flops] write address flops of u_regs and to its nearest write data flop"
puts $spare_report [format "%-20s %9s %9s %10s %10s  %s" module x y address_um data_um within]
foreach module [dict get $rules port] {
  lassign $module name x y farthest nearest reach
  puts $spare_report [format "%-20s %9.3f %9.3f %10.1f %10.1f  %s" $name $x $y $farthest $nearest \
    [expr {$reach <= $port_reach ? "yes" : "no"}]]
}

set summary [format "%d modules, %d on the grid, %d added, %d moved to another clock; %d cells, %.1f um2" \
  [dict size $spare_rows] $grid_modules $added $moved [expr {[dict size $spare_rows] * [llength $spare_cells] / 2}] $spare_area]
puts $spare_report "\n# modules"
puts $spare_report $summary
foreach fault [dict get $rules faults] {
  puts $spare_report "FAIL $fault"
}
close $spare_report
puts "spares: $summary"
if {[llength [dict get $rules faults]]} {
  foreach fault [dict get $rules faults] {
    puts "spares: $fault"
  }
  error "spare modules short of their rules, see $build/place/spares.txt"
}
