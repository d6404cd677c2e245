read_db $::env(LAYOUT)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# abstract as the writer gives it
set raw $::env(RAW_LEF)
write_abstract_lef -bloat_occupied_layers $raw

# the supply pins are the only shapes on their layer, so that layer gets no obstruction. Stop where a strap
# on it is not a pin, since the abstract would then hide a shape.
set pin_boxes {}
set pin_level 99
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set pin_level [expr {min($pin_level, [$layer getRoutingLevel])}]
      lappend pin_boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {![llength $pin_boxes]} {
  error "no supply pin in $::env(LAYOUT)"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] < $pin_level} {
        continue
      }
      set inside 0
      foreach pin $pin_boxes {
        lassign $pin name x0 y0 x1 y1
        if {$name eq [[$box getTechLayer] getName] && [$box xMin] >= $x0 && [$box yMin] >= $y0 \
              && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
          set inside 1
        }
      }
      if {!$inside} {
        error "[$net getName] has a shape on [[$box getTechLayer] getName] that is no supply pin"
      }
    }
  }
}

# the L in microns, without a closing point
set outline {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  lappend outline [format %.3f [expr {double($x) / $units}]] [format %.3f [expr {double($y) / $units}]]
}
if {[lrange $outline 0 1] eq [lrange $outline end-1 end]} {
  set outline [lrange $outline 0 end-2]
}

# the writer blocks every layer in use over the whole bounding box, the notch included, and has no outline.
# Routing layers below the supply pins are blocked over the L, the outline goes on OVERLAP, and the rest is
# dropped. OVERLAP comes last because a technology LEF without that layer drops the rest of the group.
set tech [ord::get_db_tech]
set source [open $raw]
set text [read $source]
close $source
set lines {}
set blocked {}
set inside 0
foreach line [split [string trimright $text \n] \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set inside 1
    continue
  }
  if {$inside} {
    if {[regexp {^\s*END\s*$} $line]} {
      set inside 0
      lappend lines "  OBS"
      foreach name $blocked {
        lappend lines "    LAYER $name ;" "      POLYGON $outline ;"
      }
      lappend lines "    LAYER OVERLAP ;" "      POLYGON $outline ;" "  END"
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer [$tech findLayer $name]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $pin_level} {
        lappend blocked $name
      }
    }
    continue
  }
  lappend lines $line
}
if {![llength $blocked]} {
  error "the writer left no obstruction in $raw"
}

set target [open $::env(LEF) w]
puts $target [join $lines \n]
close $target
puts "abstract: [llength [$block getBTerms]] pins, obstructions on [join $blocked {, }],\
  outline of [expr {[llength $outline] / 2}] corners"
