# The L: the northeast quarter of the bounding box is cut away for the transmit front end, and the core
# follows the outline one margin inside it.

# the core L: its bounding box and its inner corner, one margin short of the notch's corner at the die's centre
proc core_shape {} {
  set core [$::block getCoreArea]
  set die [$::block getDieArea]
  return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax] \
    [expr {[$core xMax] - [$die xMax] / 2}] [expr {[$core yMax] - [$die yMax] / 2}]]
}

# the core as rectangles, and the three quarters of the bounding box that hold it, in database units
proc core_regions {} {
  lassign [core_shape] left bottom right top inner_x inner_y
  list [list $left $bottom $right $inner_y] [list $left $inner_y $inner_x $top]
}

proc density_quarters {} {
  set die [$::block getDieArea]
  set half_x [expr {[$die xMax] / 2}]
  set half_y [expr {[$die yMax] / 2}]
  list southwest [list 0 0 $half_x $half_y] southeast [list $half_x 0 [$die xMax] $half_y] \
    northwest [list 0 $half_y $half_x [$die yMax]]
}

# a macro in the notch
proc macro_outside_core {box} {
  lassign [core_shape] left bottom right top inner_x inner_y
  expr {[$box xMax] > $inner_x && [$box yMax] > $inner_y}
}

# placement
set place_density 0.5

# power grid: stacks from M5 to M8 in the core of six cuts, which a trunk passes with a short jog
set core_stack_cuts 6

# spare modules: the notch and its core margin are closed to them, and no grid point stands in the notch
proc spare_outside_core {x1 y1 x2 y2} {
  expr {$x2 > $::die_width / 2 - $::margin && $y2 > $::die_height / 2 - $::margin}
}

proc spare_grid_skip {x y} {
  expr {$x > $::die_width / 2 && $y > $::die_height / 2}
}

set register_reach 30.0

# Flops in a lane's span join its datapath gate, so that they are clocked with the lane's flops. Those of
# the elbow take the ungated clock, and near the south edge, where the register port stands, its clock.
proc spare_clock {x y} {
  set notch_x [expr {$::die_width / 2}]
  set notch_y [expr {$::die_height / 2}]
  if {$x < $notch_x && $y < $notch_y} {
    if {$y < $::register_reach} {
      return [list s_axil_aclk $::register_clock]
    }
    return [list clk $::core_clock]
  }
  if {$y >= $notch_y} {
    set lanes $::north_lanes
    set left $::margin
    set right [expr {$notch_x - $::margin}]
  } else {
    set lanes $::south_lanes
    set left $notch_x
    set right [expr {$::die_width - $::margin}]
  }
  set index [expr {min([llength $lanes] - 1, int(($x - $left) / ($right - $left) * [llength $lanes]))}]
  set lane [lindex $lanes $index]
  return [list "clk lane $lane" [dict get $::lane_clocks $lane]]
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
