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
set checks $::env(CHECKS)
set passed 0
set failed 0

# targets of the specification
set start_utilization 52.0
set utilization_tolerance {L 2.0 rectangle 0.5}
set quarter_limit 60.0
set chain_limit 300
set halo_x 1.08
set halo_y 0.54
set top_signal_layer 7
set rectangle_width 168.264
set rectangle_height 125.82
set core_margin 1.08

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc result {name faults detail} {
  if {[llength $faults] == 0} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: [lindex $faults 0][expr {[llength $faults] > 1 ? " (and [expr {[llength $faults] - 1}] more)" : ""}]"
    incr ::failed
  }
}

proc physical {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {min([$box xMax], $x2) > max([$box xMin], $x1) && min([$box yMax], $y2) > max([$box yMin], $y1)}]
}

# bounding box, and the inner corner of the notch on the L
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set outline [$block getDieAreaPolygon]
set points {}
for {set i 0} {$i < [[$outline getPoints] size]} {incr i} {
  set point [[$outline getPoints] get $i]
  lappend points [list [$point x] [$point y]]
}
if {[lindex $points 0] eq [lindex $points end]} {
  set points [lrange $points 0 end-1]
}
set inner {}
foreach point $points {
  lassign $point x y
  if {$x != 0 && $x != $width && $y != 0 && $y != $height} {
    set inner $point
  }
}
lassign [expr {$inner eq "" ? [list $width $height] : $inner}] inner_x inner_y

# A die of four corners is judged by the rules of the rectangle and any other by those of the L, whose
# outline check then fails.
set shape [expr {[llength $points] == 4 && $inner eq "" ? "rectangle" : "L"}]

# area enclosed by a polygon, from its corners in order
proc polygon_area {points} {
  set twice 0.0
  foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
    set twice [expr {$twice + double([lindex $point 0]) * [lindex $next 1] - double([lindex $next 0]) * [lindex $point 1]}]
  }
  return [expr {$twice / 2}]
}

# The core is the outline moved inwards by the row margin on every edge, the notch included. The rows
# themselves are cut around the macros, so their union is not the core.
set margin ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set margin [expr {$margin eq "" ? min([$box xMin], [$box yMin]) : min($margin, [$box xMin], [$box yMin])}]
}
set core_points {}
if {$margin ne ""} {
  set turn [expr {[polygon_area $points] > 0 ? 1 : -1}]
  foreach previous [concat [lrange $points end end] [lrange $points 0 end-1]] point $points \
      next [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $point x y
    set inward {0 0}
    foreach {from to} [list $previous $point $point $next] {
      set dx [expr {[lindex $to 0] - [lindex $from 0]}]
      set dy [expr {[lindex $to 1] - [lindex $from 1]}]
      set length [expr {hypot($dx, $dy)}]
      set inward [list [expr {[lindex $inward 0] - $turn * $dy / $length}] [expr {[lindex $inward 1] + $turn * $dx / $length}]]
    }
    lappend core_points [list [expr {round($x + $margin * [lindex $inward 0])}] [expr {round($y + $margin * [lindex $inward 1])}]]
  }
} else {
  set margin 0
}
set core_area [expr {abs([polygon_area $core_points])}]

# utilization, here and in the density of each quarter
set utilization_definition "standard cells and macros without taps, end caps, fill and decaps, over the core of the $shape"

# core area of each quarter of the bounding box
set half_x [expr {$width / 2}]
set half_y [expr {$height / 2}]
set quarters [dict create \
  southwest [list $margin $margin $half_x $half_y] \
  southeast [list $half_x $margin [expr {$width - $margin}] [expr {$inner_y - $margin}]] \
  northwest [list $margin $half_y [expr {$inner_x - $margin}] [expr {$height - $margin}]]]
if {$shape eq "rectangle"} {
  dict set quarters southeast [list $half_x $margin [expr {$width - $margin}] $half_y]
  dict set quarters northwest [list $margin $half_y $half_x [expr {$height - $margin}]]
  dict set quarters northeast [list $half_x $half_y [expr {$width - $margin}] [expr {$height - $margin}]]
}

