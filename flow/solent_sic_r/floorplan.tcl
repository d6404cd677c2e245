# outline
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7

# macros by lane
set block [ord::get_db_block]
set lanes {}
set alignment {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x32"} {
    lappend alignment [$inst getName]
  } elseif {$master in {fakeregfile_64x64 fakeregfile_32x46}} {
    if {![regexp {lane[^0-9./]*([0-9]+)} [$inst getName] -> lane]} {
      error "no lane index in [$inst getName]"
    }
    dict set lanes $lane $master [$inst getName]
  }
}
set lane_order [lsort -integer [dict keys $lanes]]

# macro pins sit on the M4 tracks when the origin is on a 48 nm step
proc snap {value step direction} {
  set count [expr {$value / $step}]
  set count [expr {$direction eq "down" ? floor($count + 1e-6) : ceil($count - 1e-6)}]
  return [format %.3f [expr {$count * $step}]]
}

# Each lane is a column with its back to one end of its span, history bank at the band's edge and pins
# facing the lane's logic. MY puts the pins on the east side.
dict for {lane span} [lane_spans $lane_order] {
  lassign $span x1 y1 x2 y2 edge facing
  set history [dict get $lanes $lane fakeregfile_64x64]
  set taps [dict get $lanes $lane fakeregfile_32x46]
  if {$facing eq "east"} {
    set orientation MY
    set history_x [snap $x1 0.054 up]
    set taps_x $history_x
  } else {
    set orientation R0
    set history_x [expr {[snap $x2 0.054 down] - 8.36}]
    set taps_x [expr {$history_x + 8.36 - 6.08}]
  }
  if {$edge eq "north"} {
    set history_y [snap [expr {$core_top - 28.0}] 0.048 down]
    set taps_y [snap [expr {$history_y - 16.8 - $macro_gap}] 0.048 down]
  } else {
    set history_y [snap $core_bottom 0.048 up]
    set taps_y [snap [expr {$history_y + 28.0 + $macro_gap}] 0.048 up]
  }
  place_macro -macro_name $history -location [list $history_x $history_y] -orientation $orientation
  place_macro -macro_name $taps -location [list $taps_x $taps_y] -orientation $orientation
}

# Stream 0's memory stands west of the channel facing east, stream 1's east of it facing west. The transmit
# pins come straight down into the channel, where the port, write and broadcast registers stand.
set alignment [lsort $alignment]
set align_y [snap [expr {$core_top - 42.0}] 0.048 down]
place_macro -macro_name [lindex $alignment 0] -location [list [snap $alignment_west 0.054 down] $align_y] -orientation MY
place_macro -macro_name [lindex $alignment 1] -location [list [snap [expr {$alignment_east - 8.36}] 0.054 up] $align_y] \
  -orientation R0

# rows stop short of the macros, with taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 0.54

# a half-density strip beyond the halo and end cap on the pin side of each macro keeps room for its input
# flops and hold buffers
set strip_start 1.296
set strip_width 5.4
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set low [expr {[$box yMin] / 1000.0}]
  set high [expr {[$box yMax] / 1000.0}]
  if {[$inst getOrient] eq "R0"} {
    set edge [expr {[$box xMin] / 1000.0 - $strip_start}]
    create_blockage -region [list [expr {$edge - $strip_width}] $low $edge $high] -max_density 50
  } else {
    set edge [expr {[$box xMax] / 1000.0 + $strip_start}]
    create_blockage -region [list $edge $low [expr {$edge + $strip_width}] $high] -max_density 50
  }
}

# Every port stands where the pin assignment puts it, written from the first routed layout, with the
# transmit reference in the order of txref_pins.txt.
source flow/place_pins.tcl
