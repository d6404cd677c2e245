# Spare modules for metal-only changes, one near each point of a 21.6 um grid over the L. The points follow
# from the outline, and one that falls in a macro, its halo, a pin strip, the core margin or the notch moves
# to the nearest place where a module's footprint is free.
set spare_pitch 21.6
set spare_cells {
  flop0 SDFHx1 flop1 SDFHx1 inverter0 INVx1 inverter1 INVx1 buffer0 BUFx2 buffer1 BUFx4
  nand0 NAND2xp5 nand1 NAND2xp5 nor0 NOR2xp33 nor1 NOR2xp33 and0 AND2x2 or0 OR2x2 xor0 XOR2xp5
  aoi0 AOI22xp5 oai0 OAI21xp5 tie_high TIEHIx1 tie_low TIELOx1
}
set spare_width 3.24
set spare_height 1.35
set spare_apart 5.4
set register_reach 30.0

# inputs of the AND-like gates are tied high, all others low
set tied_high {nand0 nand1 and0 aoi0}

set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]
set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]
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
  if {$x2 > $::notch_x - $::margin && $y2 > $::notch_y - $::margin} {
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

# Flops in a lane's span join its datapath gate, so that they are clocked with the lane's flops. Those of
# the elbow take the ungated clock, and near the south edge, where the register port stands, its clock.
proc spare_clock {x y} {
  if {$x < $::notch_x && $y < $::notch_y} {
    if {$y < $::register_reach} {
      return [list s_axil_aclk $::register_clock]
    }
    return [list clk $::core_clock]
  }
  if {$y >= $::notch_y} {
    set lanes $::north_lanes
    set left $::margin
    set right [expr {$::notch_x - $::margin}]
  } else {
    set lanes $::south_lanes
    set left $::notch_x
    set right [expr {$::die_width - $::margin}]
  }
  set index [expr {min([llength $lanes] - 1, int(($x - $left) / ($right - $left) * [llength $lanes]))}]
  set lane [lindex $lanes $index]
  return [list "clk lane $lane" [dict get $::lane_clocks $lane]]
}

set spare_report [open build/place/spares.txt w]
puts $spare_report [format "%-12s %9s %9s %9s %9s  %s" module grid_x grid_y x y clock]
set spare_modules 0
set spare_area 0.0
for {set column 0} {($column + 0.5) * $spare_pitch < $die_width} {incr column} {
  for {set row 0} {($row + 0.5) * $spare_pitch < $die_height} {incr row} {
    set grid_x [expr {($column + 0.5) * $spare_pitch}]
    set grid_y [expr {($row + 0.5) * $spare_pitch}]
    if {$grid_x > $notch_x && $grid_y > $notch_y} {
      continue
    }
    lassign [spare_place $grid_x $grid_y] x y
    lappend keep_outs [list [expr {$x - $spare_width - $spare_apart}] [expr {$y - $spare_height - $spare_apart}] \
      [expr {$x + $spare_width + $spare_apart}] [expr {$y + $spare_height + $spare_apart}]]
    lassign [spare_clock $x $y] clock_name clock_net
    set name "spare_${column}_${row}"

    set cells {}
    set index 0
    foreach {cell master} $spare_cells {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${master}_ASAP7_75t_R] "${name}_$cell"]
      $inst setLocation [expr {round(($x - $spare_width / 2) * 1000) + $index % 4 * 810}] \
        [expr {round(($y - $spare_height / 2) * 1000) + $index / 4 * 270}]
      $inst setPlacementStatus PLACED
      dict set cells $cell $inst
      incr index
      set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
    }

    set high [odb::dbNet_create $block "${name}_high"]
    set low [odb::dbNet_create $block "${name}_low"]
    [[dict get $cells tie_high] findITerm H] connect $high
    [[dict get $cells tie_low] findITerm L] connect $low
    dict for {cell inst} $cells {
      if {[string match flop* $cell]} {
        [$inst findITerm D] connect $low
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm CLK] connect $clock_net
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [expr {$cell in $tied_high ? $high : $low}]
        }
      }
      $inst setDoNotTouch 1
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    puts $spare_report [format "%-12s %9.3f %9.3f %9.3f %9.3f  %s" $name $grid_x $grid_y $x $y $clock_name]
    incr spare_modules
  }
}
close $spare_report
puts [format "spares: %d modules, %d cells, %.1f um2" $spare_modules \
  [expr {$spare_modules * [llength $spare_cells] / 2}] $spare_area]