if {"outline" in $checks && $shape eq "rectangle"} {
  set faults {}
  if {$width != round($rectangle_width * 1000) || $height != round($rectangle_height * 1000)} {
    lappend faults [format "the rectangle is %.3f by %.3f um, not %.3f by %.3f um" [um $width] [um $height] \
      $rectangle_width $rectangle_height]
  }

  # core edges from the rows, each one margin inside the die
  set core {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set core [expr {$core eq "" ? [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] :
      [list [expr {min([lindex $core 0], [$box xMin])}] [expr {min([lindex $core 1], [$box yMin])}] \
        [expr {max([lindex $core 2], [$box xMax])}] [expr {max([lindex $core 3], [$box yMax])}]]}]
  }
  if {$core eq ""} {
    lappend faults "no rows, so no core"
  } else {
    lassign $core core_x1 core_y1 core_x2 core_y2
    foreach edge {west south east north} gap [list $core_x1 $core_y1 [expr {$width - $core_x2}] [expr {$height - $core_y2}]] {
      if {$gap != round($core_margin * 1000)} {
        lappend faults [format "core %.3f um inside the %s edge, not %.3f um" [um $gap] $edge $core_margin]
      }
    }
  }
  result outline $faults [format "%.3f by %.3f um, rectangle core %.3f by %.3f um, %.0f um2" [um $width] [um $height] \
    [um [expr {$width - 2 * $margin}]] [um [expr {$height - 2 * $margin}]] [expr {$core_area / 1e6}]]
} elseif {"outline" in $checks} {
  set faults {}
  if {[llength $points] != 6 || $inner eq ""} {
    lappend faults "the die is not an L"
  } elseif {$inner_x != $half_x || $inner_y != $half_y} {
    lappend faults "the notch is not the northeast quarter: inner corner at [um $inner_x] [um $inner_y]"
  }
  result outline $faults [format "%.3f by %.3f um, L core %.0f um2" [um $width] [um $height] [expr {$core_area / 1e6}]]
}

if {"utilization" in $checks} {
  set area 0.0
  foreach inst [$block getInsts] {
    if {![physical $inst]} {
      set area [expr {$area + [[$inst getMaster] getArea]}]
    }
  }
  set faults {}
  if {$core_area == 0} {
    lappend faults "no rows, so no core to measure"
    set utilization 0.0
  } else {
    set utilization [expr {100.0 * $area / $core_area}]
  }
  if {abs($utilization - $start_utilization) > [dict get $utilization_tolerance $shape]} {
    lappend faults [format "%.1f %%, not %.0f %% (%s: %.0f of %.0f um2)" $utilization $start_utilization \
      $utilization_definition [expr {$area / 1e6}] [expr {$core_area / 1e6}]]
  }
  result utilization $faults [format "%.1f %% (%s: %.0f of %.0f um2)" $utilization $utilization_definition \
    [expr {$area / 1e6}] [expr {$core_area / 1e6}]]
}

if {"density" in $checks} {
  set faults {}
  set detail {}
  dict for {name quarter} $quarters {
    lassign $quarter qx1 qy1 qx2 qy2
    set used 0.0
    foreach inst [$block getInsts] {
      if {![$inst isPlaced] || [physical $inst]} {
        continue
      }
      set box [$inst getBBox]
      set dx [expr {min([$box xMax], $qx2) - max([$box xMin], $qx1)}]
      set dy [expr {min([$box yMax], $qy2) - max([$box yMin], $qy1)}]
      if {$dx > 0 && $dy > 0} {
        set used [expr {$used + double($dx) * $dy}]
      }
    }
    set density [expr {100.0 * $used / ((double($qx2) - $qx1) * ($qy2 - $qy1))}]
    lappend detail [format "%s %.1f %%" $name $density]
    if {$density > $quarter_limit} {
      lappend faults [format "%s quarter at %.1f %%" $name $density]
    }
  }
  result density $faults [join $detail ", "]
}

# Routed wires are judged segment by segment, along their centre lines, since the box of a net that runs
# around the inner corner covers the notch.
proc wire_in_notch {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode in {0 1 2 3}} {
      set last ""
    } elseif {$opcode in {4 5}} {
      set point [lrange [$decoder getPoint] 0 1]
      lassign [expr {$last eq "" ? $point : $last}] x1 y1
      lassign $point x2 y2
      if {max($x1, $x2) > $::inner_x && min($x1, $x2) < $::width && max($y1, $y2) > $::inner_y && min($y1, $y2) < $::height} {
        return 1
      }
      set last $point
    }
  }
  return 0
}

