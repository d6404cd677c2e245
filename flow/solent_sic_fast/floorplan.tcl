# outline
set die_width 168.264
set die_height 168.480
set margin 1.08
set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]
set die [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
set core [list $margin $margin $core_right $margin $core_right [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] $core_top $margin $core_top]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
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
set north_count [expr {([dict size $lanes] + 1) / 2}]

# macro pins sit on the M4 tracks when the origin is on a 48 nm step
proc snap {value step direction} {
  set count [expr {$value / $step}]
  set count [expr {$direction eq "down" ? floor($count + 1e-6) : ceil($count - 1e-6)}]
  return [format %.3f [expr {$count * $step}]]
}

# the banks of a column stand apart by more than the 72 nm that wide M4 needs, since the 48 nm step
# does not let them abut in both arms
set macro_gap 0.1

# each lane is a column, back to the edge of its pair's span and pins facing the pair's shared channel
proc place_column {lane back edge orientation} {
  set history [dict get $::lanes $lane fakeregfile_64x64]
  set taps [dict get $::lanes $lane fakeregfile_32x46]
  if {$orientation eq "MY"} {
    set history_x [snap $back 0.054 up]
    set taps_x $history_x
  } else {
    set history_x [expr {[snap $back 0.054 down] - 8.36}]
    set taps_x [expr {$history_x + 8.36 - 6.08}]
  }
  if {$edge eq "north"} {
    set history_y [snap [expr {$::core_top - 28.0}] 0.048 down]
    set taps_y [snap [expr {$history_y - 16.8 - $::macro_gap}] 0.048 down]
  } else {
    set history_y [snap $::margin 0.048 up]
    set taps_y [snap [expr {$history_y + 28.0 + $::macro_gap}] 0.048 up]
  }
  place_macro -macro_name $history -location [list $history_x $history_y] -orientation $orientation
  place_macro -macro_name $taps -location [list $taps_x $taps_y] -orientation $orientation
}

# Lanes of the north arm in pairs from the west, the first of a pair at the span's west end facing east. With
# an odd count the lone lane stands at the east end, next to the elbow, facing west.
proc place_pairs {lanes left right edge} {
  set count [llength $lanes]
  set span [expr {($right - $left) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    if {$i % 2 == 0 && $i < $count - $count % 2} {
      place_column [lindex $lanes $i] [expr {$left + $i * $span}] $edge MY
    } else {
      place_column [lindex $lanes $i] [expr {$left + ($i + 1) * $span}] $edge R0
    }
  }
}

# Every lane of the south arm faces west, back to the east end of its span. The arm's sums, broadcast and
# error signs all run west into the elbow, and the lanes next to it spill their logic there, so a lane that
# faced east would have its logic behind its macros.
proc place_facing_west {lanes left right edge} {
  set span [expr {($right - $left) / [llength $lanes]}]
  for {set i 0} {$i < [llength $lanes]} {incr i} {
    place_column [lindex $lanes $i] [expr {$left + ($i + 1) * $span}] $edge R0
  }
}
set lane_order [lsort -integer [dict keys $lanes]]
place_pairs [lrange $lane_order 0 [expr {$north_count - 1}]] $margin [expr {$notch_x - $margin}] north
place_facing_west [lrange $lane_order $north_count end] $notch_x [expr {$die_width - $margin}] south

# Both alignment memories face east, the east one towards the inner corner where the transmit pins and
# the broadcast to the two arms meet, the west one into its own channel. They stand 21.6 um below the
# corner: flush with it, they closed the pinch of the L to every horizontal layer but M6, and global
# routing overflowed there.
set alignment [lsort $alignment]
set channel 10.8
set corner_gap 21.6
set east_x [expr {[snap [expr {$notch_x - $margin}] 0.054 down] - 8.36}]
set west_x [expr {$east_x - $channel - 8.36}]
set align_y [snap [expr {$notch_y - $margin - 42.0 - $corner_gap}] 0.048 down]
place_macro -macro_name [lindex $alignment 0] -location [list $west_x $align_y] -orientation MY
place_macro -macro_name [lindex $alignment 1] -location [list $east_x $align_y] -orientation MY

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

source flow/place_pins.tcl
