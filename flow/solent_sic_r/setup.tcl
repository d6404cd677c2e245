# outline and bands
set die_width 168.264
set die_height 125.820
set margin 1.08
set core_left $margin
set core_bottom $margin
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]

# A lane's column is its history bank at the edge and its tap bank inward. They stand two halos and 0.1 um
# apart, too little for a row, so that wires from the tap bank's read pins at its foot can cross the column
# on M2 and M4. With the banks 0.1 um apart, only M6 crossed the south columns, and global routing
# overflowed there.
set macro_gap 1.18
set column_depth [expr {28.0 + $macro_gap + 16.8}]

# alignment memories at the middle of the north edge, facing each other across the transmit pins' channel
set alignment_width 8.36
set alignment_channel 21.6
set centre_x [expr {$die_width / 2}]
set alignment_west [expr {$centre_x - $alignment_channel / 2 - $alignment_width}]
set alignment_east [expr {$centre_x + $alignment_channel / 2 + $alignment_width}]

# The register port stands at the middle of the south edge, under its pins. The tap readback gathers the
# words of all ten lanes and settles at the centre, and from the southwest corner its read data crossed the
# columns between, where global routing overflowed on M6. The core clock, its reset and the scan enable sit
# beside it, under the centre of the tree.
set register_width 34.56
set register_left [expr {$centre_x - $register_width / 2}]
set register_right [expr {$centre_x + $register_width / 2}]

# Lane spans. In the north band the memories stand in the middle, the lanes west of them in pairs and those
# east of them facing west. In the south band the register port stands in the middle and every lane faces it.
# An eastern lane of the north band that faced east had its logic settle west of its banks, under the
# memories, and a western lane of the south band that faced west had its tap bank's data cross its column to
# the port and the readback. A span reaches from its band's edge to 6.5 um past the tap banks, where the
# strips on their pin sides end, and the middle band between the two bands belongs to no lane.
proc lane_spans {lanes} {
  set north_count [expr {([llength $lanes] + 1) / 2}]
  set north [lrange $lanes 0 [expr {$north_count - 1}]]
  set south [lrange $lanes $north_count end]
  set west_count [expr {[llength $north] / 2}]
  set south_west [expr {[llength $south] / 2}]
  set reach [expr {$::column_depth + 6.5}]
  set spans {}
  set groups [list \
    [lrange $north 0 [expr {$west_count - 1}]] $::core_left [expr {$::alignment_west - $::margin}] north pairs \
    [lrange $north $west_count end] [expr {$::alignment_east + $::margin}] $::core_right north west \
    [lrange $south 0 [expr {$south_west - 1}]] $::core_left [expr {$::register_left - $::margin}] south east \
    [lrange $south $south_west end] [expr {$::register_right + $::margin}] $::core_right south west]
  foreach {group left right edge arrangement} $groups {
    if {![llength $group]} {
      continue
    }
    set width [expr {($right - $left) / [llength $group]}]
    if {$edge eq "north"} {
      set y1 [expr {$::core_top - $reach}]
      set y2 $::core_top
    } else {
      set y1 $::core_bottom
      set y2 [expr {$::core_bottom + $reach}]
    }
    set count [llength $group]
    for {set i 0} {$i < $count} {incr i} {
      set x1 [expr {$left + $i * $width}]
      set x2 [expr {$x1 + $width}]
      if {$arrangement eq "east" || $arrangement eq "pairs" && $i % 2 == 0 && $i < $count - $count % 2} {
        set facing east
      } else {
        set facing west
      }
      dict set spans [lindex $group $i] [list $x1 $y1 $x2 $y2 $edge $facing]
    }
  }
  return $spans
}

# the core as one rectangle, and the four quarters of the die, in database units
proc core_regions {} {
  set core [$::block getCoreArea]
  list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

proc density_quarters {} {
  set die [$::block getDieArea]
  set half_x [expr {[$die xMax] / 2}]
  set half_y [expr {[$die yMax] / 2}]
  list southwest [list 0 0 $half_x $half_y] southeast [list $half_x 0 [$die xMax] $half_y] \
    northwest [list 0 $half_y $half_x [$die yMax]] northeast [list $half_x $half_y [$die xMax] [$die yMax]]
}

# the core is the rectangle's own, so no macro, module or grid point is shut out beyond it
proc macro_outside_core {box} {
  return 0
}

proc spare_outside_core {x1 y1 x2 y2} {
  return 0
}

proc spare_grid_skip {x y} {
  return 0
}

# placement
set place_density 0.5

# Power grid. A stack from M5 to M8 in the core takes three cuts. With six, the stacks under the M8 strap
# that the middle band's clock trunk follows left one M6 gcell edge beside the trunk over capacity at global
# routing.
set core_stack_cuts 3

# A module in a lane's span joins that lane's gate. One in the register port's region takes its clock, and
# the middle band and the alignment memories' channel take the ungated core clock.
proc spare_clock {x y} {
  if {![info exists ::spare_spans]} {
    set ::spare_spans [lane_spans $::spare_lanes]
  }
  dict for {lane span} $::spare_spans {
    lassign $span x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return [list "clk lane $lane" [dict get $::lane_clocks $lane]]
    }
  }
  if {$x >= $::register_left && $x < $::register_right && $y < $::core_bottom + $::column_depth} {
    return [list s_axil_aclk $::register_clock]
  }
  return [list clk $::core_clock]
}

# The routed layout is timed on the extraction of the hand-off SPEF, OpenRCX with the kit's via resistances.
# The router's own extraction reads 10% more wire capacitance and no via resistance, which moves each
# endpoint's setup slack by 0.3 to 9 ps against the sign-off, so no single floor both holds and is near.
proc extract_timing {spef} {
  set def [file rootname $spef].extracted.def
  write_def $def
  exec env DEF=$def OUT=$spef openroad -no_init -threads 4 -exit flow/handoff_spef.tcl \
    > [file rootname $spef].extraction.log 2>@1
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }

  # The port budgets count from the mean clock arrival, which the constraints take from the timing at the
  # time they are read, so they are read again on the extracted wires, and the wires once more for the
  # port loads that they set.
  read_constraints
  set_propagated_clock [all_clocks]
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

# Signals on M2 to M7, trunks on M6 and M7. Pins lie on M1 to M5 alone, so M6 and M7 keep less in reserve
# for pin access. Over a macro M6 is the only horizontal layer left.
set route_adjustments {M2-M5 0.25 M6-M7 0.15}
set route_setup_margin 5
set route_hold_margin 5