if {"notch" in $checks && $shape eq "rectangle"} {
  result notch [list "the outline is a rectangle, with no notch to judge"] ""
} elseif {"notch" in $checks} {
  set faults {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $inner_x $inner_y $width $height]} {
      lappend faults "cell [$inst getName] in the notch"
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $inner_x $inner_y $width $height]} {
      lappend faults "row [$row getName] in the notch"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[overlaps $shape $inner_x $inner_y $width $height]} {
          lappend faults "[$net getName] wire in the notch"
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_in_notch $wire]} {
      lappend faults "[$net getName] wire in the notch"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set on_notch [expr {[$box xMax] == $inner_x && [$box yMin] >= $inner_y || [$box yMax] == $inner_y && [$box xMin] >= $inner_x}]
        if {[overlaps $box $inner_x $inner_y $width $height] || $on_notch && ![string match s_axis_txref_* [$bterm getName]]} {
          lappend faults "pin [$bterm getName] in or on the notch"
        }
      }
    }
  }
  result notch $faults "no cell, row, wire or pin but the transmit reference"
}

if {"halos" in $checks} {
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach macro $macros {
    set box [$macro getBBox]
    set x1 [expr {[$box xMin] - round($halo_x * 1000)}]
    set y1 [expr {[$box yMin] - round($halo_y * 1000)}]
    set x2 [expr {[$box xMax] + round($halo_x * 1000)}]
    set y2 [expr {[$box yMax] + round($halo_y * 1000)}]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
        lappend faults "[$inst getName] within the halo of [$macro getName]"
      }
    }
  }
  result halos $faults "no cell within $halo_x um beside or $halo_y um above or below a macro"
}

if {"strips" in $checks} {
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set pins_west [expr {[$inst getOrient] eq "R0"}]
    set found 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$blockage getMaxDensity] > 0 && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]
          && ($pins_west && [$area xMax] <= [$box xMin] && [$area xMax] > [$box xMin] - 2000
              || !$pins_west && [$area xMin] >= [$box xMax] && [$area xMin] < [$box xMax] + 2000)} {
        set found 1
      }
    }
    if {!$found} {
      lappend faults "no reserved strip on the pin side of [$inst getName]"
    }
  }
  result strips $faults "a part-density strip on the pin side of every macro"
}

if {"pins" in $checks && $shape eq "rectangle"} {
  set faults {}
  set north_pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0} {
      lappend faults "$name is not placed"
      continue
    }
    set west [expr {[$box xMin] == 0}]
    set south [expr {[$box yMin] == 0}]
    set east [expr {[$box xMax] == $width}]
    set north [expr {[$box yMax] == $height}]
    if {$north} {
      lappend north_pins [list $name [$box xCenter]]
    }
    if {[string match s_axis_txref_* $name]} {
      set side $north
    } elseif {[string match s_axis_rxin_* $name] || [string match m_axis_rxout_* $name]} {
      set side [expr {$west && !$north}]
    } elseif {[string match s_axil_* $name] || $name in {clk rst_n}} {
      set side $south
    } else {
      set side [expr {($west || $south || $east) && !$north}]
    }
    if {!$side} {
      lappend faults [format "%s on the wrong edge at %.3f %.3f" $name [um [$box xCenter]] [um [$box yCenter]]]
    }
  }

  # the transmit reference in one run along the north edge, with no other pin between
  set names [lmap pin [lsort -integer -index 1 $north_pins] { lindex $pin 0 }]
  set ends [lsearch -all -glob $names s_axis_txref_*]
  foreach name [expr {[llength $ends] ? [lrange $names [lindex $ends 0] [lindex $ends end]] : {}}] {
    if {![string match s_axis_txref_* $name]} {
      lappend faults "$name stands between transmit reference pins on the north edge"
    }
  }
  result pins $faults "transmit reference in one run on the north edge, receive on the west, register port, clocks\
    and resets on the south, scan and any other port off the north edge"
} elseif {"pins" in $checks} {
  set faults {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0} {
      lappend faults "$name is not placed"
      continue
    }
    set west [expr {[$box xMin] == 0}]
    set south [expr {[$box yMin] == 0}]
    set east [expr {[$box xMax] == $width}]
    set north [expr {[$box yMax] == $height}]
    set notch_west [expr {[$box xMax] == $inner_x && [$box yMin] >= $inner_y}]
    set notch_south [expr {[$box yMax] == $inner_y && [$box xMin] >= $inner_x}]
    set elbow_west [expr {$west && [$box yMax] <= $half_y}]
    set elbow_south [expr {$south && [$box xMax] <= $half_x}]
    if {[string match s_axis_txref_* $name]} {
      set side [expr {$notch_west || $notch_south}]
    } elseif {[string match s_axis_rxin_* $name] || [string match m_axis_rxout_* $name]} {
      set side $elbow_west
    } elseif {[string match s_axil_* $name] || $name in {clk rst_n}} {
      set side $elbow_south
    } elseif {$name eq "scan_en"} {
      set side [expr {$elbow_west || $elbow_south}]
    } elseif {[string match scan_* $name]} {
      set side [expr {$west || $south || $east || $north}]
    } else {
      set side [expr {$west || $south || $east || $north}]
    }
    if {!$side} {
      lappend faults [format "%s on the wrong edge at %.3f %.3f" $name [um [$box xCenter]] [um [$box yCenter]]]
    }
  }
  result pins $faults "transmit reference on the notch, receive on the west and register port on the south edge of the elbow"
}

