foreach lef $::env(LEFS) {
  read_lef $lef
}
read_lef $::env(ABSTRACT)
read_def $::env(DEF)

set block [ord::get_db_block]
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  puts "FAIL abstract: $::env(ABSTRACT) has no macro [$block getName]"
  exit 1
}
set tech [ord::get_db_tech]
set failures 0
proc fail {check text} {
  puts "FAIL $check: $text"
  incr ::failures
}
proc microns {value} {
  format %.3f [expr {double($value) / [$::block getDbUnitsPerMicron]}]
}

# the DEF gives the die with or without its closing point, as a list or as a vector of points
set die [$block getDieArea]
set origin_x [$die xMin]
set origin_y [$die yMin]
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
if {[llength $points] > 1} {
  foreach point $points {
    lassign $point x y
    lappend outline [list [expr {$x - $origin_x}] [expr {$y - $origin_y}]]
  }
} else {
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend outline [list [expr {[$point getX] - $origin_x}] [expr {[$point getY] - $origin_y}]]
  }
}
if {[lindex $outline 0] eq [lindex $outline end]} {
  set outline [lrange $outline 0 end-1]
}

# rectilinear outline: area, and whether a box lies inside it
set outline_area 0
foreach a $outline b [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
  set outline_area [expr {$outline_area + [lindex $a 0] * [lindex $b 1] - [lindex $b 0] * [lindex $a 1]}]
}
set outline_area [expr {abs($outline_area) / 2}]
proc inside_outline {x y} {
  set inside 0
  foreach a $::outline b [concat [lrange $::outline 1 end] [lrange $::outline 0 0]] {
    lassign $a ax ay
    lassign $b bx by
    if {$ax == $bx && $x == $ax && $y >= min($ay, $by) && $y <= max($ay, $by)} {
      return 1
    }
    if {$ay == $by && $y == $ay && $x >= min($ax, $bx) && $x <= max($ax, $bx)} {
      return 1
    }
    if {$ax == $bx && $x < $ax && $y >= min($ay, $by) && $y < max($ay, $by)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}
proc box_in_outline {x0 y0 x1 y1} {
  foreach {x y} [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1] {
    if {![inside_outline $x $y]} {
      return 0
    }
  }
  foreach corner $::outline {
    lassign $corner x y
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# an empty answer where the boxes cover exactly the outline
proc outline_mismatch {boxes} {
  set area 0
  set outside 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    if {![box_in_outline $x0 $y0 $x1 $y1]} {
      incr outside
    }
  }
  if {[llength $boxes] && !$outside && $area == $::outline_area} {
    return ""
  }
  format "covers %.1f um2 against the %.1f um2 of the outline, with %d of its %d shapes outside the outline" \
    [expr {$area / 1e6}] [expr {$::outline_area / 1e6}] $outside [llength $boxes]
}

# size
set width [expr {[$die xMax] - $origin_x}]
set height [expr {[$die yMax] - $origin_y}]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  fail size "[microns [$master getWidth]] by [microns [$master getHeight]] in the abstract,\
    [microns $width] by [microns $height] in the layout"
} else {
  puts "PASS size: [microns $width] by [microns $height] um"
}

# pins: direction, use, and every shape with its layer
set before $failures
set shapes 0
set pin_level 99
set named {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  dict set named $name 1
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail pins "$name is missing from the abstract"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    fail pins "$name is [$mterm getIoType] [$mterm getSigType] in the abstract,\
      [$bterm getIoType] [$bterm getSigType] in the layout"
  }
  set layout {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layout [list [[$box getTechLayer] getName] [expr {[$box xMin] - $origin_x}] \
        [expr {[$box yMin] - $origin_y}] [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}]]
      if {[$bterm getSigType] in {POWER GROUND}} {
        set pin_level [expr {min($pin_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  set abstract {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend abstract [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set layout [lsort $layout]
  set abstract [lsort $abstract]
  incr shapes [llength $layout]
  if {$layout ne $abstract} {
    set show {}
    foreach side [list $abstract $layout] {
      lappend show [join [lmap shape $side {
        lassign $shape layer x0 y0 x1 y1
        format "%s at (%s %s) (%s %s)" $layer [microns $x0] [microns $y0] [microns $x1] [microns $y1]
      }] ", "]
    }
    fail pins "$name is [lindex $show 0] in the abstract, [lindex $show 1] in the layout"
  }
}
foreach mterm [$master getMTerms] {
  if {![dict exists $named [$mterm getName]]} {
    fail pins "[$mterm getName] is in the abstract but not in the layout"
  }
}
if {$pin_level == 99} {
  fail pins "the layout has no supply pin"
}
set pin_count [llength [$block getBTerms]]
if {$failures == $before} {
  puts "PASS pins: $pin_count pins and $shapes shapes at the positions and on the layers of the layout"
}

# every routing layer below the supply pins is blocked over exactly the outline, and no other routing layer
set layers {}
foreach obstruction [$master getObstructions] {
  dict lappend layers [[$obstruction getTechLayer] getName] \
    [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
}
set before $failures
set blocked {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  set boxes [expr {[dict exists $layers $name] ? [dict get $layers $name] : {}}]
  if {[$layer getRoutingLevel] >= $pin_level} {
    if {[llength $boxes]} {
      fail obstructions "$name is blocked, though it holds the supply pins or lies above them"
    }
    continue
  }
  set mismatch [outline_mismatch $boxes]
  if {$mismatch ne ""} {
    fail obstructions "$name $mismatch"
  } else {
    lappend blocked $name
  }
}
if {![llength $blocked] && $failures == $before} {
  fail obstructions "no routing layer is blocked"
} elseif {$failures == $before} {
  puts "PASS obstructions: the outline on [join $blocked {, }]"
}

# outline on OVERLAP, where the technology defines that layer
set overlap [$tech findLayer OVERLAP]
if {$overlap eq "NULL"} {
  puts "outline: the technology has no OVERLAP layer, so the outline is not read in this pass"
} else {
  set mismatch [outline_mismatch [expr {[dict exists $layers OVERLAP] ? [dict get $layers OVERLAP] : {}}]]
  if {$mismatch ne ""} {
    fail outline "OVERLAP $mismatch"
  } else {
    puts "PASS outline: OVERLAP is the die of [llength $outline] corners, [format %.1f [expr {$outline_area / 1e6}]] um2"
  }
}

if {$failures} {
  puts "compare_lef: $::env(ABSTRACT) differs from $::env(DEF) in $failures places"
  exit 1
}
puts "compare_lef: $::env(ABSTRACT) agrees with $::env(DEF)"
