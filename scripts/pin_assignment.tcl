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
  format %.3f [expr {$dbu / 1000.0}]
}

# bounding box and the inner corner of the notch, unless the outline is a rectangle
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set inner_x [expr {$width / 2}]
set inner_y [expr {$height / 2}]
set outline [[$block getDieAreaPolygon] getPoints]
set found 0
set notched 0
for {set i 0} {$i < [$outline size]} {incr i} {
  set point [$outline get $i]
  if {[$point x] == $inner_x && [$point y] == $inner_y} {
    set found 1
  }
  if {[$point x] ni [list 0 $width] && [$point y] ni [list 0 $height]} {
    set notched 1
  }
}
if {$notched && !$found} {
  error "the outline of $::env(DEF) has no inner corner at [um $inner_x] [um $inner_y]"
}

# edge, named corner, offset of the pin centre along the edge, and the shape along and across the edge
set order {notch_west notch_south west south east north}
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
  if {[llength $boxes] != 1} {
    error "[$bterm getName] has [llength $boxes] pin shapes"
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set dx [expr {[$box xMax] - [$box xMin]}]
  set dy [expr {[$box yMax] - [$box yMin]}]
  if {$notched && [$box xMax] == $inner_x && [$box yMin] >= $inner_y} {
    set row [list notch_west inner [expr {$y - $inner_y}] $dy $dx]
  } elseif {$notched && [$box yMax] == $inner_y && [$box xMin] >= $inner_x} {
    set row [list notch_south inner [expr {$x - $inner_x}] $dx $dy]
  } elseif {[$box xMin] == 0} {
    set row [list west southwest $y $dy $dx]
  } elseif {[$box yMin] == 0} {
    set row [list south southwest $x $dx $dy]
  } elseif {[$box xMax] == $width} {
    set row [list east southeast $y $dy $dx]
  } elseif {[$box yMax] == $height} {
    set row [list north northwest $x $dx $dy]
  } else {
    error "[$bterm getName] lies on no edge of the outline"
  }
  lappend rows [list [lsearch $order [lindex $row 0]] [$bterm getName] {*}$row $layer]
}

set out [open $::env(OUT) w]
if {$notched} {
  puts $out "# Pin assignment of solent_sic, an input of the floorplan from release 1.1 on. Generated once by"
  puts $out "# scripts/pin_assignment.tcl from the routed layout of release 1.0 ($::env(SOURCE))."
} else {
  puts $out "# Pin assignment of solent_sic_r, an input of the floorplan once its first layout was routed. Generated"
  puts $out "# once by scripts/pin_assignment.tcl from that routed layout ($::env(SOURCE))."
}
puts $out "# The offset is that of the pin centre along its edge from the corner named, and the pin's outer side"
puts $out "# lies on the edge. Along and depth give the shape along the edge and into the die."
if {$notched} {
  puts $out [format "# die %s by %s um, inner corner of the notch at %s %s um" [um $width] [um $height] \
    [um $inner_x] [um $inner_y]]
} else {
  puts $out [format "# die %s by %s um" [um $width] [um $height]]
}
puts $out [format "%-26s %-12s %-10s %10s  %-5s %8s %8s" "# port" edge corner offset_um layer along_um depth_um]
foreach row [lsort -integer -index 0 [lsort -integer -index 4 $rows]] {
  lassign $row - name edge corner offset along depth layer
  puts $out [format "%-26s %-12s %-10s %10s  %-5s %8s %8s" $name $edge $corner [um $offset] $layer [um $along] \
    [um $depth]]
}
close $out
puts "pin assignment: [llength $rows] ports written to $::env(OUT)"