if {"pin_order" in $checks} {
  set faults {}

  # Written order, from the inner corner outwards on each notch edge of the L and from the northwest corner
  # along the north edge of the rectangle. A file that can't be read fails the check.
  set written {}
  set order_file [expr {[info exists ::env(TXREF_PINS)] ? $::env(TXREF_PINS) : ""}]
  if {$order_file eq "" || ![file readable $order_file]} {
    lappend faults "no written order to read (TXREF_PINS is '$order_file')"
  } else {
    set order [open $order_file]
    set number 0
    while {[gets $order line] >= 0} {
      incr number
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      if {[regexp {^\s*(\S+)\s+(\d+\.\d+)\s+(\S+)\s*$} $line -> edge offset port]} {
        dict lappend written $edge [list $port $offset]
      } else {
        lappend faults "line $number of $order_file is not understood: [string trim $line]"
      }
    }
    close $order
  }
  set listed [concat {*}[lmap {edge entries} $written { lmap entry $entries { lindex $entry 0 } }]]

  # The floorplan puts each pin on the first routing track at or past its written offset, so the DEF may lie
  # up to one track pitch of the pin's layer beyond it.
  set pitches {}
  set placed {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match s_axis_txref_* $name]} {
      continue
    }
    if {$name ni $listed} {
      lappend faults "$name is not in the written order"
    }
    set box [$bterm getBBox]
    if {[llength [$bterm getBPins]] == 0} {
      lappend faults "$name is not placed"
      continue
    }
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {$shape eq "rectangle" && [$box yMax] == $height} {
      set pitch [um [$layer getPitchX]]
      dict lappend placed north [list $name [um [$box xCenter]] $pitch]
    } elseif {$shape eq "rectangle"} {
      lappend faults [format "%s is not on the north edge, at %.3f %.3f" $name [um [$box xCenter]] [um [$box yCenter]]]
      continue
    } elseif {[$box xMax] == $inner_x && [$box yMin] >= $inner_y} {
      set pitch [um [$layer getPitchY]]
      dict lappend placed notch_west [list $name [um [expr {[$box yCenter] - $inner_y}]] $pitch]
    } elseif {[$box yMax] == $inner_y && [$box xMin] >= $inner_x} {
      set pitch [um [$layer getPitchX]]
      dict lappend placed notch_south [list $name [um [expr {[$box xCenter] - $inner_x}]] $pitch]
    } else {
      lappend faults [format "%s is on no notch edge, at %.3f %.3f" $name [um [$box xCenter]] [um [$box yCenter]]]
      continue
    }
    lappend pitches [format %.3f $pitch]
  }

  # each edge in sequence, and each pin at its offset
  dict for {edge entries} $written {
    set found [expr {[dict exists $placed $edge] ? [lsort -real -index 1 [dict get $placed $edge]] : {}}]
    foreach entry $entries pin $found {
      lassign $entry port offset
      lassign $pin name distance pitch
      if {$port eq ""} {
        lappend faults "$name on $edge is past the end of the written order"
      } elseif {$name eq ""} {
        lappend faults "$port is missing from $edge"
      } elseif {$name ne $port} {
        lappend faults [format "%s: %s stands where the written order puts %s (%.3f um)" $edge $name $port $offset]
      } elseif {$distance < $offset - 1e-6 || $distance >= $offset + $pitch - 1e-6} {
        lappend faults [format "%s at %.3f um on %s, written %.3f um" $port $distance $edge $offset]
      }
    }
  }
  result pin_order $faults [format "%d transmit reference pins on the %s in the written order, each within %s um past its offset" \
    [llength $listed] [expr {$shape eq "rectangle" ? "north edge" : "notch edges"}] [join [lsort -unique $pitches] " or "]]
}

