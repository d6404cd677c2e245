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

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

# bounding box and the inner corner of the notch, the one corner of the outline inside the box (none on a rectangle)
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set outline [[$block getDieAreaPolygon] getPoints]
set corners {}
set inner_x $width
set inner_y $height
for {set i 0} {$i < [$outline size]} {incr i} {
  set point [$outline get $i]
  lappend corners [list [$point x] [$point y]]
  if {[$point x] ni [list 0 $width] && [$point y] ni [list 0 $height]} {
    set inner_x [$point x]
    set inner_y [$point y]
  }
}
set notched [expr {$inner_x != $width}]
if {!$notched && [llength [lsort -unique $corners]] != 4} {
  puts "FAIL pin_table: the outline of $::env(DEF) is neither an L nor a rectangle"
  exit 1
}

# Each edge is measured from one corner: the notch edges from the inner corner outwards, the outer edges
# from the corner nearer the origin, on the L as on the rectangle.
set order {notch_west notch_south west south east north}
set rows {}
set supplies {}
set faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
  if {![llength $boxes]} {
    lappend faults "$name has no pin shape"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
    lappend supplies [format "%-8s %-6s %d shapes on %s" $name [string tolower [$bterm getIoType]] [llength $boxes] \
      [join $layers ", "]]
    continue
  }
  set layer [[[lindex $boxes 0] getTechLayer] getName]
  set box [$bterm getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  if {$notched && [$box xMax] == $inner_x && [$box yMin] >= $inner_y} {
    lassign [list notch_west [expr {$y - $inner_y}] "inner corner"] edge distance from
  } elseif {$notched && [$box yMax] == $inner_y && [$box xMin] >= $inner_x} {
    lassign [list notch_south [expr {$x - $inner_x}] "inner corner"] edge distance from
  } elseif {[$box xMin] == 0} {
    lassign [list west $y "southwest corner"] edge distance from
  } elseif {[$box yMin] == 0} {
    lassign [list south $x "southwest corner"] edge distance from
  } elseif {[$box xMax] == $width} {
    lassign [list east $y "southeast corner"] edge distance from
  } elseif {[$box yMax] == $height} {
    lassign [list north $x "northwest corner"] edge distance from
  } else {
    lappend faults [format "%s lies on no edge of the outline, at %.3f %.3f" $name [um $x] [um $y]]
    continue
  }
  lappend rows [list [lsearch $order $edge] $distance $name [string tolower [$bterm getIoType]] $edge $from $layer $x $y]
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "FAIL pin_table: $fault"
  }
  exit 1
}

set table [open $::env(OUT) w]
puts $table "# ports of [$block getName] on the routed outline of $::env(DEF)"
if {$notched} {
  puts $table [format "# die %.3f by %.3f um with the inner corner of the notch at %.3f %.3f um, each offset measured along its edge from the corner named" \
    [um $width] [um $height] [um $inner_x] [um $inner_y]]
} else {
  puts $table [format "# die %.3f by %.3f um, each offset measured along its edge from the corner named" [um $width] [um $height]]
}
puts $table [format "%-26s %-9s %-12s %10s  %-17s %-5s %9s %9s" port direction edge offset_um from layer x_um y_um]
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  lassign $row - distance name direction edge from layer x y
  puts $table [format "%-26s %-9s %-12s %10.3f  %-17s %-5s %9.3f %9.3f" $name $direction $edge \
    [um $distance] $from $layer [um $x] [um $y]]
}
puts $table "\n# supply ports"
foreach line $supplies {
  puts $table $line
}
close $table
puts "PASS pin_table: [llength $rows] signal ports and [llength $supplies] supply ports written to $::env(OUT)"
