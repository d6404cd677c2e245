set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
set assignment_file $::env(ASSIGNMENT)
foreach file [list $::env(DEF) $assignment_file] {
  if {![file readable $file]} {
    puts "FAIL pin_assignment: $file cannot be read"
    exit 1
  }
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "check_pin_assignment: $::env(DEF) against $assignment_file"

proc um {dbu} {
  format %.3f [expr {$dbu / 1000.0}]
}

proc nm {um} {
  expr {round($um * 1000)}
}

proc decimals {values} {
  foreach value $values {
    if {![regexp {^\d+\.\d{3}$} $value]} {
      return 0
    }
  }
  return 1
}

proc outline_text {outline} {
  if {[llength $outline] == 4} {
    return [format "%s by %s um with the inner corner at %s %s um" {*}$outline]
  }
  format "%s by %s um, a rectangle" {*}$outline
}

proc stop {faults} {
  foreach fault $faults {
    puts "FAIL pin_assignment: $fault"
  }
  exit 1
}

# bounding box and the inner corner of the notch, the one corner of the outline inside the box (none on a rectangle)
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set outline [[$block getDieAreaPolygon] getPoints]
set inner_x $width
set inner_y $height
for {set i 0} {$i < [$outline size]} {incr i} {
  set point [$outline get $i]
  if {[$point x] ni [list 0 $width] && [$point y] ni [list 0 $height]} {
    set inner_x [$point x]
    set inner_y [$point y]
  }
}
set notched [expr {$inner_x != $width}]

# the assignment, read whole before any port is judged
set corners {notch_west inner notch_south inner west southwest south southwest east southeast north northwest}
set assigned [dict create]
set outline_assigned {}
set faults {}
set number 0
set file [open $assignment_file]
while {[gets $file line] >= 0} {
  incr number
  if {[regexp {^# die (\S+) by (\S+) um, inner corner of the notch at (\S+) (\S+) um$} $line -> die_width die_height \
      corner_x corner_y]} {
    set outline_assigned [list $die_width $die_height $corner_x $corner_y]
    continue
  }
  if {[regexp {^# die (\S+) by (\S+) um$} $line -> die_width die_height]} {
    set outline_assigned [list $die_width $die_height]
    continue
  }
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  lassign $fields port edge corner offset layer along depth
  if {[llength $fields] != 7 || ![dict exists $corners $edge] || $corner ne [dict get $corners $edge]
      || ![decimals [list $offset $along $depth]] || [$tech findLayer $layer] eq "NULL"
      || [[$tech findLayer $layer] getType] ne "ROUTING"} {
    lappend faults "line $number of $assignment_file is not understood: [string trim $line]"
  } elseif {[dict exists $assigned $port]} {
    lappend faults "$port is assigned a second time on line $number of $assignment_file"
  } else {
    dict set assigned $port [list $edge [nm $offset] $layer [nm $along] [nm $depth]]
  }
}
close $file

# An L's assignment, or one without a die line, read against a rectangle fails on the outline alone.
if {!$notched && [llength $outline_assigned] != 2} {
  stop [list "the outline of $::env(DEF) has no notch"]
}
if {[llength $outline_assigned] ni {2 4} || ![decimals $outline_assigned]} {
  lappend faults "$assignment_file gives no die and inner corner"
}
if {![dict size $assigned]} {
  lappend faults "$assignment_file assigns no port"
}
if {[llength $faults]} {
  stop $faults
}

# same outline, since every offset is measured from one of its corners
set outline_found [lmap dbu [expr {$notched ? [list $width $height $inner_x $inner_y] : [list $width $height]}] { um $dbu }]
if {[llength $outline_assigned] == 4 && $notched} {
  if {[lmap value $outline_assigned { nm $value }] ne [list $width $height $inner_x $inner_y]} {
    lappend faults [format "outline %s by %s um with the inner corner at %s %s um assigned, %s by %s um at %s %s um found" \
      {*}$outline_assigned {*}$outline_found]
  }
} elseif {[lmap value $outline_assigned { nm $value }] ne [lmap value $outline_found { nm $value }]} {
  lappend faults "outline [outline_text $outline_assigned] assigned, [outline_text $outline_found] found"
}

# Edge, offset of the centre from the edge's corner, and the shape along and into the die. The outer
# side must lie on the edge and the shape within the edge's length.
proc place_of {box} {
  global width height inner_x inner_y notched
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set dx [expr {[$box xMax] - [$box xMin]}]
  set dy [expr {[$box yMax] - [$box yMin]}]
  if {$notched && [$box xMax] == $inner_x && [$box yMin] >= $inner_y && [$box yMax] <= $height} {
    return [list notch_west [expr {$y - $inner_y}] $dy $dx]
  } elseif {$notched && [$box yMax] == $inner_y && [$box xMin] >= $inner_x && [$box xMax] <= $width} {
    return [list notch_south [expr {$x - $inner_x}] $dx $dy]
  } elseif {[$box xMin] == 0 && [$box yMin] >= 0 && [$box yMax] <= $height} {
    return [list west $y $dy $dx]
  } elseif {[$box yMin] == 0 && [$box xMin] >= 0 && [$box xMax] <= $width} {
    return [list south $x $dx $dy]
  } elseif {[$box xMax] == $width && [$box yMin] >= 0 && [$box yMax] <= $inner_y} {
    return [list east $y $dy $dx]
  } elseif {[$box yMax] == $height && [$box xMin] >= 0 && [$box xMax] <= $inner_x} {
    return [list north $x $dx $dy]
  }
  return {}
}

proc shapes_of {bterm} {
  concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]
}

# every assigned port at its place
dict for {port place} $assigned {
  lassign $place edge offset layer along depth
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    lappend faults "$port assigned to $edge at [um $offset] um, not in the layout"
    continue
  }
  set boxes [shapes_of $bterm]
  if {[llength $boxes] != 1} {
    lappend faults "$port one pin shape assigned, [llength $boxes] found"
    continue
  }
  set box [lindex $boxes 0]
  set found_layer [[$box getTechLayer] getName]
  lassign [place_of $box] found_edge found_offset found_along found_depth
  if {$found_edge eq ""} {
    lappend faults [format "%s edge %s assigned, found with its outer side on no edge of the outline (centre at %s %s um)" \
      $port $edge [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    continue
  }
  if {$found_edge ne $edge} {
    lappend faults "$port edge $edge from the [dict get $corners $edge] corner assigned,\
      $found_edge from the [dict get $corners $found_edge] corner found"
  }
  if {$found_offset != $offset} {
    lappend faults "$port offset [um $offset] um assigned, [um $found_offset] um found"
  }
  if {$found_layer ne $layer} {
    lappend faults "$port layer $layer assigned, $found_layer found"
  }
  if {$found_along != $along || $found_depth != $depth} {
    lappend faults "$port shape [um $along] by [um $depth] um (along by depth) assigned,\
      [um $found_along] by [um $found_depth] um found"
  }
}

# Every signal pin on a track of its layer, from the layout's own track grid, and as wide across the
# track as the layer's routing width (the 0.024 um of every assigned pin is the kit's M4 and M5 width).
set tracks [dict create]
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach box [shapes_of $bterm] {
    incr pins
    set layer [$box getTechLayer]
    set layer_name [$layer getName]
    if {![dict exists $tracks $layer_name]} {
      set grid [$block findTrackGrid $layer]
      if {$grid eq "NULL" || [$layer getDirection] ni {HORIZONTAL VERTICAL}} {
        dict set tracks $layer_name {}
        lappend faults "$layer_name has no track grid in $::env(DEF), so its pins cannot be held to their tracks"
      } elseif {[$layer getDirection] eq "HORIZONTAL"} {
        dict set tracks $layer_name [lsort -integer -unique [$grid getGridY]]
      } else {
        dict set tracks $layer_name [lsort -integer -unique [$grid getGridX]]
      }
    }
    set grid [dict get $tracks $layer_name]
    if {![llength $grid]} {
      continue
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lassign [list y [$box yMin] [$box yMax]] axis low high
    } else {
      lassign [list x [$box xMin] [$box xMax]] axis low high
    }
    if {$high - $low != [$layer getWidth]} {
      lappend faults "[$bterm getName] on $layer_name is [um [expr {$high - $low}]] um wide across its track,\
        the layer's routing width is [um [$layer getWidth]] um"
    }

    # nearest track to the centre line, in doubled units so that a half nanometre is not lost
    set index [lsearch -sorted -integer -bisect $grid [expr {($low + $high) / 2}]]
    set nearest {}
    foreach track [lrange $grid [expr {max($index, 0)}] [expr {$index + 1}]] {
      if {$nearest eq "" || abs(2 * $track - $low - $high) < abs(2 * $nearest - $low - $high)} {
        set nearest $track
      }
    }
    if {2 * $nearest != $low + $high} {
      lappend faults "[$bterm getName] on $layer_name off its track at $axis [um [expr {($low + $high) / 2.0}]] um,\
        nearest track at $axis [um $nearest] um"
    }
  }
}

# no signal port outside the assignment
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [dict exists $assigned $name]} {
    continue
  }
  set boxes [shapes_of $bterm]
  set place [expr {[llength $boxes] == 1 ? [place_of [lindex $boxes 0]] : {}}]
  if {[llength $place]} {
    lappend faults "$name not assigned, found on [lindex $place 0] at [um [lindex $place 1]] um"
  } elseif {[llength $boxes] == 1} {
    lappend faults "$name not assigned, found on no edge of the outline"
  } else {
    lappend faults "$name not assigned, found with [llength $boxes] pin shapes"
  }
}

if {[llength $faults]} {
  stop $faults
}
puts "PASS pin_assignment: [dict size $assigned] ports at their assigned places"
puts "PASS pin_assignment: $pins pins on the tracks of [join [lsort [dict keys $tracks]] {, }] at the routing width"