if {"macros" in $checks} {
  set faults {}
  set lanes {}
  set alignment {}
  set placed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && [$inst getOrient] ni {R0 MY}} {
      lappend faults "[$inst getName] turned [$inst getOrient]"
    }
    if {$master in {fakeregfile_64x64 fakeregfile_32x46} && [regexp {lane[^0-9./]*([0-9]+)} [$inst getName] -> lane]} {
      dict set lanes $lane $master $inst
    } elseif {$master eq "fakeram7_256x32"} {
      set box [$inst getBBox]
      if {$shape eq "L" && ([$box xMax] > $half_x || [$box yMax] > $half_y)} {
        lappend faults "alignment memory [$inst getName] outside the elbow"
      }
      lappend alignment $inst
    }
    if {![[$inst getMaster] isBlock] && ![physical $inst] && [$inst isPlaced]} {
      incr placed
    }
  }
  set north_count [expr {([dict size $lanes] + 1) / 2}]
  set lane_cells {}
  if {$placed > 0} {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [regexp {lane[^0-9./]*([0-9]+)} [$inst getName] -> lane]} {
        set box [$inst getBBox]
        dict lappend lane_cells $lane [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  foreach lane [lsort -integer [dict keys $lanes]] {
    set history [[dict get $lanes $lane fakeregfile_64x64] getBBox]
    set taps [[dict get $lanes $lane fakeregfile_32x46] getBBox]
    set north [expr {[lsearch [lsort -integer [dict keys $lanes]] $lane] < $north_count}]

    # The rectangle leaves the lanes' places to its floorplan, so only the L's columns are judged.
    if {$shape eq "L" && $north && ([$history yMin] < $half_y || [$history xMax] > $half_x || [$history yMax] < $height - $margin - 100
        || [$taps yMax] > [$history yMin] || [$history yMin] - [$taps yMax] > 1000)} {
      lappend faults "lane $lane is not a column on the north edge with its history bank over its tap bank"
    }
    if {$shape eq "L" && !$north && ([$history yMax] > $half_y || [$history xMin] < $half_x || [$history yMin] > $margin + 100
        || [$taps yMin] < [$history yMax] || [$taps yMin] - [$history yMax] > 1000)} {
      lappend faults "lane $lane is not a column on the south edge with its history bank under its tap bank"
    }
    if {[dict exists $lane_cells $lane]} {
      set xs [lsort -real [dict get $lane_cells $lane]]
      set centre [lindex $xs [expr {[llength $xs] / 2}]]
      foreach master {fakeregfile_64x64 fakeregfile_32x46} {
        set inst [dict get $lanes $lane $master]
        set box [$inst getBBox]
        set middle [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {[$inst getOrient] eq "R0" && $centre > $middle || [$inst getOrient] eq "MY" && $centre < $middle} {
          lappend faults [format "%s faces away from its lane's cells (median at x %.1f um)" [$inst getName] $centre]
        }
      }
    }
  }

  # an alignment memory faces the cells on its data, address and enable pins, the clock left out
  foreach inst [expr {$placed > 0 ? $alignment : {}}] {
    set xs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] <= 4} {
        foreach other [[$iterm getNet] getITerms] {
          set box [[$other getInst] getBBox]
          if {[$other getInst] ne $inst} {
            lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
          }
        }
      }
    }
    set box [$inst getBBox]
    set middle [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set centre [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
    if {[$inst getOrient] eq "R0" && $centre > $middle || [$inst getOrient] eq "MY" && $centre < $middle} {
      lappend faults [format "%s faces away from its cells (median at x %.1f um)" [$inst getName] $centre]
    }
  }
  if {$shape eq "rectangle"} {
    result macros $faults [format "%d lanes and %d alignment memories turned R0 or MY, pins facing their logic" \
      [dict size $lanes] [llength $alignment]]
  } else {
    result macros $faults "[dict size $lanes] lanes in columns, pins on vertical edges facing their logic"
  }
}

if {"chains" in $checks} {
  set faults {}

  # clock port of a net, through buffers and clock gates
  proc clock_port {net} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        foreach pin {CLK A} {
          set input [$inst findITerm $pin]
          if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            return [clock_port [$input getNet]]
          }
        }
      }
    }
    return ""
  }

  # the next scan input or scan output that a net reaches, through buffers and
  # inverter pairs, since repair may put either on a chain
  proc follow {net {inverted 0}} {
    foreach iterm [$net getITerms] {
      if {!$inverted && [[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {!$inverted && [string match scan_out* [$bterm getName]]} {
        return $bterm
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$master in $::buffers} {
        set next [follow [[$inst findITerm Y] getNet] $inverted]
      } elseif {$master in $::inverters} {
        set next [follow [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      } else {
        continue
      }
      if {$next ne ""} {
        return $next
      }
    }
    return ""
  }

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
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
    } elseif {[string match DFF* [[$inst getMaster] getName]]} {
      lappend faults "[$inst getName] is no scan flop"
    }
  }
  set stitched 0
  set lengths {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set next [follow [$bterm getNet]]
    set length 0
    set domains {}
    while {$next ne "" && [string match *dbInst* $next]} {
      incr length
      set clock [[$next findITerm CLK] getNet]
      lappend domains [expr {$clock eq "NULL" ? "none" : [clock_port $clock]}]
      set next [follow [[$next findITerm QN] getNet]]
      if {$length > $flops} {
        break
      }
    }
    set domains [lsort -unique $domains]
    set chain [$bterm getName]
    if {$next eq "" || [string map {scan_out scan_in} [$next getName]] ne $chain} {
      lappend faults "$chain does not end on its scan output"
    }
    if {$length > $chain_limit} {
      lappend faults "$chain holds $length flops"
    }
    if {[llength $domains] != 1} {
      lappend faults "$chain mixes clocks: $domains"
    }
    incr stitched $length
    lappend lengths $length
  }
  if {$stitched != $flops} {
    lappend faults "$stitched of $flops flops are stitched"
  }
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  result chains $faults "[llength $lengths] chains over $flops flops, the longest $longest"
}

if {"spares" in $checks} {
  source flow/spare_rules.tcl
  set rules [spare_rules $block]
  set counts {}
  dict for {lane result} [dict get $rules lanes] {
    set near 0
    foreach module [lindex $result 2] {
      incr near [expr {[lindex $module 3] <= $lane_reach}]
    }
    lappend counts $near
  }
  set port [lindex [dict get $rules port] 0]
  result spares [dict get $rules faults] [format "modules on lane gates within %.1f um of lanes %s: %s, register port module %s" \
    $lane_reach [join [dict keys [dict get $rules lanes]] ,] [join $counts ,] \
    [expr {[llength $port] ? [format "%.1f um from its farthest address flop and %.1f um from a data flop" [lindex $port 3] [lindex $port 4]] : "none"}]]
}

if {"layers" in $checks} {
  set faults {}
  foreach script [glob -nocomplain flow/*.tcl flow/*/*.tcl] {
    set text [read [set file [open $script]]]
    close $file
    foreach {- top} [regexp -all -inline -- {set_routing_layers[^\n]*-signal\s+M\d+-M(\d+)} $text] {
      if {$top > $top_signal_layer} {
        lappend faults "$script routes signals up to M$top"
      }
    }
  }
  set mesh {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {![$shape isVia]} {
            dict set mesh [[$shape getTechLayer] getName] 1
          }
        }
      }
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }

    # paths, junctions, shorts and vias of the decoded wire name their layer
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
      if {$opcode in {0 1 2 3 7} && [[$decoder getLayer] getRoutingLevel] > $top_signal_layer} {
        lappend faults "[$net getName] routed on [[$decoder getLayer] getName]"
        break
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          if {[[$shape getTechLayer] getRoutingLevel] > $top_signal_layer} {
            lappend faults "pin [$bterm getName] on [[$shape getTechLayer] getName]"
          }
        }
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $mesh $layer]} {
      lappend faults "no supply mesh on $layer"
    }
  }
  result layers $faults "signals on M7 and below, supply mesh on M8 and M9"
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
