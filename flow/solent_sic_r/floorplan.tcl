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

# one pin, fixed, its outer side on the edge
set pin_along 0.024
set pin_depth 0.084
proc edge_pin {port edge offset} {
  set half [expr {$::pin_depth / 2}]
  switch $edge {
    north { set centre [list $offset [expr {$::die_height - $half}]] ; set layer M5 }
    south { set centre [list $offset $half] ; set layer M5 }
    west { set centre [list $half $offset] ; set layer M4 }
    east { set centre [list [expr {$::die_width - $half}] $offset] ; set layer M4 }
    default { error "unknown edge $edge for $port" }
  }
  set size [expr {$edge in {north south} ? [list $::pin_along $::pin_depth] : [list $::pin_depth $::pin_along]}]
  place_pin -pin_name $port -layer $layer -pin_size $size -location $centre
  foreach bpin [[$::block findBTerm $port] getBPins] {
    $bpin setPlacementStatus FIRM
  }
}

# transmit reference in the written order, and nothing else on the north edge
set order [open $block_dir/txref_pins.txt]
while {[gets $order line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line edge offset port
  if {$edge ne "north"} {
    error "$port is written for the $edge edge"
  }
  edge_pin $port north $offset
}
close $order

# ports that match each pattern in turn, lowest bit first
proc bus_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    set found [lmap bterm [$::block getBTerms] {
      expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}
    }]
    lappend ports {*}[lsort -dictionary $found]
  }
  return $ports
}

# Receive in and out on the west edge, centred on the middle band where the residual and the output buffer
# stand, receive in to the north.
set pin_pitch 0.288
set receive [concat [bus_ports {s_axis_rxin_tdata* s_axis_rxin_tvalid s_axis_rxin_tready}] \
  [bus_ports {m_axis_rxout_tdata* m_axis_rxout_tvalid m_axis_rxout_tready}]]
set receive_top [expr {$die_height / 2 + [llength $receive] * $pin_pitch / 2}]
set index 0
foreach port $receive {
  edge_pin $port west [expr {$receive_top - $index * $pin_pitch}]
  incr index
}
set receive_bottom [expr {$receive_top - $index * $pin_pitch}]

# Register port under u_regs at the middle of the south edge, its clock and reset at the east end beside the
# address and data, then the core clock, its reset and the scan enable.
set register [bus_ports {s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r* s_axil_aresetn s_axil_aclk}]
set register [lsearch -all -inline -not -regexp $register {^s_axil_(aclk|aresetn)$}]
lappend register s_axil_aresetn s_axil_aclk clk rst_n scan_en
set offset [expr {$register_left + 1.08}]
foreach port $register {
  edge_pin $port south $offset
  set offset [expr {$offset + $pin_pitch}]
}
if {$offset > $register_right} {
  error "register port pins run past the register port, to $offset um"
}

# Scan port pairs evenly along the free lengths of the west, south and east edges, from the northwest corner
# round to the northeast, scan_in beside its scan_out. The stitcher then gives each chain the pair nearest
# its flops.
set free [list \
  west $core_top $receive_top \
  west $receive_bottom $core_bottom \
  south $core_left $register_left \
  south $register_right $core_right \
  east $core_bottom $core_top]
set free_length 0.0
foreach {edge from to} $free {
  set free_length [expr {$free_length + abs($to - $from)}]
}
set chains [llength [bus_ports scan_in*]]
set step [expr {$free_length / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set along [expr {($chain + 0.5) * $step}]
  foreach {edge from to} $free {
    set length [expr {abs($to - $from)}]
    if {$along <= $length} {
      break
    }
    set along [expr {$along - $length}]
  }
  set direction [expr {$to > $from ? 1 : -1}]
  set first [expr {$from + $direction * ($along - $pin_pitch / 2)}]
  set second [expr {$first + $direction * $pin_pitch}]
  edge_pin "scan_in\[$chain\]" $edge $first
  edge_pin "scan_out\[$chain\]" $edge $second
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    error "[$bterm getName] has no pin"
  }
}
